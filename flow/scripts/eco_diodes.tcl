# The diodes of an ECO pass (flow/scripts/eco_route.tcl), after its timing repairs and before its
# detailed route. A diode goes beside each gate that
#   - flow/scripts/strict_antennas.py listed on the pass's starting wires (GATES), unless the
#     timing repair has since taken its pin off that net;
#   - on the last pass, the guard listed (GUARD_GATES, from flow/scripts/strict_antennas.py with
#     GUARD=1): a gate on a net that the pass routes again whole (changed by its timing repairs,
#     or with a gate that may get a diode; flow/scripts/eco_changed.tcl), whose guides could join
#     it to enough metal to reach the guard's ratio once the net is routed again;
#   - OpenROAD's check_antennas found over its own rule on the pass's starting wires (ANTENNA_REPORT,
#     written by the pass's extraction session). Its repair_antennas judges the guides instead,
#     which differ from the wires: on rel-14b's main route it found 1 of the 11 nets that
#     check_antennas found;
# Each diode is a new cell in a routed design, and the detailed route that follows may move the
# wires of neighbouring nets to make room for it: on a partition whose second pass added 395
# diodes (one beside every gate of each net that the pass changed), a net that the pass had not
# changed came out over OpenROAD's rule. So the last pass adds only the diodes that are needed.
# Only the new diodes move: every other cell is held while they are legalised.
#
# The detailed route joins a diode only to a net without wires, so each joined net's wires are
# destroyed here and the net is routed again whole. Its global route stays as it was, with Metal1
# and Metal2 guides over the gcells from the gate's pin to the diode added: incremental global
# routing (as before) gave the joined nets new global routes, whose detailed routes then crossed
# other nets' wires along new paths and moved them. On the top's second pass of rel-16 that moved
# net6557, which no pass had changed, from a strict ratio of 6.4 to 290.6 (runs/route_passes.rst,
# trial eco-18).
#
# Environment: DB, GATES, DIODE_RATIO, PASS, ANTENNA_REPORT, BLOCK_TOP_METAL1, ROUTE_SCRIPTS;
# GUARD_GATES (optional)
read_db $::env(DB)
foreach script $::env(ROUTE_SCRIPTS) {
  source $script
}
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set master [::diode_master]

# iterm from an instance and pin name as the reports give them (the database's names keep
# Verilog's escapes)
proc ::find_pin {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm $pin_name]
}

# The list holds the gates at MARGIN or more; a diode goes beside those at DIODE_RATIO or more,
# and beside those between the two that share a net with a gate that gets one: a diode joined to
# a net's wires adds a little metal to its other gates' parts (181.7 at place5800/A in a trial,
# from under 150, after a diode on u_broadcast.write_data[31]).
# A gate list's lines ("instance pin net ratio", from flow/scripts/strict_antennas.py) as
# {iterm ratio name net}, with iterm NULL where the gate's pin is no longer on that net.
proc ::read_gates {block path} {
  set entries {}
  set list_file [open $path]
  foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign [split [string trim $line] " "] inst_name pin_name net_name ratio
    set iterm [::find_pin $block $inst_name $pin_name]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name)} {
      set iterm "NULL"
    }
    lappend entries [list $iterm $ratio "$inst_name/$pin_name" $net_name]
  }
  close $list_file
  return $entries
}

set gates {}
set strict 0
set moved 0
set near {}
foreach entry [::read_gates $block $::env(GATES)] {
  lassign $entry iterm ratio
  if {$iterm eq "NULL"} {
    incr moved
    continue
  }
  if {$ratio < $::env(DIODE_RATIO)} {
    lappend near $iterm
    continue
  }
  dict set gates [$iterm getId] $iterm
  incr strict
}

# the centre of a net's driver pin (an output or a port), or nothing
proc ::driver_centre {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set box [$other getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return ""
}

# the guard's gates, each on the net that it was judged on
set guarded 0
if {[info exists ::env(GUARD_GATES)] && $::env(GUARD_GATES) ne ""} {
  foreach entry [::read_gates $block $::env(GUARD_GATES)] {
    lassign $entry iterm ratio pin_name net_name
    if {$iterm eq "NULL"} {
      utl::error FLW 979 "guard gate $pin_name is not on net $net_name"
    }
    if {![dict exists $gates [$iterm getId]]} {
      dict set gates [$iterm getId] $iterm
      incr guarded
    }
  }
}

# the pins over OpenROAD's rule on the pass's starting wires, from its extraction session
set rule 0
set antennas 0
set report [open $::env(ANTENNA_REPORT)]
set net ""
set pin ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    incr antennas
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne ""} {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      utl::error FLW 978 "cannot read the pin $pin in $::env(ANTENNA_REPORT)"
    }
    set iterm [::find_pin $block $inst_name $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      incr moved
      set pin ""
      continue
    }
    if {![dict exists $gates [$iterm getId]]} {
      dict set gates [$iterm getId] $iterm
      incr rule
    }
    set pin ""
  }
}
close $report

set neighbours 0
set diode_nets {}
dict for {id iterm} $gates {
  dict set diode_nets [[$iterm getNet] getName] 1
}
foreach iterm $near {
  if {[dict exists $diode_nets [[$iterm getNet] getName]] && ![dict exists $gates [$iterm getId]]} {
    dict set gates [$iterm getId] $iterm
    incr neighbours
  }
}
utl::info FLW 960 [format "pass %s: diodes for %d gates over the strict margin (%d left out, their pin moved), %d more by the guard, %d more over OpenROAD's rule on %d nets, %d beside them on the same nets" \
  $::env(PASS) $strict $moved $guarded $rule $antennas $neighbours]
if {![dict size $gates]} {
  utl::info FLW 974 "pass $::env(PASS): no gate needs a diode"
  exit
}

if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
remove_fillers
# each diode starts on its gate's pin and is legalised with every other cell held
set held [$block getInsts]
set count 0
while {[$block findInst "strict_diode_$count"] ne "NULL"} {
  incr count
}
set first $count
set pins {}
set diodes {}
dict for {id iterm} $gates {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $master "strict_diode_$count"]
  incr count
  # on the pin, which for an SRAM or a partition lies far from the instance's origin, moved two
  # diode widths towards the net's driver, so that the diode stands under the wires that reach the
  # gate: a diode beyond the gate was joined through Metal4 or Metal5 and left the gate's Metal3
  # unprotected (wire2252/A in trial eco-19)
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set driver [::driver_centre [$iterm getNet]]
  if {$driver ne ""} {
    lassign $driver dx dy
    set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set distance [expr {hypot($dx - $px, $dy - $py)}]
    set shift [expr {min($distance, 2.0 * [$master getWidth])}]
    if {$distance > 0} {
      set x [expr {round($x + ($dx - $px) / $distance * $shift)}]
      set y [expr {round($y + ($dy - $py) / $distance * $shift)}]
    }
  }
  if {![[$inst getMaster] isBlock]} {
    $diode setOrient [$inst getOrient]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend pins $iterm
  lappend diodes $diode
}
utl::info FLW 975 "[llength $diodes] diodes added, strict_diode_$first to strict_diode_[expr {$count - 1}]"
::legalise_holding $held

# the farthest diode from its gate's pin
set farthest 0
foreach iterm $pins diode $diodes {
  set a [$iterm getBBox]
  set b [$diode getBBox]
  set gap [::box_gap [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
  set farthest [expr {max($farthest, [$block dbuToMicrons $gap])}]
}
utl::info FLW 976 [format "farthest diode %.2f um from its gate's pin" $farthest]

# The gcell lines at or below a coordinate, and at or above it.
proc ::gcell_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} break
    set found $line
  }
  return $found
}
proc ::gcell_above {lines value last} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return $last
}

# Guides that join each diode to its gate's pin, on the net's own global route; then the joined
# nets lose their wires, so that the detailed route routes them again with the diode.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set xs [lsort -integer [$grid getGridX]]
set ys [lsort -integer [$grid getGridY]]
set guides 0
set joined {}
foreach iterm $pins diode $diodes {
  set a [$iterm getBBox]
  set b [[$diode findITerm A] getBBox]
  set x0 [::gcell_below $xs [expr {min([$a xMin], [$b xMin])}]]
  set y0 [::gcell_below $ys [expr {min([$a yMin], [$b yMin])}]]
  set x1 [::gcell_above $xs [expr {max([$a xMax], [$b xMax]) + 1}] [$die xMax]]
  set y1 [::gcell_above $ys [expr {max([$a yMax], [$b yMax]) + 1}] [$die yMax]]
  foreach {layer_name via_name} {Metal1 Metal2 Metal2 Metal3} {
    set guide [odb::dbGuide_create [$iterm getNet] [$tech findLayer $layer_name] [$tech findLayer $via_name] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$layer_name eq "Metal1"} {
      $guide setIsConnectedToTerm 1
    }
    incr guides
  }
  dict set joined [[$iterm getNet] getName] [$iterm getNet]
}
set destroyed 0
dict for {name net} $joined {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 977 "$guides guide boxes join the diodes to [dict size $joined] nets, $destroyed of them lose their wires"

if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB)

# The diodes of an ECO pass (flow/scripts/eco_route.tcl), after its timing repairs and before its
# detailed route. A diode goes beside each gate that
#   - flow/scripts/strict_antennas.py listed on the pass's starting wires (GATES), unless the
#     timing repair has since taken its pin off that net;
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
# Environment: DB, GATES, DIODE_RATIO, PASS, ANTENNA_REPORT, BLOCK_TOP_METAL1, ROUTE_SCRIPTS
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
set gates {}
set strict 0
set moved 0
set near {}
set list_file [open $::env(GATES)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] inst_name pin_name net_name ratio
  set iterm [::find_pin $block $inst_name $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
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
close $list_file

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
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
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
utl::info FLW 960 [format "pass %s: diodes for %d gates over the strict margin (%d left out, their pin moved), %d more over OpenROAD's rule on %d nets, %d beside them on the same nets" \
  $::env(PASS) $strict $moved $rule $antennas $neighbours]
if {![dict size $gates]} {
  utl::info FLW 974 "pass $::env(PASS): no gate needs a diode"
  exit
}

if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
remove_fillers
# inside incremental global routing, so that the guides take in the diodes' pins: without it the
# router left a trial's 59 new diodes unjoined
global_route -start_incremental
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
  # on the pin, which for an SRAM or a partition lies far from the instance's origin
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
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
global_route -end_incremental -congestion_iterations 100

if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB)

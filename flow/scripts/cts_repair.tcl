# Port budgets count from the mean register arrival, which exists only now, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
set block [ord::get_db_block]
set sram_buffer sg13g2_buf_8
set halo 12.0

# latest rise arrival in ns
proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  # a register with no clock (a spare flop) has an infinite arrival
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    return ""
  }
  return $arrival
}

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree net with ends in two bands and none in the column could only route across the SRAMs,
# where no vertical track is, so its driver moves into the column.
# hook scripts run inside a procedure, so the zone procedure reads these as globals
set ::macro_boxes {}
set ::column_x 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$box xMax] [$box yMin] [$box yMax]]
  set ::column_x [expr {max($::column_x, [$box xMax] + [ord::microns_to_dbu $::env(FOCUS_COLUMN_HALO)])}]
}

# zone that a point lies in
proc clock_zone {x y} {
  if {$x >= $::column_x} {
    return column
  }
  set gap 0
  foreach box $::macro_boxes {
    lassign $box east south north
    if {$y >= $north} {
      incr gap
    } elseif {$y >= $south} {
      # beside a narrower macro lies the strip, open to the column
      return [expr {$x <= $east ? "macro" : "column"}]
    }
  }
  return "band$gap"
}

# The tree builder's repeaters on long branch nets (-repair_clock_nets, named wire*) drive tree
# nets too, and are treated as branch buffers below.
proc tree_driver {inst} {
  set name [$inst getName]
  if {[string match clkbuf_* $name]} {
    return 1
  }
  if {![string match wire* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm X]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

set moved 0
set ::moved_drivers {}
set moved_master [[ord::get_db] findMaster sg13g2_buf_16]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved_now 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set zones {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center [[$iterm getInst] getBBox]] x y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend ys $y
      }
      lappend zones [clock_zone $x $y]
    }
    set zones [lsort -unique $zones]
    if {$driver eq "" || "column" in $zones || [llength $zones] < 2} continue
    if {![tree_driver $driver]} continue
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $driver setLocation [expr {$::column_x + [ord::microns_to_dbu 2.0]}] $y
    # The net now crosses a band from the column, and at the tree's own size it left 243 ps of
    # clock slew.
    $driver swapMaster $moved_master
    lappend ::moved_drivers $driver
    incr moved_now
  }
  incr moved $moved_now
  if {!$moved_now} break
}
# A register hung directly on a branch buffer can be a long wire away (207 ps of clock slew in one
# case), so it joins the nearest leaf of its zone with room under the fanout limit. The leaf must
# be of the same tree, since one behind a clock gate would change what the register does.
proc tree_root {name} {
  if {![regexp {^clkbuf_(?:leaf_)?[0-9_]*_([A-Za-z].*)$} $name -> root]} {
    return ""
  }
  return $root
}
# the tree of a branch buffer or repeater, from the nearest clkbuf_* at or above it
proc driver_root {inst} {
  for {set step 0} {$step < 8} {incr step} {
    if {[string match clkbuf_* [$inst getName]]} {
      return [tree_root [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} break
    set inst [$source getInst]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match clkbuf_leaf_* [[$output getInst] getName]]} continue
  lassign [center [[$output getInst] getBBox]] x y
  lappend leaves [list $net $x $y [clock_zone $x $y] [tree_root [[$output getInst] getName]]]
}
set rehung 0
set reach [ord::microns_to_dbu 200]
set stranded {}
set branch_drivers {}
foreach inst [$block getInsts] {
  if {[tree_driver $inst] && ![string match clkbuf_leaf_* [$inst getName]]} {
    lappend branch_drivers $inst
  }
}
foreach driver $branch_drivers {
  set root [driver_root $driver]
  set net [[$driver findITerm X] getNet]
  lassign [center [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk* [$inst getName]]} continue
    # Only registers and clock gates move. A repeater that the tree builder put on a long branch
    # net (wire*) carries leaves below it: hung on a leaf net, it added a buffer and a 1,090 um net
    # ahead of five leaves.
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lassign [center [$inst getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
    set zone [clock_zone $x $y]
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y leaf_zone leaf_root
      if {$leaf_zone ne $zone || $leaf_root ne $root || $root eq ""} continue
      if {[llength [$leaf_net getITerms]] > 8} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf_net $distance]
      }
    }
    if {$best eq ""} {
      dict lappend stranded [list $net $zone $root] $iterm
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr rehung
  }
}

# Where every leaf of the zone is full, the registers get a leaf buffer beside them (two at 785 um
# had 160 ps of clock slew).
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
dict for {key group} $stranded {
  lassign $key net zone root
  for {set first 0} {$first < [llength $group]} {incr first 8} {
    set iterms [lrange $group $first [expr {$first + 7}]]
    set xs [lmap iterm $iterms {lindex [center [[$iterm getInst] getBBox]] 0}]
    set ys [lmap iterm $iterms {lindex [center [[$iterm getInst] getBBox]] 1}]
    set index [expr {9000 + $added}]
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_${index}_$root"]
    set leaf_net [odb::dbNet_create $block "clknet_leaf_${index}_$root"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
      incr rehung
    }
    incr added
  }
}

detailed_placement
utl::info FLW 954 "$moved clock buffers moved into the column, $rehung registers moved from their nets to leaf nets, $added leaf buffers added"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean]
set target [expr {$mean - $::env(FOCUS_SRAM_LEAD)}]

# tree nets ahead of the clock gates
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    # the tree's dummy loads drive nothing
    if {[$output getNet] eq "NULL"} continue
    lappend queue [$output getNet]
    lappend candidates [list [$output getNet] $inst [rise_arrival [get_pins [$inst getName]/X]]]
  }
}

# one clock buffer per SRAM
set srams {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend srams $name $pin
}
set master [[ord::get_db] findMaster $sram_buffer]
set halo_dbu [ord::microns_to_dbu $halo]
set buffers {}
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set macro_box [$inst getBBox]
  regsub {\.u_macro$} $name "" label
  set buffer [odb::dbInst_create $block $master "${label}_clock_buffer"]
  set net [odb::dbNet_create $block "${label}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set xs {}
  set ys {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set y [expr {[$macro_box yMin] - $halo_dbu - [$master getHeight]}]
  } else {
    set y [expr {[$macro_box yMax] + $halo_dbu}]
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  dict set buffers $name [list $buffer [lindex $pins 0] $x $y]
}

# Each buffer goes on the tree net that comes closest to the target arrival, with a cost for long
# wires. Its delay is guessed first and then measured at the SRAM, in three rounds at most.
set wire_delay 0.0003
set wire_cost 0.0002
set delays [dict map {name entry} $buffers { expr {0.15} }]
set best {}
for {set round 0} {$round < 3} {incr round} {
  set loads [dict create]
  foreach candidate $candidates {
    lassign $candidate net
    dict set loads $net [expr {[llength [$net getITerms]] - 1}]
  }
  set chosen {}
  dict for {name entry} $buffers {
    lassign $entry buffer pin x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set best_score ""
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      if {$arrival eq "" || [dict get $loads $net] >= 8} continue
      lassign [center [$driver getBBox]] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set estimate [expr {$arrival + [dict get $delays $name] + $wire_delay * $distance}]
      set score [expr {abs($estimate - $target) + $wire_cost * $distance}]
      if {$best_score eq "" || $score < $best_score} {
        set best_score $score
        set best_net $net
        set best_arrival $arrival
      }
    }
    $input connect $best_net
    dict incr loads $best_net
    dict set chosen $name [list $best_net $best_arrival]
  }

  estimate_parasitics -placement
  set worst 0.0
  dict for {name entry} $buffers {
    lassign $entry buffer pin
    lassign [dict get $chosen $name] net arrival
    set measured [rise_arrival [get_pins $name/$pin]]
    dict set delays $name [expr {$measured - $arrival}]
    dict set chosen $name [list $net $arrival $measured]
    set worst [expr {max($worst, abs($measured - $target))}]
  }
  if {$best eq "" || $worst < [lindex $best 0]} {
    set best [list $worst $chosen]
  }
  if {$worst < 0.05} break
}

# the best round stands
dict for {name entry} [lindex $best 1] {
  lassign $entry net arrival measured
  set input [[lindex [dict get $buffers $name] 0] findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  utl::info FLW 952 [format "%s on %s, arrival %.3f ns against a register mean of %.3f ns" \
    $name [$net getName] $measured $mean]
}
estimate_parasitics -placement

source $::env(FOCUS_CTS_SDC)
estimate_parasitics -placement

# slew and capacitance first, since placement repair saw no tree
repair_design_helper
estimate_parasitics -placement
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
repair_timing_helper -setup
repair_timing_helper -hold
set hold_buffers [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]] - $hold_buffers}]
utl::info FLW 953 "$hold_buffers hold buffers"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

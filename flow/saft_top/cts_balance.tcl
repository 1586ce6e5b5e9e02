# The partition views include the partition's own clock tree, so each clk pin must lead the top's
# registers by that tree's mean insertion delay.
set block [ord::get_db_block]
set db [ord::get_db]
set branch_master [$db findMaster sg13g2_buf_16]
set repeater_distance 300.0
set balance_tolerance 0.04
# The top's tree shrinks more than the partition's at the fast corner (0.46 against 0.52 of the
# slow delay), so the registers are set 0.05 ns late at the slow corner.
set register_lag 0.05

# partition insertion delay
set report [open $::env(FOCUS_CLOCK_REPORT)]
set latency ""
foreach line [split [read $report] \n] {
  if {[regexp {^CLOCK slow registers \d+\s+mean ([0-9.]+)} $line -> latency]} break
}
close $report
if {$latency eq ""} {
  utl::error FLW 962 "no slow register mean in $::env(FOCUS_CLOCK_REPORT)"
}

# rise arrival in ns
proc ::rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc ::mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [::rise_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 963 "no clock arrival at [llength $pins] pins"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc ::center_microns {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$block micronsToDbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
    [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tree builder leaves up to 16 loads on a root buffer, against the fanout limit of 8. The
# buffer is cloned and the clone takes the eastern half, so that no level is added.
set cloned 0
set crowded 1
while {$crowded} {
  set crowded 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set east [lrange $loads [expr {[llength $loads] / 2}] end]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone"]
    set net [odb::dbNet_create $block "[[$output getNet] getName]_clone"]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $net
    set xs [lmap iterm $east {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $east {lindex [$iterm getAvgXY] 2}]
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $clone setPlacementStatus PLACED
    foreach iterm $east {
      $iterm disconnect
      $iterm connect $net
    }
    incr cloned
    set crowded 1
  }
}
utl::info FLW 971 "$cloned tree buffers cloned for fanout"

# Registers hung on a buffer over 200 um away (one at 1.06 mm saw 239 ps of clock slew) get a
# buffer of their own beside them. The tree builder's repeaters on long nets (wire*, from
# -repair_clock_nets) count as tree buffers: a lockup latch left on one, 1,000 um away, had
# 183 ps of clock slew at sign-off.
#
# A clock gate counts as a register here, with a reach of 600 um instead of 200. A buffer before a
# gate delays its whole group, which the tree builder balanced without it: in rel-14 the worst
# setup path was launched through clkbuf_far_28 (0.143 ns) before u_framer.u_word_gate, 419 um
# from its leaf buffer, and captured in a group without one. Up to 600 um the wire from an
# sg13g2_buf_16 keeps a gate's clock ramp well under the 150 ps limit (a register at 1.06 mm had
# 239 ps, and the ramp grows with the square of the length); beyond it the buffer is needed.
#
# A register far from a leaf buffer gets its buffer on the leaf's input net, as a leaf of its own,
# so that its clock passes as many buffers as its neighbors'. Below the leaf, in release 1.2, the
# extra buffer and the leaf's 1,315 um net made u_egress.east_valid the latest port register.
# Where the input net has no room under the fanout limit, the buffer goes below the leaf.
set reach [$block micronsToDbu 200.0]
set gate_reach [$block micronsToDbu 600.0]
set cluster_span [$block micronsToDbu 100.0]
set leaf_master [$db findMaster sg13g2_buf_8]
set added 0
set beside_leaf 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf* $driver_name] && !([string match wire* $driver_name] && \
      [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]])} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set leaf_input ""
  if {[string match clkbuf_leaf_* $driver_name]} {
    set leaf_input [[[$driver getInst] findITerm A] getNet]
  }
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set gate [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
    if {abs($x - $driver_x) + abs($y - $driver_y) > ($gate ? $gate_reach : $reach)} {
      dict lappend far [expr {$gate || $leaf_input eq "" ? $net : $leaf_input}] [list $x $y $iterm]
    }
  }
  dict for {source entries} $far {
    set clusters {}
    foreach entry [lsort -integer -index 0 $entries] {
      set last [lindex $clusters end]
      if {[llength $last] && [llength $last] < 8 && [lindex $entry 0] - [lindex $last 0 0] <= $cluster_span} {
        lset clusters end [concat $last [list $entry]]
      } else {
        lappend clusters [list $entry]
      }
    }
    foreach cluster $clusters {
      set input $source
      if {$source ne $net} {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$source getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]]
        if {$loads < 8} {
          incr beside_leaf
        } else {
          set input $net
        }
      }
      set buffer [odb::dbInst_create $block $leaf_master "clkbuf_far_$added"]
      set leaf [odb::dbNet_create $block "clknet_far_$added"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $leaf
      set xs [lmap entry $cluster {lindex $entry 0}]
      set ys [lmap entry $cluster {lindex $entry 1}]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      foreach entry $cluster {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr added
    }
  }
}
utl::info FLW 972 "$added buffers added beside registers far from their clock buffer, $beside_leaf of them beside a leaf"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root [$block findNet [lindex $::focus_clock_pins 0 2]]
set root_driver ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver $iterm
  }
}
if {$root_driver eq ""} {
  utl::error FLW 964 "clock root [$root getName] has no driver"
}

# top registers
set blocks [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
  lappend registers $pin
}

# partition branch
# A binary tree along the spine's top row gives every clk pin the same buffers and wire length.
set branch_y [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]]
set pins {}
foreach entry $::focus_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [::center_microns [$iterm getBBox]] x
  lappend pins [list $x $iterm]
}
set pins [lsort -real -index 0 $pins]

set ::branch_count 0
proc ::branch_edge {net x0 y0 x1 y1 distance master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $distance)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set buffer [::place_cell $master "focus_clock_buffer_$::branch_count" $x $y]
    set output [odb::dbNet_create [ord::get_db_block] "focus_clock_$::branch_count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
    incr ::branch_count
  }
  return $net
}

proc ::branch_node {net x0 y0 pins y distance master} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] x iterm
    $iterm connect [::branch_edge $net $x0 $y0 $x $y $distance $master]
    return
  }
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set node [::branch_edge $net $x0 $y0 $x $y $distance $master]
  set half [expr {[llength $pins] / 2}]
  ::branch_node $node $x $y [lrange $pins 0 [expr {$half - 1}]] $y $distance $master
  ::branch_node $node $x $y [lrange $pins $half end] $y $distance $master
}

lassign [::center_microns [$root_driver getBBox]] root_x root_y
::branch_node $root $root_x $root_y $pins $branch_y $repeater_distance $branch_master
estimate_parasitics -placement
set pin_paths [lmap pin $pins {get_pins [[[lindex $pin 1] getInst] getName]/[[[lindex $pin 1] getMTerm] getName]}]
lassign [::mean_arrival $pin_paths] pin_mean pin_min pin_max
utl::info FLW 965 [format "partition branch: %d buffers, clk pins at %.3f to %.3f ns" $::branch_count $pin_min $pin_max]

# register tree delay
set delay_masters {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_4 0.17
}
set tree_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match focus_clock_buffer_* [[$iterm getInst] getName]]} {
    lappend tree_loads $iterm
  }
}

# delay cells nearest the wanted delay
proc ::compose_delay {delay masters} {
  lassign [dict values $masters] long medium short buffer
  set best {}
  for {set longs 0} {$longs * $long <= $delay + $long} {incr longs} {
    foreach mediums {0 1 2} {
      foreach shorts {0 1 2} {
        foreach buffers {0 1 2} {
          set sum [expr {$longs * $long + $mediums * $medium + $shorts * $short + $buffers * $buffer}]
          set cells [expr {$longs + $mediums + $shorts + $buffers}]
          set score [expr {abs($sum - $delay) + 0.001 * $cells}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $longs $mediums $shorts $buffers]
          }
        }
      }
    }
  }
  set chain {}
  foreach master [dict keys $masters] count [lrange $best 1 end] {
    lappend chain {*}[lrepeat $count $master]
  }
  return $chain
}

proc ::build_delay {prefix chain root loads x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set net $root
  set index 0
  foreach master $chain {
    set inst [::place_cell [[ord::get_db] findMaster $master] "${prefix}_$index" $x $y]
    set output [odb::dbNet_create $block "${prefix}_net_$index"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set net $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# sinks' mean arrival to the reference mean plus an offset, in four tries at most
proc ::balance_delay {prefix root loads sinks reference offset masters tolerance} {
  lassign [::center_microns [[[lindex $loads 0] getInst] getBBox]] x y
  lassign [::mean_arrival $sinks] undelayed
  lassign [::mean_arrival $reference] reference_mean
  set wanted [expr {$reference_mean + $offset - $undelayed}]
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    set chain [::compose_delay $wanted $masters]
    ::build_delay $prefix $chain $root $loads $x $y
    estimate_parasitics -placement
    lassign [::mean_arrival $sinks] mean
    lassign [::mean_arrival $reference] reference_mean
    set error [expr {$mean - $reference_mean - $offset}]
    utl::info FLW 966 [format "%s: %d cells, mean arrival %.3f ns, %+.3f ns off the target" \
      $prefix [llength $chain] $mean $error]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $chain]
    }
    if {abs($error) < $tolerance} break
    set wanted [expr {$wanted - $error}]
  }
  if {[lindex $best 1] ne $chain} {
    ::build_delay $prefix [lindex $best 1] $root $loads $x $y
    estimate_parasitics -placement
  }
}

# port registers
# Port budgets count from the register mean, and a leaf of the tree can sit well ahead of it:
# rel-20 had u_framer.west_data_q[1] 0.477 ns ahead at sign-off, against the limit of 0.5. Port
# registers more than port_lead ahead of the mean get a delay below their leaf, ending in a
# buffer for the clock ramp, that brings their mean to it.
set port_lead 0.15
set stream_inputs [get_ports {west_valid west_data[*]}]
set stream_outputs [get_ports {east_valid east_data[*]}]
set port_cells {}
foreach path [find_timing_paths -from $stream_inputs -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set port_cells [get_full_name $cell] 1
}
foreach path [find_timing_paths -to $stream_outputs -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set port_cells [get_full_name $cell] 1
}
set port_registers {}
foreach pin $registers {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_registers $pin
  }
}

proc ::port_offsets {registers port_registers} {
  lassign [::mean_arrival $registers] mean
  lassign [::mean_arrival $port_registers] port_mean earliest latest
  return [list [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}

estimate_parasitics -placement
lassign [::port_offsets $registers $port_registers] ahead behind
lassign [::mean_arrival $registers] mean
set early {}
foreach pin $port_registers {
  set arrival [::rise_arrival $pin]
  if {$arrival eq "" || $mean - $arrival <= $port_lead} continue
  lassign [sta::sta_to_db_pin $pin] iterm
  dict lappend early [$iterm getNet] [list $iterm $arrival]
}
set port_delays 0
dict for {leaf entries} $early {
  set loads [lmap entry $entries {lindex $entry 0}]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set wanted [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $delay_masters sg13g2_buf_4]}]
  set chain [concat [::compose_delay $wanted $delay_masters] sg13g2_buf_8]
  set xs [lmap iterm $loads {lindex [::center_microns [$iterm getBBox]] 0}]
  set ys [lmap iterm $loads {lindex [::center_microns [$iterm getBBox]] 1}]
  ::build_delay port_delay_$port_delays $chain $leaf $loads \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr port_delays
}
estimate_parasitics -placement
lassign [::port_offsets $registers $port_registers] now_ahead now_behind
utl::info FLW 959 [format "%d port registers, %d leaves delayed: from %+.3f/%+.3f to %+.3f/%+.3f ns of the register mean" \
  [llength $port_registers] $port_delays $ahead $behind $now_ahead $now_behind]

# The smallest delay cell is about 0.16 ns, so the chain is made long enough that the registers
# are late, and the partition branch is trimmed after them.
::balance_delay clock_delay $root $tree_loads $registers $pin_paths [expr {$latency + $register_lag}] \
  $delay_masters $balance_tolerance
lassign [::mean_arrival $registers] mean
lassign [::mean_arrival $pin_paths] pin_mean
set error [expr {$mean - $pin_mean - $latency - $register_lag}]
if {$error < -$balance_tolerance} {
  ::balance_delay clock_delay $root $tree_loads $registers $pin_paths \
    [expr {$latency + $register_lag + [dict get $delay_masters sg13g2_buf_4]}] $delay_masters $balance_tolerance
  lassign [::mean_arrival $registers] mean
  lassign [::mean_arrival $pin_paths] pin_mean
  set error [expr {$mean - $pin_mean - $latency - $register_lag}]
}
# A trim cell moves the pins by 0.1 to 0.13 ns, too coarse for the tolerance. Sizing down the
# branch's first buffer gives smaller steps, and the nearest pair of size and trim cell is kept.
if {abs($error) > $balance_tolerance} {
  set first [$block findInst focus_clock_buffer_0]
  set branch_loads [list [$first findITerm A]]
  lassign [::center_microns [$first getBBox]] x y
  set best {}
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
    $first swapMaster [$db findMaster $size]
    foreach chain {{} sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1} {
      ::build_delay branch_delay $chain $root $branch_loads $x $y
      estimate_parasitics -placement
      lassign [::mean_arrival $registers] mean
      lassign [::mean_arrival $pin_paths] pin_mean
      set error [expr {$mean - $pin_mean - $latency - $register_lag}]
      utl::info FLW 969 [format "branch root %s, trim {%s}: %+.3f ns off the target" $size $chain $error]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} {
        set best [list $error $size $chain]
      }
    }
  }
  lassign $best error size chain
  $first swapMaster [$db findMaster $size]
  ::build_delay branch_delay $chain $root $branch_loads $x $y
  estimate_parasitics -placement
}
lassign [::mean_arrival $registers] mean
lassign [::mean_arrival $pin_paths] pin_mean pin_min pin_max
utl::info FLW 967 [format "clk pins %.3f to %.3f ns plus %.3f ns inside against a register mean of %.3f ns" \
  $pin_min $pin_max $latency $mean]

# test port delay
# In shift the core registers see tck through the clock mux and the register tree, so the test
# port's registers are delayed to match them for hold.
set mux [[$root_driver getInst] getName]
set test_port [lindex [get_property [get_clocks tck] sources] 0]
set test_root [[$block findBTerm [get_full_name $test_port]] getNet]
# the clock mux input stays on the port net
set keep [[$root_driver getInst] findITerm A1]
while {[$keep getNet] ne $test_root} {
  set keep [[[[$keep getNet] getFirstOutput] getInst] findITerm A]
}
set test_registers {}
foreach pin [all_registers -clock [get_clocks tck] -edge_triggered -clock_pins] {
  set arrival [::rise_arrival $pin]
  if {$arrival eq "" || $pin in $registers} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
  lappend test_registers $pin
}
set test_loads {}
foreach iterm [$test_root getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $keep} {
    lappend test_loads $iterm
  }
}
set mux_offset [expr {[::rise_arrival [get_pins $mux/A1]] - [::rise_arrival [get_pins $mux/A0]]}]
::balance_delay test_clock_delay $test_root $test_loads $test_registers $registers $mux_offset \
  $delay_masters $balance_tolerance

# Port budgets count from the registers' mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
estimate_parasitics -placement

# The tree builder moves and clones clock gates, so their test enables are built again.
set ::env(TEST_TREE_PORTS) {}
source [file join [file dirname [info script]] .. scripts test_tree.tcl]

# slew and capacitance first: the tree builder moves clock gates away from their enable logic
repair_design_helper
estimate_parasitics -placement
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_timing_helper -setup
source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
remove_rebuffer_chains
repair_timing_helper -hold
set hold_buffers [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_buffers}]
utl::info FLW 968 "$hold_buffers hold buffers"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

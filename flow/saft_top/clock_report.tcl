# functional constraints with the tree built
source [file join [file dirname [info script]] .. scripts report_load.tcl]
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics

set corner $::env(CORNER)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc ::clock_line {report line} {
  puts $line
  puts $report $line
}

# partition mean register arrival
set focus_report [open $::env(FOCUS_CLOCK_REPORT)]
set latency ""
foreach line [split [read $focus_report] \n] {
  if {[regexp "^CLOCK $corner registers \\d+\\s+mean (\[0-9.\]+)" $line -> latency]} break
}
close $focus_report
if {$latency eq ""} {
  error "no $corner register mean in $::env(FOCUS_CLOCK_REPORT)"
}

# arrival of the sampling edge, rising or falling
proc ::edge_arrival {pin} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

set blocks [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
set core {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
    lappend core [get_full_name $pin]
  }
}
set test {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks && $name ni $core} {
    lappend test $name
  }
}

# registers of each clock
set means {}
foreach {clock pins} [list clk $core tck $test] {
  set arrivals {}
  foreach name $pins {
    set arrival [::edge_arrival [get_pins $name]]
    # spare registers have their clock tied off
    if {$arrival eq ""} continue
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  dict set means $clock $mean
  ::clock_line $report [format "CLOCK %s %s registers %d  mean %.3f  min %.3f  max %.3f  skew %.3f ns" $corner $clock \
    [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
}

# partition clk pins against the register mean
set balances {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    set arrival [::edge_arrival $pin]
    if {$arrival eq ""} {
      error "[$inst getName] clock pin has no arrival"
    }
    set balance [expr {$arrival + $latency - [dict get $means clk]}]
    lappend balances $balance
    ::clock_line $report [format "CLOCK %s partition %s  pin %.3f  with its tree %.3f  against the register mean %+.3f ns" \
      $corner [$inst getName] $arrival [expr {$arrival + $latency}] $balance]
  }
}
if {[llength $balances] != 4} {
  error "found [llength $balances] partition clock pins"
}
::clock_line $report [format "CLOCK %s partitions  %+.3f to %+.3f ns against the register mean" $corner \
  [tcl::mathfunc::min {*}$balances] [tcl::mathfunc::max {*}$balances]]

# tree and repair cells
set counts [dict create tree 0 branch 0 delay 0 hold 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name]} {
    dict incr counts tree
  } elseif {[string match focus_clock_buffer* $name]} {
    dict incr counts branch
  } elseif {[string match clock_delay* $name]} {
    dict incr counts delay
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  }
}
::clock_line $report [format "CLOCK %s cells  tree buffers %d  partition branch %d  root delay %d  hold buffers %d" \
  $corner {*}[dict values $counts]]
close $report

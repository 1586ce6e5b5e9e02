# functional constraints with the tree built
source [file join [file dirname [info script]] report_load.tcl]
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
load_parasitics

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  # a register with no clock (a spare flop) has an infinite arrival
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    return ""
  }
  return $arrival
}

set block [ord::get_db_block]
set macros [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# registers, without gates and SRAMs
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "no register clock pin has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]

set report [open $::env(REPORT) w]
set line [format "CLOCK %s registers %d  mean %.3f  min %.3f  max %.3f  skew %.3f ns" $::env(CORNER) \
  [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
puts $line
puts $report $line

# SRAM lead over the register mean
set sram_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend pins [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  if {"" in $pins || ![llength $pins]} {
    error "[$inst getName] has a clock pin without an arrival"
  }
  set arrival [tcl::mathfunc::max {*}$pins]
  lappend sram_arrivals $arrival
  set line [format "CLOCK %s sram %s  arrival %.3f  ahead %.3f ns" $::env(CORNER) [$inst getName] $arrival \
    [expr {$mean - $arrival}]]
  puts $line
  puts $report $line
}
set line [format "CLOCK %s srams  ahead %.3f to %.3f ns  skew %.3f ns" $::env(CORNER) \
  [expr {$mean - [tcl::mathfunc::max {*}$sram_arrivals]}] [expr {$mean - [tcl::mathfunc::min {*}$sram_arrivals]}] \
  [expr {[tcl::mathfunc::max {*}$sram_arrivals] - [tcl::mathfunc::min {*}$sram_arrivals]}]]
puts $line
puts $report $line

# cell counts
set counts [dict create cells 0 tree 0 hold 0 gates 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  dict incr counts cells
  if {[string match clk* [$inst getName]]} {
    dict incr counts tree
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
  if {[string match sg13g2_slgcp_* $master]} {
    dict incr counts gates
  }
}
set line [format "CLOCK %s cells %d  tree buffers %d  hold buffers %d  clock gates %d" $::env(CORNER) \
  {*}[dict values $counts]]
puts $line
puts $report $line
close $report

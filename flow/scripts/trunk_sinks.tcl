# Registers that the clock tree hangs on a trunk buffer: a clock net that drives other buffers
# of the tree (not dummy loads) as well as register clock pins. Such a register skips the leaf stage and is
# clocked early. Lists each one with its driver and arrival, against the mean arrival of all register clock pins
# (late, rising).
#
# Environment: DB, SPEF (empty for estimates), LIBS, RC, SDC, MODE, REPORT
source [file join [file dirname [info script]] report_load.tcl]
source [file join [file dirname [info script]] report_mode.tcl]

set arrivals {}
set trunk {}
set latest {"" -1.0}
foreach net [sta::find_all_clk_nets] {
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      continue
    }
    if {[$master isBlock]} continue
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {$lib_cell eq ""} continue
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      # a dummy load (clkload*) drives nothing and is no branch
      set out_net ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { set out_net [$other getNet] }
      }
      if {$out_net ne "" && $out_net ne "NULL" && [llength [$out_net getITerms]] > 1} {
        incr buffers
      }
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[$mterm getName]"]
    if {$pin eq "" || ![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
    if {$arrival > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $arrival]
    }
    lappend registers [list [get_full_name $pin] $arrival]
  }
  if {$buffers > 0 && [llength $registers] > 0} {
    foreach entry $registers {
      lappend trunk [list {*}$entry $driver [$net getName] $buffers]
    }
  }
}
if {[llength $arrivals] == 0} {
  utl::error FLW 906 "no register clock pin with an arrival in $::env(DB)"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set report [open $::env(REPORT) w]
puts $report [format "register clock pins %d, mean arrival %.3f ns, on trunk buffers %d" \
  [llength $arrivals] $mean [llength $trunk]]
puts $report [format "latest %s %.3f ns (%+.3f)" [lindex $latest 0] [lindex $latest 1] \
  [expr {[lindex $latest 1] - $mean}]]
foreach entry [lsort -real -index 1 $trunk] {
  lassign $entry pin arrival driver net buffers
  puts $report [format "%-50s %.3f ns (%+.3f)  driver %s, %d buffers on %s" \
    $pin $arrival [expr {$arrival - $mean}] $driver $buffers $net]
}
close $report
utl::info FLW 907 "[llength $trunk] register clock pins on trunk buffers, in $::env(REPORT)"

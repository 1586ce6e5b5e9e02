# The core reset's distribution: from the reset synchronizer's last stage through every buffer to
# its loads, with the worst slew on the distribution and at the partitions' rst_n pins against
# their limits. One corner, the functional SDC; the tree built when CLOCK_TREE is 1.
source [file join [file dirname [info script]] .. scripts report_load.tcl]
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
  load_parasitics
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
load_parasitics
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

set source_inst [$block findInst $::env(RESET_SOURCE)]
if {$source_inst eq "NULL"} {
  utl::error FLW 996 "no reset source $::env(RESET_SOURCE)"
}
set nets [list [[$source_inst findITerm Q] getNet]]
set buffers {}
set seen {}
set pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set master [[$inst getMaster] getName]
    # the test-mode bypass mux, the buffers and delay cells carry the reset on; hold repair can
    # put a delay cell on the synchronizer's output, which the reset then passes too
    if {[regexp {^sg13g2_(buf|mux2|dlygate4sd[0-9])_[0-9]+$} $master]} {
      lappend buffers $master
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

set report [open $::env(REPORT) w]
proc ::reset_line {report line} {
  puts $line
  puts $report $line
}
set worst 0.0
set worst_pin ""
set focus_worst 0.0
set focus_pin ""
set over 0
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[string match u_focus*/rst_n $name] && $slew > $focus_worst} {
    set focus_worst $slew
    set focus_pin $name
  }
}
set focus_pins [lsearch -all -inline $pins u_focus*/rst_n]
if {[llength $focus_pins] != 4} {
  utl::error FLW 997 "the reset from $::env(RESET_SOURCE) reaches [llength $focus_pins] of the 4 partitions' rst_n pins"
}
set sizes {}
foreach master [lsort -unique $buffers] {
  lappend sizes "$master [llength [lsearch -all $buffers $master]]"
}
::reset_line $report [format "RESET %s buffers %d (%s), load pins %d" $::env(CORNER) [llength $buffers] \
  [join $sizes ", "] [llength $pins]]
::reset_line $report [format "RESET %s worst slew %.3f ns at %s" $::env(CORNER) $worst $worst_pin]
::reset_line $report [format "RESET %s worst slew at a partition's rst_n %.3f ns at %s" $::env(CORNER) \
  $focus_worst $focus_pin]
report_check_types -max_slew -violators > $::env(REPORT).slew
set file [open $::env(REPORT).slew]
set misses 0
foreach line [split [read $file] "\n"] {
  if {[string match *VIOLATED* $line] && [lindex $line 0] in $pins} {
    incr misses
    puts $report $line
  }
}
close $file
file delete $::env(REPORT).slew
::reset_line $report "RESET $::env(CORNER) slew misses on the distribution $misses"
close $report

# The largest slews on data nets at one corner: every pin that is not on a clock net, with its
# slew, largest first, and the pins over 1.0 ns, the SDC's limit, and over 0.5 ns.
#
# Environment: DB, SPEF (empty for estimates), LIBS, RC, SDC, MODE, REPORT, COUNT (lines)
source [file join [file dirname [info script]] report_load.tcl]
source [file join [file dirname [info script]] report_mode.tcl]

set clock_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set slews {}
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[dict exists $clock_pins $name]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  set net ""
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
    set net [[$iterm getNet] getName]
  }
  lappend slews [list $slew $name $net]
}
set slews [lsort -real -decreasing -index 0 $slews]
set count_1 0
set count_05 0
foreach entry $slews {
  set slew [lindex $entry 0]
  if {$slew > 1.0} { incr count_1 }
  if {$slew > 0.5} { incr count_05 }
}
set report [open $::env(REPORT) w]
puts $report [format "data pins %d, over 1.0 ns %d, over 0.5 ns %d" [llength $slews] $count_1 $count_05]
foreach entry [lrange $slews 0 [expr {$::env(COUNT) - 1}]] {
  lassign $entry slew name net
  puts $report [format "%.3f %s net %s" $slew $name $net]
}
close $report
lassign [lindex $slews 0] slew name net
puts [format "SLEW %s largest %.3f ns at %s (net %s), over 1.0 ns %d pins, over 0.5 ns %d pins" \
  $::env(MODE) $slew $name $net $count_1 $count_05]

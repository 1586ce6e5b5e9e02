# one corner, the mode's own SDC
source [file join [file dirname [info script]] report_load.tcl]

# With the tree built, the constraints count from the mean register arrival, so wires are
# estimated before they are read.
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
  load_parasitics
}
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
load_parasitics

set report [open $::env(REPORT) w]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
puts $report [format "mode %s  wns %.3f ns  tns %.3f ns  failing endpoints %d" $::env(MODE) $wns $tns $failing]
puts [format "TIMING %s wns %.3f tns %.3f failing %d" $::env(MODE) $wns $tns $failing]
if {$tree} {
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set hold_failing [sta::endpoint_violation_count min]
  puts $report [format "mode %s  hold wns %.3f ns  tns %.3f ns  failing endpoints %d" $::env(MODE) \
    $hold_wns $hold_tns $hold_failing]
  puts [format "TIMING %s hold wns %.3f tns %.3f failing %d" $::env(MODE) $hold_wns $hold_tns $hold_failing]
}
close $report

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

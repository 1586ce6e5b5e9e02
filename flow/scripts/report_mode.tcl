# one mode's SDC (MODE, SDC) with the tree built and the clocks propagated, then the parasitics;
# sourced after report_load.tcl at the top level of a report script
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics

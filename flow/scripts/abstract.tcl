# Hand-off views of the partition for one corner, in a session of its own: with several corners
# loaded the fast view gets the slow clock-to-output. The clock's driving cell is left out of the
# constraints, since write_timing_model would count it into every arc.
read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s.*\[get_ports clk\]} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  utl::error FLW 950 "expected one driving cell on clk in $::env(SDC), found $dropped"
}
set sdc_out [open $::env(VIEW_SDC) w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)
if {$::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
utl::info FLW 951 "view $::env(LIB_OUT) from $::env(DB)"

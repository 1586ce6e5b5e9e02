source /opt/signoff/sdc.tcl

# clk
set clk_period 8.333
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# transition
# Every net is held to 1.0 ns, 12% of the clk period, in every mode and corner (doc/plan.rst,
# Transition budget).
set_max_transition 1.0 [current_design]

# test controls
# at-speed memory BIST with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# south port
set inputs [get_ports {rst_n scan_en test_mode scan_in* sample_* table_* sweep_start sweep_half sweep_entry* sweep_base* sweep_retire* sweep_load readout_start readout_entry* bist_start}]
set outputs [get_ports {scan_out* sweep_done readout_valid readout_data* bist_done bist_fail*}]
# Transition budget. Each input reaches one input buffer, whose delay follows the ramp that the top
# delivers, while the views give each input a single setup and hold value. The flow therefore builds
# the partition for a ramp of up to input_transition_budget at every input but clk and test_mode
# (held by case analysis in every mode), and the views give each of those pins that
# max_transition, which the top must meet. Hold keeps buf_4's fast ramp, the worse case there.
# Sign-off asks for a driving cell at both min and max, and OpenSTA ignores set_input_transition
# where a driving cell is set, so sign-off times the inputs at buf_4's ramp.
set input_transition_budget 0.5
set budgeted_inputs [get_ports {rst_n scan_en scan_in* sample_* table_* sweep_start sweep_half sweep_entry* sweep_base* sweep_retire* sweep_load readout_start readout_entry* bist_start}]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 $budgeted_inputs
} else {
  set_driving_cell -min -lib_cell sg13g2_buf_4 $budgeted_inputs
  set_input_transition -max $input_transition_budget $budgeted_inputs
}
set_load 0.015 $outputs

# every south port is registered on both sides, half the period each
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

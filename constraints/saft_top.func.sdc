source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tck}]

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
# the root clock mux passes clk
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free in the flow, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {west_valid west_data[*]}]
set_load 0.020 [get_ports {east_valid east_data[*]}]
set_load 0.010 [get_ports {tdo scan_out[*]}]

# west stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.3 [get_ports {west_valid west_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {west_valid west_data[*]}]

# east stream
set_output_delay {*}$core -max 4.2 [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {east_valid east_data[*]}]

# test port, with tdo launched on the falling edge and sampled on the next rising one
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# resets
# rst_n and trst_n are asynchronous and reach only their two-flop reset synchronizers here
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# scan ports
# scan_en is 0 here, so scan_in is never captured and scan_out carries nothing. Shift times both on tck.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
} else {
  # scan_in and scan_en get the earliest shift arrival against clk, to which tck is balanced, so
  # that hold repair sees the shift paths. With no latest arrival they get no setup check here.
  set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
}
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings between clk and tck
# every crossing starts or ends at a test port register, which scan replacement leaves in place
# the memory test request and the snapshot request enter clk through two-flop synchronizers
set requests [get_cells {u_tap.mbist_request* u_tap.snapshot_request*}]
set_max_delay 8.333 -ignore_clock_latency -from $requests -to [get_clocks clk]
set_false_path -hold -from $requests -to [get_clocks clk]
# busy, done and the snapshot acknowledge enter tck through synchronizers, and busy also sets the
# first stage of its own through the stage's reset pin
set synchronizers [get_pins {u_tap.*_sync.stage1*/D u_tap.u_busy_sync.stage1*/RESET_B}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to $synchronizers
set_false_path -hold -from [get_clocks clk] -to $synchronizers
# The fail bits and the snapshot are stable when captured, after their synchronized done or acknowledge.
set captures [get_pins {u_tap.dr*/D}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to $captures
set_false_path -hold -from [get_clocks clk] -to $captures

source /opt/signoff/sdc.tcl

# tck only, since the clock mux passes it to the core
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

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
# scan_en is left free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {west_valid west_data[*]}]
set_load 0.020 [get_ports {east_valid east_data[*]}]
set_load 0.010 [get_ports {tdo scan_out[*]}]

# every port is driven and sampled by the tester on tck, 20% of the period outside
set test [at_mean_arrival tck]
set inputs [get_ports {west_valid west_data[*] tms tdi scan_en scan_in[*]}]
set outputs [get_ports {east_valid east_data[*] tdo scan_out[*]}]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 10.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs

# resets
# rst_n and trst_n are asynchronous and bypass their synchronizers in test_mode, so they reach every register they reset.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

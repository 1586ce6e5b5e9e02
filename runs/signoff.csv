name,figure,value
saft_focus,bench_ascan_cycles,1100
saft_focus,bench_egress_cycles,17
saft_focus,bench_mbist_cycles,36034
saft_focus,bench_window_from_ns,348265
saft_focus,bench_window_to_ns,350415
saft_focus,cell_area_um2,197956
saft_focus,core_area_um2,1.40594e+06
saft_focus,die_area_um2,1.41e+06
saft_focus,excepted_endpoints,0
saft_focus,exceptions,5
saft_focus,hold_slack_ns,0.001235
saft_focus,period_ns,8.333
saft_focus,power_mw,27.368
saft_focus,setup_slack_ns,0.094937
saft_focus,synth_cells,7526
saft_focus,timed_endpoints,13161
saft_focus,wire_length_um,918441

name,figure,value
saft_focus,bench_ascan_cycles,1100
saft_focus,bench_egress_cycles,5
saft_focus,bench_mbist_cycles,36034
saft_focus,bench_window_from_ns,348265
saft_focus,bench_window_to_ns,350415
saft_focus,cell_area_um2,212640
saft_focus,core_area_um2,1.67322e+06
saft_focus,die_area_um2,1.6779e+06
saft_focus,excepted_endpoints,0
saft_focus,exceptions,5
saft_focus,hold_slack_ns,0.091862
saft_focus,period_ns,8.333
saft_focus,power_mw,27.3695
saft_focus,setup_slack_ns,0.489742
saft_focus,synth_cells,7380
saft_focus,timed_endpoints,13186
saft_focus,wire_length_um,936144
saft_top,bench_ascan_cycles,1100
saft_top,bench_egress_cycles,5
saft_top,bench_mbist_cycles,36034
saft_top,bench_window_from_ns,348265
saft_top,bench_window_to_ns,350415
saft_top,cell_area_um2,246368
saft_top,core_area_um2,7.79995e+06
saft_top,die_area_um2,7.9218e+06
saft_top,die_aspect,3.01852
saft_top,excepted_endpoints,1394
saft_top,exceptions,31
saft_top,hold_slack_ns,0.10445
saft_top,max_delays_ns,18.333
saft_top,period_ns,8.333
saft_top,power_mw,126.17
saft_top,setup_slack_ns,0.485665
saft_top,synth_cells,7668
saft_top,timed_endpoints,14550
saft_top,wire_length_um,1.59907e+06

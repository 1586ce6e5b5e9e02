read_db $::env(DB)
source [file join [file dirname [info script]] fastroute.tcl]
block_top_metal1
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose

# TopMetal1 obstruction off before the checks
source [file join [file dirname [info script]] fastroute.tcl]
unblock_top_metal1

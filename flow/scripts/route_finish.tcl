# TopMetal1 carries only the supply straps; its routing obstruction goes before the checks
source [file join [file dirname [info script]] fastroute.tcl]
unblock_top_metal1

# TopMetal1 carries only the supply straps; its routing obstruction goes before the checks.
# Antennas left after detailed routing are repaired by route_antenna_eco.tcl.
source [file join [file dirname [info script]] fastroute.tcl]
unblock_top_metal1

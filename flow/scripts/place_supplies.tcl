# setup repair, since global placement was not timing driven
repair_timing -setup -repair_tns 100 -match_cell_footprint
detailed_placement
estimate_parasitics -placement

# supplies of added cells
global_connect
source [file join [file dirname [info script]] spares.tcl]

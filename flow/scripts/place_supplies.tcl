# Global placement was not timing driven (band_regions.tcl), so setup is repaired here.
repair_timing -setup -repair_tns 100 -match_cell_footprint
detailed_placement
estimate_parasitics -placement

# cells added since the grid (port, repair and scan buffers) join the supplies
global_connect
source [file join [file dirname [info script]] spares.tcl]

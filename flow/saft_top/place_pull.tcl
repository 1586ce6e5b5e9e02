# After timing-driven global placement and before repair_design, buffers that the placer left far
# outside the box of the pins beyond them move onto it (flow/scripts/buffer_pull.tcl), so that
# repair_design never stretches a net out to a misplaced buffer. Then the scan chains are stitched
# by location.
source [file join [file dirname [info script]] .. scripts buffer_pull.tcl]
::pull_all_buffers [ord::get_db_block] "" 0 1
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] partition_repeaters.tcl]

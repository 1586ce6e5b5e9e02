# routing layers and adjustments, which the database does not keep between stages
source [file join [file dirname [info script]] fastroute.tcl]

# The partition abstract has no antenna figures, so every partition input gets a diode on its
# kept spot, and every net from a partition a diode beside each top gate it reaches.
source [file join [file dirname [info script]] .. scripts diode_spots.tcl]
set block [ord::get_db_block]
set nets {}
foreach iterm [::partition_signal_pins $block input] {
  dict set nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
}
set ::boundary_diodes [::place_diode_spots $block $nets]
foreach gate [::partition_fed_gates $block] {
  ::gate_diode $block [$gate getNet] [[$gate getInst] getBBox] "boundary_diode_$::boundary_diodes"
  incr ::boundary_diodes
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 970 "boundary diodes: $::boundary_diodes"

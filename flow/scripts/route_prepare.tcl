# routing layers and adjustments, which the database does not keep between stages
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] column_foot.tcl]
block_top_metal1

# The top cannot see the gates behind an input pin, so each input gets a diode on its kept spot.
if {[info exists ::env(BOUNDARY_DIODES)] && $::env(BOUNDARY_DIODES)} {
  source [file join [file dirname [info script]] diode_spots.tcl]
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    dict set nets [$bterm getName] [$bterm getNet]
  }
  set count [::place_diode_spots $block $nets]
  global_connect
  detailed_placement
  check_placement -verbose
  utl::info FLW 941 "boundary diodes: $count"
}

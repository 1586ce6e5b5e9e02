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

# Each SRAM input that had a spot at the floorplan gets its diode on the net that reaches it now.
if {[info exists ::env(SRAM_INPUT_DIODES)] && $::env(SRAM_INPUT_DIODES)} {
  source [file join [file dirname [info script]] diode_spots.tcl]
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block sram_diode_spots]
  if {$property eq "NULL"} {
    utl::error FLW 942 "no SRAM diode spots reserved at the floorplan"
  }
  set nets {}
  foreach spot [$property getValue] {
    set name [lindex $spot 0]
    regexp {^([^/]+)/(.+)$} $name -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 943 "SRAM input $name has lost its net"
    }
    dict set nets $name $net
  }
  set count [::place_diode_spots $block $nets sram]
  global_connect
  detailed_placement
  check_placement -verbose
  utl::info FLW 944 "SRAM input diodes: $count"
}

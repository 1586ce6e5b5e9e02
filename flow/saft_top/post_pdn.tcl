# the keep-out only steered the spine's straps
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# diode spots at partition inputs
source [file join [file dirname [info script]] .. scripts diode_spots.tcl]
set block [ord::get_db_block]
set pins {}
foreach iterm [::partition_signal_pins $block input] {
  set box [$iterm getBBox]
  lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
::reserve_diode_spots $block $pins

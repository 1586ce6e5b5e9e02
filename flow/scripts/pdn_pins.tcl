# pdngen also pins the rails and straps at the west edge. Only TopMetal1 stays, because the top
# joins the partition there alone.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set straps {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}

# input diode spots
if {[info exists ::env(BOUNDARY_DIODES)] && $::env(BOUNDARY_DIODES)} {
  source [file join [file dirname [info script]] diode_spots.tcl]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  ::reserve_diode_spots $block $pins
}

# SRAM input diode spots
# The router can run a net along an SRAM's pin edge on Metal3 and join its driver only on Metal4,
# and the driver's diffusion then protects none of that run while Metal3 is etched. A diode beside
# each input covers whichever net that happens to, since which ones do is known only after routing.
if {[info exists ::env(SRAM_INPUT_DIODES)] && $::env(SRAM_INPUT_DIODES)} {
  source [file join [file dirname [info script]] diode_spots.tcl]
  ::reserve_diode_spots $block [::sram_diode_pins $block] sram
}

# routing layers and adjustments, which the database does not keep between stages, and
# TopMetal1 closed to signals until detailed routing ends (route_finish.tcl)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] column_foot.tcl]
block_top_metal1

# The partition's abstract carries no antenna figures, so the top cannot see the gates behind
# an input pin: each input gets a diode beside its pin.
if {[info exists ::env(BOUNDARY_DIODES)] && $::env(BOUNDARY_DIODES)} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$box yMin]))}]
    set inst [odb::dbInst_create $block $diode "boundary_diode_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  global_connect
  detailed_placement
  utl::info FLW 941 "boundary diodes: $count"
}

# routing layers and adjustments, which the database does not keep between stages
source [file join [file dirname [info script]] fastroute.tcl]

# The partition's abstract has no antenna figures, so check_antennas cannot see the gates behind
# its inputs, nor count its wires into the top's gates. Each net across its edge gets a diode
# beside every gate it reaches in the top and beside the partition's pin, in the spine's top row
# under it, which is as near as a cell may stand.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set top_row [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set ::boundary_diodes 0
proc ::boundary_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "boundary_diode_$::boundary_diodes"]
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::boundary_diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      ::boundary_diode $block $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $top_row
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        ::boundary_diode $block $diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 970 "boundary diodes: $::boundary_diodes"

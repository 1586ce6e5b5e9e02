# routing layers and adjustments, which the database does not keep between stages
source [file join [file dirname [info script]] fastroute.tcl]

# The partition abstract has no antenna figures, so every partition input gets a diode on its
# kept spot, and every net from a partition a diode beside each top gate it reaches.
source [file join [file dirname [info script]] .. scripts diode_spots.tcl]
set block [ord::get_db_block]
set diode [::diode_master]
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" $net
  }
}
set ::boundary_diodes [::place_diode_spots $block $nets]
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
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set box [[$load getInst] getBBox]
      ::boundary_diode $block $diode $net [$box xMax] [$box yMin]
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 970 "boundary diodes: $::boundary_diodes"

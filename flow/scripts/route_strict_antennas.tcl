# A diode beside each gate that flow/scripts/strict_antennas.py lists, on the routed database.
# Only the new diodes move: every other cell is held while they are legalised, and the nets that
# they join are routed again. Decap and filler make way and return to every free site after.
read_db $::env(DB)
foreach script $::env(ROUTE_SCRIPTS) {
  source $script
}
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

set gates {}
set list_file [open $::env(GATES)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] inst_name pin_name net_name ratio
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    utl::error FLW 973 "pin $inst_name/$pin_name is not on net $net_name"
  }
  lappend gates $iterm
}
close $list_file
if {![llength $gates]} {
  utl::info FLW 974 "no gate needs a diode"
  exit
}

if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
set before [::instance_state]
remove_fillers
global_route -start_incremental

# each diode starts on its gate's cell and is legalised with every other cell held
set held {}
foreach inst [$block getInsts] {
  lappend held [list $inst [$inst getPlacementStatus]]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus FIRM
  }
}
set master [::diode_master]
set count 0
while {[$block findInst "strict_diode_$count"] ne "NULL"} {
  incr count
}
set first $count
set diodes {}
foreach iterm $gates {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $master "strict_diode_$count"]
  incr count
  lassign [$inst getLocation] x y
  $diode setOrient [$inst getOrient]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend diodes $diode
}
utl::info FLW 975 "[llength $diodes] diodes added, strict_diode_$first to strict_diode_[expr {$count - 1}]"
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# the farthest diode from its gate
set farthest 0
foreach iterm $gates diode $diodes {
  set a [[$iterm getInst] getBBox]
  set b [$diode getBBox]
  set gap [::box_gap [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
  set farthest [expr {max($farthest, [$block dbuToMicrons $gap])}]
}
utl::info FLW 976 [format "farthest diode %.2f um from its gate's cell" $farthest]

lassign [::route_changes $before {}] markers antennas
::refill_rows
if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB)
if {$markers || $antennas} {
  utl::error FLW 977 "the diodes' route left $markers routing markers and $antennas antenna nets"
}

set block [ord::get_db_block]

set focus {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saft_focus"} {
    lappend focus [$inst getName]
  }
}
if {[llength $focus] != 4} {
  utl::error FLW 910 "expected four saft_focus instances, found [llength $focus]"
}

# partitions west to east
set master [[$block findInst [lindex $focus 0]] getMaster]
set focus_width [ord::dbu_to_microns [$master getWidth]]
set focus_y [expr {$::env(DIE_MARGIN) + $::env(SPINE_HEIGHT) + $::env(FOCUS_GAP)}]
set index 0
foreach name [lsort -dictionary $focus] {
  set x [expr {$::env(DIE_MARGIN) + $index * ($focus_width + $::env(FOCUS_CHANNEL))}]
  place_macro -macro_name $name -location [list $x $focus_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# macro stack, from the south edge up
# MX faces the macro above across a band, and R0 backs onto it across a plain channel.
set stack {u_table R0 u_voxel1 MX u_voxel0 R0 u_sample1 MX u_sample0 R0}
set south_band 90.0
# band heights for 233 nets out of the voxel band and 190 out of the sample band
set bands {u_voxel1 110.0 u_sample1 90.0}
set channel 20.0
set halo 10.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set die_y [ord::dbu_to_microns [[$block getDieArea] yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "expected one SRAM named $name/u_macro, found [llength $found]"
  }
  return [lindex $found 0]
}

# placement
set y [expr {$die_y + $south_band}]
foreach {name orientation} $stack {
  set inst [find_macro $block $name]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 911 [format "%s %s %s at %.2f %.2f" $name [[$inst getMaster] getName] $orientation $core_x $y]
  set gap [expr {$orientation eq "MX" ? [dict get $bands $name] : $channel}]
  set top [expr {$y + $height}]
  set y [expr {$top + $gap}]
}
if {$top > $core_top} {
  utl::error FLW 912 [format "macro stack reaches %.2f, above the core's top at %.2f" $top $core_top]
}

# plain channels
set macros {}
foreach {name orientation} $stack {
  lappend macros [find_macro $block $name]
}
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  if {[$lower getOrient] ne "R0" || [$upper getOrient] ne "MX"} continue
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set east [ord::dbu_to_microns [expr {max([$lower_box xMax], [$upper_box xMax])}]]
  set region [list $core_x [ord::dbu_to_microns [$lower_box yMax]] [expr {$east + $halo}] \
    [ord::dbu_to_microns [$upper_box yMin]]]
  create_blockage -region $region
  utl::info FLW 913 "channel blockage $region"
}

set block [ord::get_db_block]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_bottom [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set spine_top [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMax}]] end]
set middle [expr {$die_right / 2}]
set region_density 0.5
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc ::region_members {block patterns} {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# spine regions in data-flow order
# A region keeps out every other cell, so it holds only registers of units with little logic
# between them. Without a region the position unit spread over 1.7 mm and missed setup by 0.6 ns.
# Synthesis flattens that unit, so its gates are found as the fan-in cone of its registers.
set regions {
  framer west {u_framer.west_* u_framer.state* u_framer.word_index* u_framer.config_* u_framer.ascan*
    u_framer.frame_error* u_framer.*_event*}
  egress east {u_egress.merge_* u_egress.east_*}
  tap middle {u_tap.* u_tap_reset.* u_clock_mux.*}
  position west_of:tap {u_position.*}
}

proc ::fanin_cone {block registers} {
  set cone {}
  set seen {}
  set nets {}
  foreach inst $registers {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend nets [$data getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || $inst in $registers || [dict exists $cone $inst]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $cone]
}
set cone_regions {position}

set left_edge {}
foreach {name anchor patterns} $regions {
  set members [::region_members $block $patterns]
  if {![llength $members]} {
    utl::error FLW 930 "region $name holds no cells"
  }
  if {$name in $cone_regions} {
    lappend members {*}[::fanin_cone $block $members]
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set height [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]
  set width [expr {max(100.0, ceil($area / ($region_density * $height) / 10.0) * 10.0)}]
  switch $anchor {
    west { set left $::env(DIE_MARGIN) }
    east { set left [expr {$die_right - $::env(DIE_MARGIN) - $width}] }
    middle { set left [expr {$middle - $width / 2}] }
    default { set left [expr {[dict get $left_edge [string range $anchor 8 end]] - $width}] }
  }
  dict set left_edge $name $left

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  # on whole sites, so that no cell at the edge hangs out of the box
  set box_left [expr {[$block micronsToDbu $left] / $site * $site}]
  set box_right [expr {[$block micronsToDbu [expr {$left + $width}]] / $site * $site}]
  odb::dbBox_create $region $box_left $spine_bottom $box_right $spine_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2, x %.0f to %.0f um" $name [llength $members] $area $left [expr {$left + $width}]]
}

# Left to repair_design, a test control with more loads than the fanout limit became a chain of
# small buffers (70 in series on the top's scan_en). Each listed port and each clock gate's test
# enable is built here instead, after global placement and before repair_design, as a tree that
# is split by location from its driver down. A branch whose loads lie farther than the reach gets
# its buffer at the reach, so that no net in the tree is longer than about one reach.
set block [ord::get_db_block]
set ::tree_block $block
set ::tree_fanout 8
set ::tree_reach [$block micronsToDbu $::env(TEST_TREE_REACH_UM)]
set ::tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::tree_created {}
set ::tree_port_buffers {}
set ::tree_built {}

proc ::tree_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc ::tree_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# zones
# In the partition each exclusive region is a zone, and a net can turn only in the zone of its
# driver. Elsewhere the rows make one zone.
set ::tree_zones [dict create]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  set box [lindex [$region getBoundaries] 0]
  dict set ::tree_zones [[lindex [$region getGroups] 0] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![llength $rows_box]} {
    set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $rows_box x0 y0 x1 y1
  set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![dict size $::tree_zones]} {
  dict set ::tree_zones rows $rows_box
}

proc ::tree_zone_at {x y} {
  set nearest ""
  set nearest_distance 0
  dict for {name box} $::tree_zones {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc ::tree_zone_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [dict exists $::tree_zones [$group getName]]} {
    return [$group getName]
  }
  return [::tree_zone_at {*}[$inst getLocation]]
}

# a point inside a zone, with room for a cell
proc ::tree_snap {location zone master} {
  lassign [dict get $::tree_zones $zone] x0 y0 x1 y1
  lassign $location x y
  set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
  set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  return [list $x $y]
}

# sinks: {x y zone iterm}
proc ::tree_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# count groups split in halves along the longer side
proc ::tree_split {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(round(double([llength $sinks]) * $first_count / $count))}]
  return [concat [::tree_split [lrange $sorted 0 $first_size-1] $first_count] \
    [::tree_split [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

proc ::tree_buffer {tag location zone} {
  set master [[ord::get_db] findMaster [lindex $::tree_sizes 0]]
  set index [llength $::tree_created]
  set inst [odb::dbInst_create $::tree_block $master "${tag}_tree_$index"]
  lassign [::tree_snap $location $zone $master] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$::tree_block findGroup $zone]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $::tree_block "${tag}_tree_net_$index"]
  [$inst findITerm X] connect $net
  lappend ::tree_created $inst
  return [list $inst $net [list {*}[::tree_snap $location $zone $master] $zone]]
}

# extra: loads that will join the nearest group
proc ::tree_groups {sinks extra} {
  if {![llength $sinks]} {
    return {}
  }
  set count [expr {[llength $sinks] + $extra}]
  set zones [lsort -unique [lmap sink $sinks { lindex $sink 2 }]]
  if {$count <= $::tree_fanout} {
    # a group wider than the reach is halved, so that its buffer comes nearer every load
    set centre [::tree_centre $sinks]
    set spread [tcl::mathfunc::max {*}[lmap sink $sinks { ::tree_distance $centre $sink }]]
    return [::tree_split $sinks [expr {$spread > $::tree_reach ? 2 : 1}]]
  }
  # enough groups that each needs one level less, in each zone if they fit
  set capacity $::tree_fanout
  while {$capacity * $::tree_fanout < $count} {
    set capacity [expr {$capacity * $::tree_fanout}]
  }
  if {[llength $zones] > 1} {
    set groups {}
    foreach name $zones {
      set members [lsearch -all -inline -index 2 $sinks $name]
      lappend groups {*}[::tree_split $members [expr {([llength $members] + $capacity - 1) / $capacity}]]
    }
    if {[llength $groups] <= $::tree_fanout} {
      return $groups
    }
    if {[llength $zones] <= $::tree_fanout} {
      return [lmap name $zones { lsearch -all -inline -index 2 $sinks $name }]
    }
  }
  return [::tree_split $sinks [expr {min([llength $sinks], ($count + $capacity - 1) / $capacity)}]]
}

# Connects sinks to the net of a driver at place {x y zone}. Gates (the one that makes the clock
# gates' enable) are driven from the first buffer in reach, because a tree of their own follows
# them. A partition's pin is a load like a register, on a short net, to keep within its budget.
proc ::tree_drive {tag net place sinks {level 1}} {
  lassign $place x y zone
  set far 0
  foreach sink $sinks {
    set far [expr {max($far, [::tree_distance $place $sink])}]
  }
  if {$level > 12} {
    utl::warn FLW 905 "$tag: [llength $sinks] loads left on one net after 12 levels"
  }
  if {[llength $sinks] <= $::tree_fanout && $far <= $::tree_reach || $level > 12} {
    foreach sink $sinks {
      [lindex $sink 3] connect $net
    }
    return
  }

  set near {}
  set later {}
  foreach sink [lsearch -all -inline -index 4 $sinks 1] {
    if {[::tree_distance $place $sink] <= $::tree_reach} {
      lappend near $sink
    } else {
      lappend later $sink
    }
  }
  set groups [::tree_groups [lsearch -all -inline -index 4 $sinks 0] [expr {[llength $near] + [llength $later]}]]
  set direct {}
  foreach sink $near {
    if {[llength $groups] + [llength $direct] < $::tree_fanout} {
      lappend direct $sink
    } else {
      lappend later $sink
    }
  }
  if {![llength $groups]} {
    set groups [::tree_groups $later 0]
    set later {}
  }
  foreach sink $later {
    set nearest 0
    set nearest_distance -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set distance [::tree_distance [::tree_centre [lindex $groups $index]] $sink]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $::tree_reach && [llength $groups] + [llength $direct] < $::tree_fanout} {
      lappend groups [list $sink]
    } else {
      lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
    }
  }
  foreach sink $direct {
    [lindex $sink 3] connect $net
  }

  foreach group $groups {
    if {![llength $group]} continue
    set group_zones [lsort -unique [lmap sink $group { lindex $sink 2 }]]
    set group_zone [expr {[llength $group_zones] == 1 ? [lindex $group_zones 0] : $zone}]
    set target [::tree_centre $group]
    set distance [::tree_distance $place $target]
    # A far group is approached through the driver's own zone, unless that zone leads no nearer.
    # A group that one buffer drives takes up to half a reach more, since its net carries little.
    set limit [expr {[llength $group] <= $::tree_fanout ? $::tree_reach * 3 / 2 : $::tree_reach}]
    if {$distance > $limit} {
      set share [expr {double($::tree_reach) / $distance}]
      set step [list [expr {int($x + ([lindex $target 0] - $x) * $share)}] \
        [expr {int($y + ([lindex $target 1] - $y) * $share)}]]
      set step [::tree_snap $step $zone [[ord::get_db] findMaster [lindex $::tree_sizes end]]]
      if {[::tree_distance $step $target] < $distance - $::tree_reach / 4} {
        set target $step
        set group_zone $zone
      }
    }
    lassign [::tree_buffer $tag $target $group_zone] inst child_net child_place
    [$inst findITerm A] connect $net
    ::tree_drive $tag $child_net $child_place $group [expr {$level + 1}]
  }
}

# loads and buffers past a net
proc ::tree_ends {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[::tree_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# loads past the buffers of a net, which are removed
proc ::tree_loads {net} {
  lassign [::tree_ends $net] loads buffers
  set sinks {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set master [$inst getMaster]
    set early [expr {![$master isBlock] && ![$master isSequential]}]
    lappend sinks [list $x $y [::tree_zone_of $inst] $iterm $early]
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [list $sinks [llength $buffers]]
}

proc ::tree_build {tag net driver_iterm} {
  set created [llength $::tree_created]
  lassign [::tree_loads $net] sinks removed
  if {$driver_iterm ne ""} {
    lassign [$driver_iterm getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set zone [::tree_zone_at $x $y]
  lappend ::tree_built [$net getName]
  # A gate, or a port that placement left unbuffered, drives the tree through one buffer beside it.
  if {$driver_iterm eq "" || ![::tree_is_buffer [$driver_iterm getInst]]} {
    lassign [::tree_buffer $tag [list $x $y] $zone] inst root_net place
    [$inst findITerm A] connect $net
    set net $root_net
    lassign $place x y
  }
  ::tree_drive $tag $net [list $x $y $zone] $sinks
  utl::info FLW 902 [format "%s: %d loads, %d buffers removed, %d placed" $tag [llength $sinks] $removed \
    [expr {[llength $::tree_created] - $created}]]
}

# clock gate test enables, from the gate that drives them
set enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set net [[$inst findITerm SCE] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [::tree_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    dict set enables [$net getName] $driver
  }
}

# The gate that makes the enable moves to the middle of the clock gates, since its tree is longer
# than the reach of the port trees that feed it.
dict for {name driver} $enables {
  set gate [$driver getInst]
  if {[::tree_is_buffer $gate]} continue
  set points [lmap iterm [lindex [::tree_ends [$driver getNet]] 0] { lrange [$iterm getAvgXY] 1 2 }]
  set zone [::tree_zone_of $gate]
  $gate setLocation {*}[::tree_snap [::tree_centre $points] $zone [$gate getMaster]]
}

# port trees, past the port buffer
foreach name $::env(TEST_TREE_PORTS) {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [::tree_is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm X] getNet]
    set driver [$buffer findITerm X]
    lappend ::tree_port_buffers $buffer
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set count 0
  set buffered 0
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr count
    if {[::tree_is_buffer [$iterm getInst]]} {
      set buffered 1
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$count > $::tree_fanout || $buffered || $far > $::tree_reach} {
    ::tree_build $name $net $driver
  }
}

# enable trees
set index 0
dict for {name driver} $enables {
  set net [$driver getNet]
  if {$name in $::tree_built} continue
  ::tree_build test_enable_$index $net $driver
  incr index
}

# sizes for the load, from the leaves up
# A swap drops the parasitics of the nets on the cell, so each step sizes a whole level of the
# trees and then estimates again.
proc ::tree_height {inst} {
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [::tree_is_buffer $load]} {
      set height [expr {max($height, [::tree_height $load] + 1)}]
    }
  }
  return $height
}
set levels [dict create]
foreach inst [concat $::tree_port_buffers $::tree_created] {
  dict lappend levels [::tree_height $inst] $inst
}
set sized [dict create]
foreach height [lsort -integer [dict keys $levels]] {
  set open [dict get $levels $height]
  while {[llength $open]} {
    estimate_parasitics -placement
    set next {}
    foreach inst $open {
      set name [$inst getName]
      set size [[$inst getMaster] getName]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      set index [lsearch -exact $::tree_sizes $size]
      if {$worst > $::env(TEST_TREE_SLEW) && $index >= 0 && $index < [llength $::tree_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_sizes $index+1]]
        lappend next $inst
      } else {
        dict incr sized $size
      }
    }
    set open $next
  }
}
estimate_parasitics -placement
utl::info FLW 903 "tree buffers by size: $sized"

# A repair buffer in a band that its net does not serve moves east into the column, so that the
# net turns there. The regions are then removed, because the legalizer cannot always place their
# cells (DPL-0017).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_row [expr {[$core yMin] + $row_height}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {[$group getName] eq "column"} {
    set column $group
    set column_box [lindex [$region getBoundaries] 0]
  }
  foreach box [$region getBoundaries] {
    lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc port_pin_x {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        return [[$bpin getBBox] xMin]
      }
    }
  }
  return ""
}

# region of each macro
set macro_group [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && $group ne $column} {
        dict set macro_group $inst $group
      }
    }
  }
}

proc serves {inst group macro_group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$other_inst getGroup] eq $group} {
        return 1
      }
      if {[dict exists $macro_group $other_inst] && [dict get $macro_group $other_inst] eq $group} {
        return 1
      }
    }
  }
  return 0
}

set ports 0
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set inst_box [$inst getBBox]
  set pin_x [port_pin_x $inst]
  if {$pin_x ne "" && ![[$inst getMaster] isSequential]} {
    set x [expr {min(max($pin_x - [$inst_box getDX] / 2, [$core xMin]), [$core xMax] - [$inst_box getDX])}]
    $inst setLocation $x [expr {$pin_x >= [$column_box xMin] ? $south_row : [$core yMin]}]
    incr ports
    continue
  }
  set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  if {$y < $south_row} continue
  set nearest ""
  set nearest_distance 0
  foreach entry $boxes {
    lassign $entry group x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > 0 || $nearest eq $column} continue
  if {![serves $inst $nearest $macro_group]} {
    $inst setLocation [$column_box xMin] [$inst_box yMin]
    incr moved
  }
}
utl::info FLW 941 "$ports port buffers at their pins, $moved repair buffers moved to the column"

# Buffers far outside the box of their pins move onto it, as at the top (buffer_pull.tcl). A pin's
# zone is the band or column that holds it, or the nearest one for a pin on an SRAM's edge.
set ::band_boxes [lmap entry $boxes {
  lassign $entry group x0 y0 x1 y1
  list [expr {$group eq $column ? "column" : [$group getName]}] $x0 $y0 $x1 $y1
}]
proc ::band_zone {x y} {
  set nearest ""
  set nearest_distance 0
  foreach entry $::band_boxes {
    lassign $entry name x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}
source [file join [file dirname [info script]] buffer_pull.tcl]
::pull_all_buffers $block ::band_zone [$column_box xMin]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

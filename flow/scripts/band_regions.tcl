# Metal1 to Metal4 stop at the SRAMs and Metal5 runs east to west, so a net between bands can
# turn only in the logic column. Each band is a region for the cells that serve its SRAMs, and
# every other cell is held in the column. The collars' command registers stay in the column,
# because the BIST engine that drives them serves three bands.
set halo 10.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu $halo]

# Global placement counts every blockage into each region's fixed area and diverges when that
# exceeds a band, so the channel blockages are lifted until place_restore.tcl.
set ::channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

set ::south_row [expr {[$core yMin] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
set macros {}
set ::column_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set ::column_edge [expr {max($::column_edge, [[$inst getBBox] xMax] + $halo_dbu)}]
  }
}

# band on the pin side of a macro
proc band_box {inst macros core halo_dbu} {
  set box [$inst getBBox]
  set neighbor ""
  if {[$inst getOrient] eq "R0"} {
    set south $::south_row
    set north [$box yMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= $north && [$other_box yMax] > $south} {
        set south [$other_box yMax]
        set neighbor $other
      }
    }
  } else {
    set south [$box yMax]
    set north [$core yMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMin] >= $south && [$other_box yMin] < $north} {
        set north [$other_box yMin]
        set neighbor $other
      }
    }
  }
  return [list [$core xMin] $south $::column_edge $north]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc fed_by_engine {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match u_mbist.* [driver $net]]} {
      return 1
    }
  }
  return 0
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# port pin of a port register
proc port_pin {inst} {
  if {![[$inst getMaster] isSequential]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] ni {D Q}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [$box xMin] [$box yMin]]
      }
    }
  }
  return ""
}

# register that drives only this band's macros
proc drives_only {inst band_macros} {
  if {![[$inst getMaster] isSequential] || [port_pin $inst] ne ""} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[[$load getInst] getName] ni $band_macros} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A gate belongs to a band when its fan-in starts there or at the collars' command registers and
# its fan-out ends there.
proc zone {inst} {
  if {[info exists ::band_zone($inst)]} {
    return $::band_zone($inst)
  }
  return column
}

proc start_zones {inst} {
  if {[info exists ::start_zones($inst)]} {
    return $::start_zones($inst)
  }
  set zones {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      lappend zones column
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set source_inst [$source getInst]
      set master [$source_inst getMaster]
      if {[is_tie $source_inst]} continue
      if {[$master isSequential] || [$master isBlock]} {
        lappend zones [zone $source_inst]
      } else {
        lappend zones {*}[start_zones $source_inst]
      }
    }
  }
  set ::start_zones($inst) [lsort -unique $zones]
  return $::start_zones($inst)
}

proc end_zones {inst} {
  if {[info exists ::end_zones($inst)]} {
    return $::end_zones($inst)
  }
  set zones {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend zones column
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend zones [zone $load_inst]
      } else {
        lappend zones {*}[end_zones $load_inst]
      }
    }
  }
  set ::end_zones($inst) [lsort -unique $zones]
  return $::end_zones($inst)
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# region edges on whole sites
proc new_group {block name boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set origin [[$block getCoreArea] xMin]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$origin + (($x0 - $origin + $width - 1) / $width) * $width}]
    set x1 [expr {$origin + (($x1 - $origin) / $width) * $width}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_tie $inst]} {
    lappend cells $inst
  }
}

# one band per facing macro pair
set bands {}
foreach inst $macros {
  dict lappend bands [band_box $inst $macros $core $halo_dbu] [$inst getName]
}

set groups {}
set index 0
foreach {box band_macros} $bands {
  set boxes [list $box]
  set group [new_group $block "band_$index" $boxes]
  lappend groups $group $boxes $band_macros
  incr index

  set wrappers {}
  set collars {}
  foreach name $band_macros {
    regsub {\.u_macro$} $name "" wrapper
    lappend wrappers "$wrapper.*"
    lappend collars "${wrapper}_collar.*"
    set ::band_zone([$block findInst $name]) [$group getName]
  }
  foreach inst $cells {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    set in_collar [expr {[lsearch -exact [lmap prefix $collars { string match $prefix $name }] 1] >= 0}]
    if {[fed_by_engine $inst]} {
      if {$in_collar} {
        set ::band_zone($inst) "[$group getName] command"
      }
      continue
    }
    set member [expr {$in_collar || [drives_only $inst $band_macros]}]
    foreach prefix $wrappers {
      if {[string match $prefix $name]} {
        set member 1
      }
    }
    if {$member} {
      $group addInst $inst
      set ::band_zone($inst) [$group getName]
    }
  }
}

foreach {group boxes band_macros} $groups {
  set name [$group getName]
  foreach inst $cells {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]} continue
    if {[end_zones $inst] ne [list $name]} continue
    set starts [start_zones $inst]
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $starts $name] "$name command"]
    if {[llength $starts] && ![llength $others]} {
      $group addInst $inst
    }
  }
}

# the column holds the rest
set column_box [list $::column_edge $::south_row [$core xMax] [$core yMax]]
set column [new_group $block column [list $column_box]]
lappend groups $column [list $column_box] {}
foreach inst $cells {
  if {[$inst getGroup] eq "NULL"} {
    $column addInst $inst
  }
}

# a tie cell sits with the cells it feeds
foreach inst [$block getInsts] {
  if {![is_tie $inst]} continue
  set load_groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        foreach {group boxes band_macros} $groups {
          if {[$load_inst getName] in $band_macros} {
            lappend load_groups $group
          }
        }
      } else {
        lappend load_groups [$load_inst getGroup]
      }
    }
  }
  set load_groups [lsort -unique $load_groups]
  if {[llength $load_groups] == 1 && $load_groups ne "NULL"} {
    $load_groups addInst $inst
  } else {
    $column addInst $inst
  }
}

foreach {group boxes band_macros} $groups {
  set area 0.0
  foreach inst [$group getInsts] {
    set area [expr {$area + [area $inst]}]
  }
  set microns [lmap box $boxes { lmap value $box { format %.2f [ord::dbu_to_microns $value] } }]
  utl::info FLW 940 "[$group getName] $microns: [llength [$group getInsts]] cells, [format %.0f $area] um2"
}

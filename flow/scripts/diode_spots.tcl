# Each pin's diode spot is reserved at the floorplan by a placement blockage. Diodes placed only
# at routing ended up to 71 um away, because the repairs had filled the rows at the pins.
# Two kinds of spot are kept apart, each in a block property of its own and with instances named
# after it: boundary (the partition's input ports) and sram (the SRAMs' inputs).

set ::diode_reach_um 50.0

proc ::diode_master {} {
  return [[ord::get_db] findMaster sg13g2_antennanp]
}

# gap between two boxes
proc ::box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0 - $bx1, $bx0 - $ax1))}]
  set dy [expr {max(0, max($ay0 - $by1, $by0 - $ay1))}]
  return [expr {hypot($dx, $dy)}]
}

proc ::row_taken {block row} {
  set box [$row getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [$inst_box xMin]
    set y0 [$inst_box yMin]
    set x1 [$inst_box xMax]
    set y1 [$inst_box yMax]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    if {$y0 < $top && $y1 > $bottom} {
      lappend taken [list $x0 $x1]
    }
  }
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMin] < $top && [$blockage_box yMax] > $bottom} {
      lappend taken [list [$blockage_box xMin] [$blockage_box xMax]]
    }
  }
  return $taken
}

proc ::spot_free {taken x0 x1} {
  foreach span $taken {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# pins as name x0 y0 x1 y1 in database units
proc ::reserve_diode_spots {block pins {kind boundary}} {
  set master [::diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [$block micronsToDbu $::diode_reach_um]
  set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 4}]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $low - $reach || [$box yMin] > $high + $reach} continue
    lappend rows [list $row [::row_taken $block $row]]
  }

  set spots {}
  foreach pin [lsort -index 0 $pins] {
    lassign $pin name px0 py0 px1 py1
    set best {}
    set best_gap {}
    set best_row {}
    foreach entry $rows {
      lassign $entry row taken
      set box [$row getBBox]
      if {[$box dy] != $height} continue
      set pin_box [list $px0 $py0 $px1 $py1]
      set row_gap [expr {max(0, max([$box yMin] - $py1, $py0 - [$box yMax]))}]
      if {$row_gap > $reach || ($best_gap ne "" && $row_gap >= $best_gap)} continue
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set centre [expr {($px0 + $px1) / 2 - $width / 2}]
      set first [expr {$origin + round(double($centre - $origin) / $site) * $site}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
          if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
          if {![::spot_free $taken $x [expr {$x + $width}]]} continue
          set gap [::box_gap $pin_box [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]]
          if {$best_gap eq "" || $gap < $best_gap} {
            set best [list $x [$box yMin] [$row getOrient]]
            set best_gap $gap
            set best_row $row
          }
        }
        if {$best_gap ne "" && $step * $site > $best_gap} break
      }
    }
    if {$best eq "" || $best_gap > $reach} {
      utl::error FLW 980 "no free spot within $::diode_reach_um um of pin $name"
    }
    lassign $best x y orient
    odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $height}]
    foreach entry_index [lsearch -all -index 0 $rows $best_row] {
      set entry [lindex $rows $entry_index]
      lset rows $entry_index 1 [concat [lindex $entry 1] [list [list $x [expr {$x + $width}]]]]
    }
    lappend spots [list $name $x $y $orient]
  }
  odb::dbStringProperty_create $block ${kind}_diode_spots $spots
  utl::info FLW 981 "[llength $spots] $kind diode spots reserved"
}

# nets as a dict from pin name to net
proc ::place_diode_spots {block nets {kind boundary}} {
  set property [odb::dbStringProperty_find $block ${kind}_diode_spots]
  if {$property eq "NULL"} {
    utl::error FLW 982 "no $kind diode spots reserved at the floorplan"
  }
  set master [::diode_master]
  set spots [$property getValue]
  set count 0
  foreach spot $spots {
    lassign $spot name x y orient
    if {![dict exists $nets $name]} {
      utl::error FLW 983 "no net for the diode spot of pin $name"
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x && [$box yMin] == $y} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
    set inst [odb::dbInst_create $block $master "${kind}_diode_$count"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect [dict get $nets $name]
    incr count
  }
  if {$count != [dict size $nets]} {
    utl::error FLW 984 "[dict size $nets] pins need a $kind diode, $count spots reserved"
  }
  return $count
}

# A repair that buffers the net into a pin leaves the diode ahead of the buffer. This moves each
# diode back to its pin's net and returns the nets to route again.
proc ::reconnect_diode_spots {block {apply 1}} {
  set nets {}
  foreach kind {boundary sram} {
    set property [odb::dbStringProperty_find $block ${kind}_diode_spots]
    if {$property eq "NULL"} continue
    set count 0
    foreach spot [$property getValue] {
      set name [lindex $spot 0]
      set diode [$block findInst "${kind}_diode_$count"]
      incr count
      if {[regexp {^([^/]+)/(.+)$} $name -> inst_name pin_name]} {
        set pin [[$block findInst $inst_name] findITerm $pin_name]
      } else {
        set pin [$block findBTerm $name]
      }
      if {$diode eq "NULL" || $pin eq "NULL"} {
        utl::error FLW 987 "no diode or no pin for the $kind diode spot of $name"
      }
      set anode [$diode findITerm A]
      set old [$anode getNet]
      set new [$pin getNet]
      if {$new eq "NULL" || $old eq $new} continue
      lappend nets $new
      if {!$apply} continue
      if {$old ne "NULL"} {
        $anode disconnect
        lappend nets $old
      }
      $anode connect $new
      utl::info FLW 988 "diode of pin $name moved to net [$new getName]"
    }
  }
  return [lsort -unique $nets]
}

# An SRAM's inputs that need a diode spot, as name x0 y0 x1 y1: every input whose net has a
# driver other than a tie cell. Clock pins are left out, since their nets come from the tree's
# last buffer beside the macro, and so are tied inputs, whose tie cell stands beside the pin.
proc ::sram_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {[string match *CLK $pin_name]} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} continue
      set box [$iterm getBBox]
      lappend pins [list "[$inst getName]/$pin_name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# The signal pins of the partitions (the level's block instances) in one direction, input or
# output, as their iterms on nets other than the supplies.
proc ::partition_signal_pins {block direction} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Gates fed by a partition, as the inputs of the level's own cells on nets that a partition drives.
# The partition's abstract has no antenna figures, so each needs a diode beside it.
proc ::partition_fed_gates {block} {
  set gates {}
  foreach iterm [::partition_signal_pins $block output] {
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lappend gates $load
    }
  }
  return $gates
}

# a diode on net beside a gate's cell (box), at the cell's lower right corner; legalised later
proc ::gate_diode {block net box name} {
  set master [::diode_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[$box xMax] - [$master getWidth] / 2}] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Legalises the placement with the given instances held where they stand, so that only the others
# (new or resized cells) move; their placement status is restored after.
proc ::legalise_holding {held} {
  set saved {}
  foreach inst $held {
    if {[$inst isPlaced]} {
      lappend saved [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach entry $saved {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# After an ECO on a routed top: each gate fed by a partition that has no diode on its net within
# reach (the ECO's new buffers) gets one, placed as before routing and legalised with every other
# cell held. Decap and filler must be out of the rows. Returns the number of diodes added.
proc ::eco_partition_diodes {block} {
  set master [::diode_master]
  # a micron short of the reach, so that a diode found here is within it at sign-off too
  set reach [$block micronsToDbu [expr {$::diode_reach_um - 1.0}]]
  set needs {}
  foreach gate [::partition_fed_gates $block] {
    set inst [$gate getInst]
    if {[$inst getMaster] eq $master} continue
    set pin [$gate getBBox]
    set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    set near 0
    foreach other [[$gate getNet] getITerms] {
      if {[[$other getInst] getMaster] ne $master} continue
      set box [[$other getInst] getBBox]
      if {[::box_gap $pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend needs $gate
    }
  }
  if {![llength $needs]} {
    utl::info FLW 990 "every gate fed by a partition has a diode within reach"
    return 0
  }
  set held [$block getInsts]
  set count 0
  while {[$block findInst "eco_diode_$count"] ne "NULL"} {
    incr count
  }
  set diodes {}
  foreach gate $needs {
    lappend diodes [::gate_diode $block [$gate getNet] [[$gate getInst] getBBox] "eco_diode_$count"]
    incr count
  }
  ::legalise_holding $held
  set farthest 0
  foreach gate $needs diode $diodes {
    set pin [$gate getBBox]
    set box [$diode getBBox]
    set gap [::box_gap [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set farthest [expr {max($farthest, $gap)}]
    utl::info FLW 991 "diode [$diode getName] for gate [[$gate getInst] getName]/[[$gate getMTerm] getName]"
  }
  utl::info FLW 992 [format "%d diodes added beside gates fed by a partition, the farthest %.2f um from its pin" \
    [llength $diodes] [$block dbuToMicrons $farthest]]
  if {$farthest > [$block micronsToDbu $::diode_reach_um]} {
    utl::error FLW 993 "a diode landed beyond the reach of $::diode_reach_um um"
  }
  return [llength $diodes]
}

# spare cells for metal-only changes
# The flop is not dont_touch like the gates, because a dont_touch flop stops the clock tree builder.
set spare_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2
  sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_dfrbp_1}
set spare_tie sg13g2_tielo
# 30 um short of the target, so that legalization keeps the reach
set spare_plan_reach [expr {$::env(SPARE_REACH_UM) - 30.0}]
set spare_sample 50.0
set spare_row_step 5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sampled row points
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set points {}
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % $spare_row_step} continue
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + $spare_sample}]} {
    set blocked 0
    foreach b $blockages {
      lassign $b x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend points [list $x $y]
    }
  }
}

# greedy cover
set uncovered $points
set sites {}
while {[llength $uncovered]} {
  set best {}
  set best_count -1
  foreach candidate $uncovered {
    lassign $candidate cx cy
    set count 0
    foreach p $uncovered {
      lassign $p px py
      if {hypot($px - $cx, $py - $cy) <= $spare_plan_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend sites $best
  lassign $best cx cy
  set rest {}
  foreach p $uncovered {
    lassign $p px py
    if {hypot($px - $cx, $py - $cy) > $spare_plan_reach} {
      lappend rest $p
    }
  }
  set uncovered $rest
}

# more groups until the share is met
set instances [llength [$block getInsts]]
set group_size [expr {[llength $spare_masters] + 1}]
set needed [expr {int(ceil($::env(SPARE_SHARE) * $instances / $group_size))}]
set index 0
while {[llength $sites] < $needed} {
  lassign [lindex $sites $index] ax ay
  lassign [lindex $sites [expr {($index + 1) % [llength $sites]}]] bx by
  lappend sites [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
  incr index
}

# nearest row
proc spare_row_y {block y} {
  set best ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

set group 0
set spare_insts {}
foreach site $sites {
  lassign $site sx sy
  set x [expr {int($sx * $dbu)}]
  set y [spare_row_y $block [expr {int($sy * $dbu)}]]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${group}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L_LO] connect $low
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_[string map {sg13g2_ {}} $master_name]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spare_insts $inst
  }
  lappend spare_insts $tie
  incr group
}
# supplies first, since global_connect skips dont_touch instances
global_connect
foreach inst $spare_insts {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
utl::info FLW 940 "spares: $group groups of $group_size cells, [llength $points] row points within $::env(SPARE_REACH_UM) um planned"

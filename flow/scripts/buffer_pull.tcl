# Buffers that stand outside the box of the pins that they join are moved onto the nearest point
# of that box before legalization. Outside the box a buffer lengthens its path to every pin that it
# joins; on the nearest point of the box no pin is farther than before, so no slew or load that
# the repair met grows.
# Timing-driven global placement left 116 of them more than 20 um out at the top, the farthest
# 425 um from its driver and 540 um from its load, which cost the worst path 0.56 ns.
# Clock buffers are left to the tree. Three passes let a buffer follow one that moved before it.
#
# With through set, a pin of another such buffer stands for the pins beyond it: the first gate or
# port upstream for the buffer that drives the net, the gates and ports downstream for a buffer
# that it drives. Two misplaced buffers in series then no longer keep each other inside their
# boxes: at the top, timing-driven global placement left place5129 680 um west of both its driver
# and its load, repair_design put the repeater wire6856 half way to it, and the pull after
# repair_design could only bring place5129 to the repeater (rel-14: 1.04 ns through an xor2_1 on
# the worst path).
#
# A level may give a zone procedure, which names the zone of a point. The partition's zones are its
# bands and its column: a net that joins two bands can only turn in the column, since no vertical
# track crosses an SRAM, so the box of such a buffer reaches east to the column's edge.

proc ::pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a placed data buffer, which the pull may move
proc ::pull_candidate {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  foreach net [list [$input getNet] [$output getNet]] {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# pin centres that a pin of the buffer inst stands for, looking past buffers up to depth deep
proc ::pull_reach {inst iterm depth} {
  set points {}
  if {[$iterm isOutputSignal]} {
    set net [[$inst findITerm A] getNet]
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set source [$other getInst]
      if {$depth > 0 && [::pull_candidate $source]} {
        lappend points {*}[::pull_reach $source $other [expr {$depth - 1}]]
      } else {
        lappend points [::pin_centre [$other getBBox]]
      }
    }
  } else {
    set net [[$inst findITerm X] getNet]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set load [$other getInst]
      if {$depth > 0 && [::pull_candidate $load] && ![$other isOutputSignal]} {
        lappend points {*}[::pull_reach $load $other [expr {$depth - 1}]]
      } else {
        lappend points [::pin_centre [$other getBBox]]
      }
    }
  }
  set bterms [$net getBTerms]
  foreach bterm $bterms {
    lappend points [::pin_centre [$bterm getBBox]]
  }
  return $points
}

# zone: a procedure of x and y that returns a zone name, with "column" for the column, or ""
# column_x: the column's west edge
# through: look past other buffers (see above)
proc ::pull_buffers {block limit_um {zone ""} {column_x 0} {through 0}} {
  set limit [$block micronsToDbu $limit_um]
  set core [$block getCoreArea]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {![::pull_candidate $inst]} continue
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
    set xs {}
    set ys {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {$through && [::pull_candidate $other]} {
          foreach point [::pull_reach $other $iterm 8] {
            lassign $point x y
            lappend xs $x
            lappend ys $y
          }
          continue
        }
        lassign [::pin_centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [::pin_centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    lassign [::pin_centre [$inst getBBox]] cx cy
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$zone ne ""} {
      set bands [lsort -unique [lmap x $xs y $ys {
        set name [$zone $x $y]
        expr {$name in {"" column} ? [continue] : $name}
      }]]
      if {[llength $bands] > 1} {
        set x1 [expr {max($x1, $column_x)}]
      }
    }
    set gap [expr {max(0, $x0 - $cx, $cx - $x1) + max(0, $y0 - $cy, $cy - $y1)}]
    if {$gap <= $limit} continue
    set master [$inst getMaster]
    set x [expr {min(max($cx, $x0), $x1) - [$master getWidth] / 2}]
    set y [expr {min(max($cy, $y0), $y1) - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
    set farthest [expr {max($farthest, $gap)}]
  }
  return [list $moved [$block dbuToMicrons $farthest]]
}

proc ::pull_all_buffers {block {zone ""} {column_x 0} {through 0}} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [::pull_buffers $block 10.0 $zone $column_x $through] moved farthest
    utl::info FLW 945 [format "pass %d: %d buffers moved onto their pins' box, the farthest %.1f um outside its pins' box" \
      $pass $moved $farthest]
    if {!$moved} break
  }
}

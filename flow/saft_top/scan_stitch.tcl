set db [ord::get_db]
set block [ord::get_db_block]
set column_width 25.0

proc ::scan_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# chain start net, past any port buffer
proc ::scan_port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend registers [list $inst {*}[::scan_center $inst]]
  }
}
set registers [lsort -real -index 1 $registers]
set count [llength $registers]
if {$count < 8} {
  utl::error FLW 920 "only $count scan registers to stitch"
}

set focus {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saft_focus"} {
    lappend focus [$inst getName]
  }
}
set focus [lsort -dictionary $focus]

# eight equal segments west to east
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
for {set chain 0} {$chain < 8} {incr chain} {
  set partition [$block findInst [lindex $focus [expr {$chain / 2}]]]
  set focus_pin "scan_in\[[expr {$chain % 2}]\]"
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set segment [lrange $registers $first $last]

  # The segment starts nearer its scan_in port and runs in serpentine columns, or out along the
  # south half and back along the north half when the partition input is at the same end.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_x [ord::dbu_to_microns [[[lindex [$scan_in getBPins] 0] getBBox] xMin]]
  lassign [[$partition findITerm $focus_pin] getAvgXY] found focus_x focus_y
  set focus_x [ord::dbu_to_microns $focus_x]
  set west [lindex $segment 0 1]
  set east [lindex $segment end 1]
  set eastward [expr {abs($port_x - $west) <= abs($port_x - $east)}]
  set returns [expr {$eastward == (abs($focus_x - $west) <= abs($focus_x - $east))}]
  set middle_y [expr {$::env(DIE_MARGIN) + $::env(SPINE_HEIGHT) / 2.0}]
  set columns {}
  foreach entry $segment {
    lassign $entry inst x y
    set column [expr {int(($eastward ? $x - $west : $east - $x) / $column_width)}]
    if {$returns} {
      set half [expr {$y < $middle_y ? 0 : 1}]
      dict lappend columns $half,$column $entry
    } else {
      dict lappend columns 0,$column $entry
    }
  }
  set order {}
  foreach half {0 1} {
    set keys [lsort -integer [lmap key [dict keys $columns $half,*] {lindex [split $key ,] 1}]]
    if {$half == 1} {
      set keys [lreverse $keys]
    }
    foreach column $keys {
      set upward [expr {$column % 2 == $half}]
      foreach entry [lsort -real [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 [dict get $columns $half,$column]] {
        lappend order [lindex $entry 0]
      }
    }
  }

  # a synchronizer's first stage must not end the segment
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [::scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    ::scan_connect $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # lockup latch, open while the clock is low
  set tail [lindex $order end]
  set x $focus_x
  set y [expr {$::env(DIE_MARGIN) + $::env(SPINE_HEIGHT) - 10.0}]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
  foreach inst [list $latch $tie] {
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "scan_chain_${chain}_high"]
  set lockup_net [odb::dbNet_create $block "scan_chain_${chain}_lockup"]
  ::scan_connect $tie L_HI $tie_net
  ::scan_connect $latch RESET_B $tie_net
  ::scan_connect $latch D $previous
  ::scan_connect $latch GATE_N [[$tail findITerm CLK] getNet]
  ::scan_connect $latch Q $lockup_net

  # drop the scan input tie
  set old [[$partition findITerm $focus_pin] getNet]
  ::scan_connect $partition $focus_pin $lockup_net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbNet_destroy $old
      odb::dbInst_destroy $driver
    }
  }

  # scan_out past any port buffer
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set focus_out [[$partition findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set scan_out [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$scan_out ne $focus_out} {
    utl::error FLW 921 "scan_out\[$chain\] is not driven by [$partition getName]/scan_out\[[expr {$chain % 2}]\]"
  }
  puts "scan: chain $chain, [llength $order] top registers, lockup at ([format %.0f $x], [format %.0f $y]), then [$partition getName]/$focus_pin"
}
global_connect

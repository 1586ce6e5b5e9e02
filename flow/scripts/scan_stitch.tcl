# two chains stitched by location
# execute_dft_plan is not used, because it can end a chain on a synchronizer's first stage.
set chains 2
set strip_height 15.12
set port_buffer sg13g2_buf_2
set tie_cell sg13g2_tielo

set block [ord::get_db_block]
set strip [ord::microns_to_dbu $strip_height]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# a flop has a reset when its RESET_B is driven by logic, not by a tie cell
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# port buffer
proc add_port_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops, in serpentine order
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst]
}
set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "only $count scan flops"
}

# scan enable past its port buffer
set enable [port_net $block scan_en]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
  set enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
foreach inst $flops {
  [$inst findITerm SCE] connect $enable
}

set tie_low [[ord::get_db] findMaster $tie_cell]
set master [[ord::get_db] findMaster $port_buffer]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  # A chain ends on a flop with a reset, so that scan_out is known after reset in functional mode,
  # and never on a synchronizer's first stage. The nearest such flop moves to the end.
  set last_index [llength $members]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[has_reset $inst] && ![string match *stage1* [$inst getName]]} {
      set last_index $index
      break
    }
  }
  if {$last_index == [llength $members]} {
    utl::error FLW 934 "scan chain $chain has no flop with a reset to end on"
  }
  set members [concat [lreplace $members $last_index $last_index] [list [lindex $members $last_index]]]

  # scan_in to the first flop
  set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set in_net [odb::dbNet_create $block "scan_in_$chain\_buffered"]
  add_port_buffer $block $master "scan_in_$chain\_buffer" [port_net $block "scan_in\[$chain\]"] $in_net \
    [$in_box xMin] [$in_box yMin]
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # last flop to scan_out, replacing the RTL tie
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$driver getMaster] ne $tie_low} {
      utl::error FLW 932 "scan_out\[$chain\] has [$driver getName] on it, where only a tie cell was expected"
    }
    odb::dbInst_destroy $driver
  }
  set out_box [$out_bterm getBBox]
  add_port_buffer $block $master "scan_out_$chain\_buffer" $previous $out_net [$out_box xMin] [$out_box yMin]
  utl::info FLW 933 "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

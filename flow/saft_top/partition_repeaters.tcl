# A partition's outputs are built for the 15 fF load of its own SDC, so an output whose net reaches
# further than PARTITION_OUTPUT_REACH_UM from its pin gets a buffer at the pin. repair_design then
# drives the rest of the net from that buffer, where the partition's small output driver could not.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
set reach [$block micronsToDbu $::env(PARTITION_OUTPUT_REACH_UM)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeaters 0
set farthest 0

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set south [[$partition getBBox] yMin]
  foreach output [$partition getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    lassign [$output getAvgXY] found pin_x pin_y

    # loads beyond the reach
    set span 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set span [expr {max($span, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set span [expr {max($span, abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y))}]
    }
    if {$span <= $reach} continue

    # buffer below the pin, driving every load
    set name [$partition getName]_[[$output getMTerm] getName]
    set name [string map {[ _ ] _} $name]
    set repeater [odb::dbInst_create $block $repeater_master repeater_$name]
    set far_net [odb::dbNet_create $block repeater_net_$name]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $far_net
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    $repeater setLocation [expr {$pin_x - [$repeater_master getWidth] / 2}] [expr {$south - 2 * $row_height}]
    $repeater setPlacementStatus PLACED
    set farthest [expr {max($farthest, $span)}]
    incr repeaters
  }
}
utl::info FLW 947 [format "%d partition outputs reach beyond %.0f um and got a repeater at the pin, the farthest load %.0f um away" \
  $repeaters $::env(PARTITION_OUTPUT_REACH_UM) [ord::dbu_to_microns $farthest]]

# Signal pins sit east of the table, because a pin under it would send its net along the south
# band, whose tracks the table's buses fill.
set groups {
  {table_we table_addr table_data}
  {sweep_start sweep_half sweep_load sweep_entry sweep_base sweep_retire sweep_done}
  {bist_start bist_done bist_fail}
  {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en test_mode}
  {rst_n clk}
  {readout_start readout_entry readout_valid readout_data}
  {sample_we sample_addr sample_data}
}
set pin_layer Metal2
set pin_size {0.2 1.0}
set halo 10.0

set block [ord::get_db_block]
set die [$block getDieArea]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]

set table {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend table $inst
  }
}
if {[llength $table] != 1} {
  utl::error FLW 920 "expected one single-port SRAM, found [llength $table]"
}
set column_west [expr {[ord::dbu_to_microns [[[lindex $table 0] getBBox] xMax]] + $halo}]

# bus bits from bit 0 up
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 921 "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# even spread, gaps between groups
proc place_groups {block groups west east tracks layer size gap} {
  set slots {}
  foreach group $groups {
    foreach name $group {
      lappend slots {*}[port_bits $block $name]
    }
    lappend slots {*}[lrepeat $gap ""]
  }
  set slots [lrange $slots 0 end-$gap]
  set pitch [expr {($east - $west) / [llength $slots]}]
  set x [expr {$west + $pitch / 2}]
  foreach name $slots {
    if {$name ne ""} {
      set track [ord::dbu_to_microns [nearest_track $tracks [ord::microns_to_dbu $x]]]
      place_pin -pin_name $name -layer $layer -location [list $track 0] -pin_size $size \
        -force_to_die_boundary
      set ::placed($name) 1
    }
    set x [expr {$x + $pitch}]
  }
}

proc nearest_track {tracks x} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

set die_east [ord::dbu_to_microns [$die xMax]]
place_groups $block $groups $column_west [expr {$die_east - $halo}] $tracks $pin_layer $pin_size 2

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![info exists ::placed([$bterm getName])]} {
    utl::error FLW 922 "port [$bterm getName] is in no pin group"
  }
}
utl::info FLW 923 "[array size ::placed] pins on the south edge, logic column from [format %.1f $column_west] um"

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set spine_bottom $::env(DIE_MARGIN)
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

# rows only in the spine
foreach row [$block getRows] {
  set bottom [ord::dbu_to_microns [[$row getBBox] yMin]]
  set top [ord::dbu_to_microns [[$row getBBox] yMax]]
  if {$bottom < $spine_bottom || $top > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# stream pins on the spine's ends, in bit order from the south
set_io_pin_constraint -region left:$spine_bottom-$spine_top -group -order \
  -pin_names [concat west_valid [lmap bit [lsort -integer [lmap pin [get_ports west_data*] {scan [get_name $pin] {west_data[%d]}}]] {format {west_data[%d]} $bit}]]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -group -order \
  -pin_names [concat east_valid [lmap bit [lsort -integer [lmap pin [get_ports east_data*] {scan [get_name $pin] {east_data[%d]}}]] {format {east_data[%d]} $bit}]]

# scan pins under their partition
set focus_width [lindex $::env(FOCUS_SIZE) 0]
set scan_pins {}
foreach term [[[ord::get_db] findMaster saft_focus] getMTerms] {
  if {[string match scan_* [$term getName]]} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend scan_pins [ord::dbu_to_microns [$box xMin]]
      }
    }
  }
}
set scan_west [expr {[tcl::mathfunc::min {*}$scan_pins] - 20.0}]
set scan_east [expr {[tcl::mathfunc::max {*}$scan_pins] + 20.0}]
for {set partition 0} {$partition < 4} {incr partition} {
  set x [expr {$::env(DIE_MARGIN) + $partition * ($focus_width + $::env(FOCUS_CHANNEL))}]
  set chains [list [expr {2 * $partition}] [expr {2 * $partition + 1}]]
  set_io_pin_constraint -region bottom:[expr {$x + $scan_west}]-[expr {$x + $scan_east}] -group -order \
    -pin_names [concat [lmap k $chains {format {scan_in[%d]} $k}] [lmap k $chains {format {scan_out[%d]} $k}]]
}

# clock, reset and test pins in the middle
set middle [expr {$die_right / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 70}]-$middle -group -order \
  -pin_names {tdo tdi tms trst_n tck clk rst_n test_mode scan_en}

# scan flops before the power grid
source [file join [file dirname [info script]] scan_replace.tcl]

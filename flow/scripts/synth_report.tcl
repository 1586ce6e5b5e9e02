set block [ord::get_db_block]
set estimate $::env(CELL_ESTIMATE)
set logic_cells 0
set buffers 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set buffer_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  incr logic_cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_slgcp_* $name]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    incr flops
  }
}

# abc buffers counted apart, since the floorplan removes them
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label value} [list \
    "cells without buffers" $logic_cells \
    "cell area um2" [format %.0f $cell_area] \
    "estimate" $estimate \
    "against estimate" [format %.2f [expr {double($logic_cells) / $estimate}]] \
    "flops" $flops \
    "clock gates" $clock_gates \
    "abc buffers" $buffers \
    "abc buffer area um2" [format %.0f $buffer_area] \
    "macros" $macros] {
  puts $report [format "%-24s %s" $label $value]
  puts [format "synth: %-24s %s" $label $value]
}
close $report

if {$clock_gates == 0} {
  utl::error FLW 901 "synthesis lost every clock gate"
}

# Buffers and delay cells by the step that named them (place, wire and fanout from repair_design,
# clkbuf from the tree, hold from hold repair, and so on), with the placed cell count.
# Usage: DB=... openroad -no_init -exit flow/scripts/buffer_count.tcl
read_db $::env(DB)
set block [ord::get_db_block]

set placed 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr placed
  if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} continue
  set name [$inst getName]
  if {![regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]+$} $name -> step]} {
    regexp {^([A-Za-z]+)} $name -> step
  }
  dict incr counts $step
}

set total 0
foreach step [lsort [dict keys $counts]] {
  puts [format "BUFFERS %-24s %6d" $step [dict get $counts $step]]
  incr total [dict get $counts $step]
}
puts [format "BUFFERS total %d of %d core cells" $total $placed]

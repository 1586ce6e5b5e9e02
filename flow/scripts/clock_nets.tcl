# Clock tree by net, for finding where a tree's slew and skew come from: each clock net's driver,
# fanout, pin box (half perimeter) and worst slew at its loads; the tree's cells by master; and the
# earliest and latest register clock pins, each with its chain of tree cells back to the root.
# Usage: DB=... SPEF=... (empty for placement estimates) LIBS=... SDC=... RC=... REPORT=...
#   openroad -no_init -exit flow/scripts/clock_nets.tcl
source [file join [file dirname [info script]] report_load.tcl]
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics
set block [ord::get_db_block]
set out [open $::env(REPORT) w]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set fanout 0
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    incr fanout
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    set driver "port [$bterm getName]"
  }
  if {![llength $xs]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
  set total [expr {$total + $span}]
  lappend rows [list [$net getName] $driver $fanout [$block dbuToMicrons $span] $worst]
}
puts $out [format "clock nets %d, pin boxes %.0f um in all (half perimeter)" [llength $rows] [$block dbuToMicrons $total]]
puts $out "worst slew at the loads (ns), 25 nets:"
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 24] {
  lassign $row name driver fanout span slew
  puts $out [format "  %-40s %-48s fanout %3d  box %7.1f um  slew %.3f" $name $driver $fanout $span $slew]
}
puts $out "largest pin boxes, 15 nets:"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 14] {
  lassign $row name driver fanout span slew
  puts $out [format "  %-40s %-48s fanout %3d  box %7.1f um  slew %.3f" $name $driver $fanout $span $slew]
}

set masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  dict incr masters [[[$output getInst] getMaster] getName]
}
puts $out "drivers of clock nets by master: $masters"

# chain of tree cells from a pin back to the root
proc chain {pin} {
  set text ""
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set step 0} {$step < 24 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      append text " <- port"
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    append text [format " <- %s %s (%.0f, %.0f)" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $text
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} continue
  lappend arrivals [list [get_full_name $pin] $arrival [get_property $pin slew_max]]
}
set arrivals [lsort -real -index 1 $arrivals]
puts $out "clock pins with an arrival: [llength $arrivals]; the 5 earliest and the 10 latest (ns):"
foreach row [concat [lrange $arrivals 0 4] [lrange $arrivals end-9 end]] {
  lassign $row name arrival slew
  puts $out [format "  %.3f slew %.3f %s%s" $arrival $slew $name [chain [get_pins $name]]]
}
close $out

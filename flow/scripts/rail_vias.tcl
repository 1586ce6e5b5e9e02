# A supply net's Metal1 rails and the via stacks on them within a box: where a rail ends and
# where it is joined to the straps above. Each via is listed with its cut array.
#
# Environment: DB, NET, BOX (x0 y0 x1 y1 in um), REPORT
read_db $::env(DB)
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  utl::error FLW 908 "no net $::env(NET) in $::env(DB)"
}
lassign $::env(BOX) x0 y0 x1 y1
set rails {}
set vias {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} continue
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias [list $bx0 $by0 $bx1 $by1 [$via getName]]
    } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend rails [list $bx0 $by0 $bx1 $by1]
    }
  }
}
set report [open $::env(REPORT) w]
puts $report "$::env(NET) in x $x0 to $x1, y $y0 to $y1 um: [llength $rails] Metal1 rails, [llength $vias] vias"
foreach rail [lsort -real -index 1 $rails] {
  lassign $rail bx0 by0 bx1 by1
  puts $report [format "rail  x %8.2f to %8.2f  y %7.2f to %7.2f" $bx0 $bx1 $by0 $by1]
}
foreach via [lsort -real -index 0 [lsort -real -index 1 $vias]] {
  lassign $via bx0 by0 bx1 by1 name
  puts $report [format "via   x %8.2f to %8.2f  y %7.2f to %7.2f  %s" $bx0 $bx1 $by0 $by1 $name]
}
close $report
utl::info FLW 909 "[llength $rails] rails and [llength $vias] vias of $::env(NET) in $::env(REPORT)"

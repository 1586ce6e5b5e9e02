# Buffers outside the box of the pins that they join (the plain box, without the partition's
# column rule of buffer_pull.tcl), clock buffers left out: how many lie more than 10 and 20 um
# out, and the ten farthest with their centres.
# Usage: DB=... openroad -no_init -exit flow/scripts/buffer_report.tcl
read_db $::env(DB)
set block [ord::get_db_block]
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$input getNet] getSigType] eq "CLOCK" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set xs {}
  set ys {}
  foreach net [list [$input getNet] [$output getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [centre [$bterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  lassign [centre [$inst getBBox]] cx cy
  set gap [expr {max(0, [tcl::mathfunc::min {*}$xs] - $cx, $cx - [tcl::mathfunc::max {*}$xs]) + \
    max(0, [tcl::mathfunc::min {*}$ys] - $cy, $cy - [tcl::mathfunc::max {*}$ys])}]
  lappend rows [list [$inst getName] [$block dbuToMicrons $gap] [$block dbuToMicrons $cx] [$block dbuToMicrons $cy]]
}
if {![llength $rows]} {
  utl::error FLW 946 "no buffer found"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over10 [llength [lmap row $rows { expr {[lindex $row 1] > 10 ? 1 : [continue]} }]]
set over20 [llength [lmap row $rows { expr {[lindex $row 1] > 20 ? 1 : [continue]} }]]
puts [format "BUFFERS %d, more than 10 um outside their pins' box %d, more than 20 um %d" [llength $rows] $over10 $over20]
foreach row [lrange $rows 0 9] {
  lassign $row name gap x y
  puts [format "BUFFER %-24s %7.1f um out, at (%.1f, %.1f)" $name $gap $x $y]
}

# The partitions leave the clock while the tree is built, so that it balances the registers
# alone. Their views clock them through their own tree, so cts_balance.tcl gives them a branch of
# their own, clocked ahead of the registers by that tree's insertion delay.
set block [ord::get_db_block]
set ::focus_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::focus_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::focus_clock_pins] != 4} {
  utl::error FLW 960 "expected four partition clock pins, found [llength $::focus_clock_pins]"
}
utl::info FLW 961 "[llength $::focus_clock_pins] partition clock pins taken off the clock for the tree"

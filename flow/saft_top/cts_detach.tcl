# The partition clk pins are detached, so that the tree balances the registers alone.
# cts_balance.tcl gives the partitions an early branch of their own.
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

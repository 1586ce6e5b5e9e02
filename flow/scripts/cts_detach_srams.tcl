# SRAMs are detached while the tree is built, which would otherwise balance them to the registers
# instead of clocking them ahead. cts_repair.tcl hangs them on the tree again.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 950 "no SRAM clock pin found"
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"

# The partition views do not carry the slew of rst_n into the BIST collars' clock gates, so the
# top passed on the views with sg13g2_buf_1 stages at 1.2 to 1.6 ns of slew in the core reset's
# distribution, and flat timing missed by 0.275 ns in partition 0 (rel-5). Every buffer between
# the reset synchronizer and its loads is therefore sized up on the routed database.
read_db $::env(DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
source $::env(RC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
foreach script $::env(ROUTE_SCRIPTS) {
  source $script
}
set block [ord::get_db_block]
set db [ord::get_db]

# buffers of the reset tree
set source [[$block findInst $::env(RESET_SOURCE)] findITerm Q]
set nets [list [$source getNet]]
set buffers {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $buffers} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|mux2)_[0-9]+$} $master] || [string match hold* [$inst getName]]} continue
    lappend buffers $inst
    lappend nets [[$inst findITerm X] getNet]
  }
}

source [file join [file dirname [info script]] .. scripts eco_route.tcl]
set before [::instance_state]
remove_fillers
global_route -start_incremental
set resized 0
foreach inst $buffers {
  regexp {^sg13g2_(buf|mux2)_([0-9]+)$} [[$inst getMaster] getName] -> kind size
  set wanted [expr {$kind eq "mux2" ? 2 : 4}]
  if {$size >= $wanted} continue
  $inst swapMaster [$db findMaster sg13g2_${kind}_$wanted]
  incr resized
}
utl::info FLW 993 "[llength $buffers] buffers in the reset tree of $::env(RESET_SOURCE), $resized sized up"
detailed_placement

lassign [::route_changes $before {}] markers antennas
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(DB_OUT)
if {$markers || $antennas} {
  utl::error FLW 995 "the reset ECO left $markers routing markers and $antennas antenna nets"
}

# Slew, capacitance, setup and hold misses of the routed database, repaired by ECO against the
# parasitics that sign-off extracted from it, one corner slow and one fast. Fillers go, the
# repairs place and size cells, the nets they touch are routed again, and fillers return.
read_db $::env(DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
source $::env(RC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fastroute.tcl]
if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
set block [ord::get_db_block]

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 980 [format "%s: setup %.3f ns, hold %.3f ns, slew misses %d, capacitance misses %d" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"

# every instance's master and place, to find what the repairs touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint
detailed_placement

# the wires of every net on a new, resized or moved instance are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_iterations 100 -allow_congestion
detailed_route -droute_end_iter 64 -verbose 1

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB)
estimate_parasitics -global_routing
report_state "after, with global route estimates on the touched nets"

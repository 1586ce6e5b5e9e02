# The last session of an ECO pass (flow/scripts/eco_route.tcl): the wires of every net whose pins
# the pass changed are destroyed, and one detailed route joins them again from the guides that the
# pass's sessions left, together with the nets that got a new diode (their wires destroyed by the
# diodes session), and keeps every other wire where it can. Decap and filler return to every free
# site.
# Markers fail the pass; nets over OpenROAD's antenna rule are counted, and fail only at
# LAST_PASS=1, since the next pass gives them diodes.
#
# Environment: DB, STATE, NOTED, PASS, LAST_PASS, BLOCK_TOP_METAL1, ROUTE_SCRIPTS, REPORT (appended),
# ANTENNA_REPORT (the nets over OpenROAD's rule)
read_db $::env(DB)
foreach script $::env(ROUTE_SCRIPTS) {
  source $script
}
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]

lassign [::changed_nets [::read_state $::env(STATE)] $::env(NOTED)] changed joined
set markers 0
if {[dict size $changed] || [dict size $joined]} {
  if {$::env(BLOCK_TOP_METAL1)} {
    block_top_metal1
  }
  remove_fillers
  # The tree's non-default rule comes off every net first. Read back from the database, the router
  # marked the spacing of the tree's nets that have it (94 markers on rel-14's partition, none of
  # them a DRC error at sign-off) and ripped up and routed again the clock nets and their
  # neighbours in every ECO route, nets that the pass had not changed among them.
  set rules 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
  }
  utl::info FLW 994 "pass $::env(PASS): non-default rule taken off $rules nets"
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 981 "pass $::env(PASS): [dict size $changed] nets routed again, [dict size $joined] nets routed again on their global route with a new diode"
  detailed_route -droute_end_iter 64 -verbose 1
  set markers [detailed_route_num_drvs]
  ::refill_rows
  if {$::env(BLOCK_TOP_METAL1)} {
    unblock_top_metal1
  }
  write_db $::env(DB)
} else {
  utl::info FLW 981 "pass $::env(PASS): no net changed, no detailed route"
}
set antennas [check_antennas -report_violating_nets -report_file $::env(ANTENNA_REPORT)]
set seconds [expr {[clock seconds] - $start}]
set report [open $::env(REPORT) a]
puts $report [format "pass %s: %d nets routed again, %d joined to a new diode, %d routing markers, %d antenna nets, detailed route session %d s" \
  $::env(PASS) [dict size $changed] [dict size $joined] $markers $antennas $seconds]
close $report
utl::info FLW 998 [format "pass %s: %d nets routed again, %d joined to a diode, %d markers, %d antenna nets, %d s" \
  $::env(PASS) [dict size $changed] [dict size $joined] $markers $antennas $seconds]
if {$markers || ($antennas && $::env(LAST_PASS))} {
  utl::error FLW 983 "pass $::env(PASS) left $markers routing markers and $antennas antenna nets"
}

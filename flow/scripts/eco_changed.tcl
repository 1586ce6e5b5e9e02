# The nets that an ECO pass's timing repairs changed (flow/scripts/eco_route.tcl), one name a line,
# for the guard on the last pass (flow/scripts/strict_antennas.py with GUARD=1): the detailed route
# routes each of them again whole, and no pass follows to mend a gate that the new wires put over
# the rule.
#
# Environment: DB, STATE, NOTED, CHANGED (written)
read_db $::env(DB)
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
lassign [::changed_nets [::read_state $::env(STATE)] $::env(NOTED)] changed joined
set file [open $::env(CHANGED) w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
utl::info FLW 995 "[dict size $changed] nets changed by the pass's timing repairs"

# The nets that the last ECO pass routes again whole (flow/scripts/eco_route.tcl), one name a
# line, for its guard (flow/scripts/strict_antennas.py with GUARD=1): the nets that its timing
# repairs changed, and the nets that may get a diode (those of the gates on its strict list,
# GATES, and the nets over OpenROAD's rule on its starting wires, ANTENNA_REPORT). No pass follows
# to mend a gate that the new wires put over the rule. In trial eco-20 a net that got a diode for
# one gate came out with two other gates over OpenROAD's rule.
#
# Environment: DB, STATE, NOTED, GATES, ANTENNA_REPORT, CHANGED (written)
read_db $::env(DB)
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
lassign [::changed_nets [::read_state $::env(STATE)] $::env(NOTED)] changed joined
set names {}
foreach name [dict keys $changed] {
  dict set names $name 1
}
set listed 0
set list_file [open $::env(GATES)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} continue
  set net_name [lindex [split [string trim $line] " "] 2]
  if {[$block findNet $net_name] eq "NULL"} continue
  if {![dict exists $names $net_name]} {
    dict set names $net_name 1
    incr listed
  }
}
close $list_file
set reported 0
set report [open $::env(ANTENNA_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name] && [$block findNet $net_name] ne "NULL" \
        && ![dict exists $names $net_name]} {
    dict set names $net_name 1
    incr reported
  }
}
close $report
set file [open $::env(CHANGED) w]
foreach name [lsort [dict keys $names]] {
  puts $file $name
}
close $file
utl::info FLW 995 "[dict size $names] nets to guard: [dict size $changed] changed by the pass's timing repairs, $listed more with a gate on the strict list, $reported more over OpenROAD's rule"

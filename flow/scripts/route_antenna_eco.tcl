# antenna ECO after detailed routing
# Decap and filler make way for the diodes and return to every free site after the reroute.
read_db $::env(DB)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}

set rounds 0
set found [check_antennas]
utl::info FLW 960 "$found nets over the antenna rule after detailed routing"
if {$found} {
  remove_fillers
  while {$found && $rounds < 3} {
    repair_antennas -iterations 1
    detailed_route -droute_end_iter 64 -verbose 1
    set found [check_antennas]
    incr rounds
  }
  ::refill_rows
}

if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB)
utl::info FLW 961 "$found nets over the antenna rule after $rounds rounds of repair"
if {$found} {
  utl::error FLW 962 "antenna repair left $found nets"
}

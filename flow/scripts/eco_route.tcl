# routing of an ECO on a routed database, shared by the timing ECO and the strict antenna diodes

proc ::instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# nets on new, resized or moved instances, and the extra nets, are routed again
proc ::route_changes {before extra} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 981 "[dict size $touched] nets routed again"
  global_route -end_incremental -congestion_iterations 100
  detailed_route -droute_end_iter 64 -verbose 1
  set markers [detailed_route_num_drvs]

  # one round of antenna repair was not always enough
  set antennas [check_antennas]
  for {set round 0} {$antennas && $round < 4} {incr round} {
    repair_antennas -iterations 1
    detailed_route -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    set antennas [check_antennas]
  }
  return [list $markers $antennas]
}

# decap and filler back into every free site after an ECO, and the supplies joined
proc ::refill_rows {} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

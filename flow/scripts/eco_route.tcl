# Routing of the ECO passes on a routed database, shared by both levels.
#
# A pass changes the database in several sessions: the timing repair of each mode, inside
# global_route -start_incremental and -end_incremental, so that the guides in the database follow
# every change; then the diodes, each joined to its net by guides added to the net's own global
# route (flow/scripts/eco_diodes.tcl). The pass's last session (flow/scripts/eco_reroute.tcl)
# destroys the wires of every net whose pins changed and runs one detailed route, which routes
# them again, and the nets that got a diode with them. The instance state at the start of the
# pass, and the nets that a session moved a diode between, are kept in files between the
# sessions.

# each instance's master, place, orientation and the net on each of its pins, as pin net pairs
proc ::inst_entry {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# the nets of the pins in one list of pin net pairs and not in the other
proc ::pin_change {old new} {
  set nets {}
  foreach pair $old {
    if {$pair ni $new} {
      lappend nets [lindex $pair 1]
    }
  }
  foreach pair $new {
    if {$pair ni $old} {
      lappend nets [lindex $pair 1]
    }
  }
  return $nets
}

proc ::instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [::inst_entry $inst]
  }
  return $state
}

# the state at the start of a pass, written by the pass's first session
proc ::write_state {path} {
  set file [open $path w]
  puts $file [::instance_state]
  close $file
}

proc ::read_state {path} {
  set file [open $path]
  set state [string trim [read $file]]
  close $file
  return $state
}

# nets whose pins a session changed without a change of instance, such as a diode moved to
# another net, one name a line
proc ::note_nets {path nets} {
  set file [open $path a]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
}

# The nets that a pass changed, as two dicts from name to net: changed nets, whose wires no longer
# fit their pins (a new, removed, resized or moved instance on them, a pin moved to or from them,
# or a noted net), and joined nets, whose only change is a new diode on them. The detailed route
# joins a diode only to a net without wires, so the diodes session has destroyed a joined net's
# wires and kept its global route, with guides to the diode added (flow/scripts/eco_diodes.tcl).
proc ::changed_nets {before noted_path} {
  set block [ord::get_db_block]
  set diode [::diode_master]
  set changed {}
  set joined {}
  set now {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set entry [::inst_entry $inst]
    dict set now $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    set nets [lmap pair [lindex $entry 3] {lindex $pair 1}]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {[lrange $old 0 2] eq [lrange $entry 0 2]} {
        # in place: only the nets that a pin left or joined
        set nets [::pin_change [lindex $old 3] [lindex $entry 3]]
      } else {
        lappend nets {*}[lmap pair [lindex $old 3] {lindex $pair 1}]
      }
    } elseif {[$inst getMaster] eq $diode} {
      foreach net_name $nets {
        dict set joined $net_name 1
      }
      continue
    }
    foreach net_name $nets {
      dict set changed $net_name 1
    }
  }
  dict for {name entry} $before {
    if {[dict exists $now $name]} continue
    foreach pair [lindex $entry 3] {
      dict set changed [lindex $pair 1] 1
    }
  }
  if {[file exists $noted_path]} {
    set file [open $noted_path]
    foreach name [split [read $file] "\n"] {
      if {$name ne ""} {
        dict set changed $name 1
      }
    }
    close $file
  }
  set result_changed {}
  set result_joined {}
  foreach {kind names} [list changed $changed joined $joined] {
    dict for {name flag} $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$kind eq "joined" && [dict exists $changed $name]} continue
      dict set result_$kind $name $net
    }
  }
  return [list $result_changed $result_joined]
}

# decap and filler back into every free site after an ECO, and the supplies joined
proc ::refill_rows {} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

set partitions {u_focus0 u_focus1 u_focus2 u_focus3}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FLAT FAIL: $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $default
}

set mode [setting MODE]
set corner [setting CORNER]
set report_file [setting REPORT]
set clocks [setting CLOCKS ideal]
if {$clocks ni {ideal propagated}} {
  puts "FLAT FAIL: CLOCKS is $clocks, not ideal or propagated"
  exit 1
}
set inputs [list [setting SDC] [setting TOP_NETLIST] [setting FOCUS_NETLIST] [setting TOP_SPEF] [setting FOCUS_SPEF] \
  {*}[setting LIBS]]
foreach path $inputs {
  if {![file readable $path]} {
    puts "FLAT FAIL: $path is missing"
    exit 1
  }
}

# libraries and netlists
foreach lib [setting LIBS] {
  read_liberty $lib
}
read_verilog [setting TOP_NETLIST]
read_verilog [setting FOCUS_NETLIST]
link_design saft_top

# no black boxes
set leaves 0
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances have no Liberty cell, first [lrange $black_boxes 0 4]"
}
foreach partition $partitions {
  set cells [get_cells -quiet $partition]
  if {![llength $cells] || ![get_property $cells is_hierarchical] ||
      [get_property $cells ref_name] ne "saft_focus"} {
    fail "$partition is not a linked saft_focus"
  } elseif {![llength [get_cells -quiet $partition/*]]} {
    fail "$partition is empty"
  }
}
puts "flat: $leaves leaf instances, [llength $black_boxes] without a Liberty cell"

# Each pattern is tried alone, because a list with one good name hides the others.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flat_$command
  proc ::$command {args} [format {
    set found [flat_%1$s {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
      return $found
    }
    foreach pattern [lindex $args end] {
      if {![llength [flat_%1$s {*}[lrange $args 0 end-1] -quiet $pattern]]} {
        fail "%1$s $pattern matches nothing"
      }
    }
    return $found
  } $command]
}
# Parasitics are read before the constraints, because the port budgets count from the mean
# register arrival.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FOCUS_SPEF)
}

set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [setting SDC]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flat_$command ::$command
}

# parasitics on every driver
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
set section ""
set partial {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section none
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    if {$section eq "partial"} {
      dict set partial $driver {}
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial $driver $load
  } else {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
# a partially annotated driver's network misses some of its loads
dict for {driver loads} $partial {
  lappend missing "$driver ([llength $loads] loads outside its network)"
}
if {[llength $missing]} {
  fail "[llength $missing] drivers have loads but no parasitics, first [lrange $missing 0 4]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set report [open $report_file w]
puts $report "flat timing of saft_top, mode $mode, corner $corner, $clocks clocks, $leaves leaf instances"
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts $report [format "%s wns %.3f ns tns %.3f ns failing endpoints %d" $check $wns $tns $failing]
  lappend figures [format "%s_wns %.3f %s_tns %.3f %s_failing %d" $check $wns $check $tns $check $failing]
  if {$failing > 0} {
    fail [format "%s slack %.3f ns at %d endpoints" $check $wns $failing]
  }

  # worst path
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "FLAT PATH %s %s %s %.3f %s -> %s" $mode $corner $check [sta::time_sta_ui [$path slack]] $start $end]
  }
}
puts $report ""
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
    >> $report_file
}
close $report
puts "FLAT $mode $corner [join $figures { }]"

# Constraints are checked after the figures are taken, because the search for unconstrained paths
# changes the violation counts. OpenSTA's multiple clock check ignores case analysis at the clock
# mux, so it is not judged here.
proc listed {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  set objects {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend objects $name
    }
  }
  return $objects
}

# checked pins and output ports
proc checked {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# every path that starts or ends at the object and reaches a check is constrained
proc bounded {direction object} {
  if {![llength $object]} {
    return 0
  }
  foreach end [find_timing_paths $direction $object -path_delay max -group_path_count 100000 -unconstrained] {
    if {[$end is_unconstrained] && [checked [get_property $end endpoint]]} {
      return 0
    }
  }
  return 1
}

foreach flag {-no_clock -generated_clocks -loops} {
  foreach name [listed $flag] {
    # spare flops hold their clock pin low until a metal change uses them
    if {$flag eq "-no_clock" && [regexp {(^|/)spare_[0-9]+_dfrbp_1/CLK$} $name]} continue
    fail "check_setup $flag: $name"
  }
}
foreach name [listed -unconstrained_endpoints] {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![bounded -to $object]} {
    fail "unconstrained endpoint $name"
  }
}
foreach {flag direction} {-no_input_delay -from -no_output_delay -to} {
  foreach name [listed $flag] {
    if {![bounded $direction [get_ports $name]]} {
      fail "port $name has no delay and no bound"
    }
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL, [llength $failures] problems in mode $mode, corner $corner"
  exit 1
}
puts "flat_timing: PASS, mode $mode, corner $corner"

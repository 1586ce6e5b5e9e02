# One corner a session, because with several corners loaded the fast view gets the slow
# clock-to-output. Clocks get no driving cell, which write_timing_model would count into every arc.
read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s.*\[get_ports clk\]} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]} $line]} {
    regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line
    incr dropped
  }
  lappend kept $line
}
if {$dropped != 1} {
  utl::error FLW 950 "expected one driving cell on the clocks in $::env(SDC), found $dropped"
}
set sdc_out [open $::env(VIEW_SDC) w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)

# The SDC's transition budget becomes each budgeted input pin's max_transition, so that the top's
# repair meets the ramp that the view was written for.
if {[info exists ::input_transition_budget]} {
  set budgeted {}
  foreach port $::budgeted_inputs {
    dict set budgeted [get_full_name $port] 1
  }
  set lib_file [open $::env(LIB_OUT)]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set out {}
  set pin ""
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {[dict exists $budgeted $pin]} {
        lappend out "${indent}max_transition : $::input_transition_budget;"
        incr added
      }
      set pin ""
    }
  }
  if {$added != [dict size $budgeted]} {
    utl::error FLW 957 "[dict size $budgeted] inputs have a transition budget, $added pins in $::env(LIB_OUT) took it"
  }
  set lib_file [open $::env(LIB_OUT) w]
  puts -nonewline $lib_file [join $out "\n"]
  close $lib_file
  utl::info FLW 958 "$added input pins with max_transition $::input_transition_budget in $::env(LIB_OUT)"
}
if {$::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  # Each TopMetal2 fill lane becomes an obstruction, so that the top's fill keeps off it.
  if {[info exists ::env(TM2_LANES)] && $::env(TM2_LANES) ne ""} {
    lassign $::env(TM2_LANES) bottom pitch height
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set lane_rects "    LAYER TopMetal2 ;\n"
    set lanes 0
    for {set y $bottom} {$y + $height <= $die_height - 1.0} {set y [expr {$y + $pitch}]} {
      append lane_rects [format "     RECT  1 %.3f %.3f %.3f ;\n" $y [expr {$die_width - 1.0}] [expr {$y + $height}]]
      incr lanes
    }
    set lef_file [open $::env(LEF_OUT)]
    set lef [read $lef_file]
    close $lef_file
    set obs_at [string first "  OBS\n" $lef]
    if {$obs_at < 0 || $lanes == 0} {
      utl::error FLW 955 "no OBS section in $::env(LEF_OUT) or no TopMetal2 lane ($lanes)"
    }
    set obs_end [expr {$obs_at + [string length "  OBS\n"]}]
    set lef "[string range $lef 0 [expr {$obs_end - 1}]]$lane_rects[string range $lef $obs_end end]"
    set lef_file [open $::env(LEF_OUT) w]
    puts -nonewline $lef_file $lef
    close $lef_file
    utl::info FLW 956 "$lanes TopMetal2 lanes in $::env(LEF_OUT)"
  }
}
utl::info FLW 951 "view $::env(LIB_OUT) from $::env(DB)"

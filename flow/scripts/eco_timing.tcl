# Extraction is scaled 1.15 and 0.85, a little beyond sign-off's 1.12 and 0.88, which let a
# 300.6 fF load and a 6 ps hold miss through. It runs in a session of its own because the router
# refuses wires that extraction has read (DRT-1010).
read_db $::env(DB)
if {$::env(STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $::env(ECO_SLOW_CAP_SCALE) -gndc_factor $::env(ECO_SLOW_CAP_SCALE)
  write_spef $::env(SPEF)
  set fast [expr {$::env(ECO_FAST_CAP_SCALE) / $::env(ECO_SLOW_CAP_SCALE)}]
  adjust_rc -cc_factor $fast -gndc_factor $fast
  write_spef [file rootname $::env(SPEF)]_fast.spef
  exit
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(RC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast [file rootname $::env(SPEF)]_fast.spef
# routing layers and adjustments
foreach script $::env(ROUTE_SCRIPTS) {
  source $script
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] diode_spots.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

proc misses {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_state {label} {
  lassign [misses] setup hold slews caps
  utl::info FLW 980 [format "%s: setup %.3f ns, hold %.3f ns, slew misses %d, capacitance misses %d" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slews $caps]
}

# A slew miss at a macro input that repair_design leaves comes from a slow ramp into its driver,
# so the driver and the gates before it take the next drive strength.
proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set found [[ord::get_db] findMaster ${kind}_$bigger]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

# pins over a limit, from report_check_types (check: slew or capacitance)
proc violating_pins {check} {
  set report [file join [file dirname $::env(SPEF)] eco_$check.rpt]
  report_check_types -max_$check -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc upsize_macro_feeds {} {
  set gates {}
  foreach pin [violating_pins slew] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set driver [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
    lappend gates $driver
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [[$iterm getNet] getFirstOutput]
      if {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
        lappend gates [$source getInst]
      }
    }
  }
  set resized 0
  foreach gate [lsort -unique $gates] {
    set bigger [next_size [$gate getMaster]]
    if {$bigger ne ""} {
      $gate swapMaster $bigger
      incr resized
    }
  }
  utl::info FLW 984 "$resized gates feeding macro inputs over their slew limit took the next size"
}

# small drivers on long nets
proc upsize_capacitance_drivers {} {
  set resized 0
  foreach pin [violating_pins capacitance] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set bigger [next_size [$inst getMaster]]
    if {$bigger ne ""} {
      $inst swapMaster $bigger
      incr resized
    }
  }
  utl::info FLW 986 "$resized drivers over their capacitance limit took the next size"
}

report_state "$::env(MODE), extracted"
lassign [misses] setup hold slews caps
if {$::env(STEP) eq "report"} {
  exit
}
set strays [llength [::reconnect_diode_spots $block 0]]
if {$strays} {
  utl::info FLW 989 "$strays boundary diodes are off their pin's net"
}
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $strays == 0} {
  utl::info FLW 982 "nothing to mend"
  exit
}

# state before the repairs
set before [::instance_state]

if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
remove_fillers
global_route -start_incremental
if {$slews || $caps} {
  repair_design
  upsize_macro_feeds
  upsize_capacitance_drivers
}
if {$setup < 0} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
# at the top, a diode beside each new gate on a net that a partition drives
if {$::env(PARTITION_DIODES)} {
  ::eco_partition_diodes $block
}

lassign [::route_changes $before [::reconnect_diode_spots $block]] markers antennas

::refill_rows
if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB_OUT)
if {$markers || $antennas} {
  utl::error FLW 983 "the ECO left $markers routing markers and $antennas antenna nets"
}

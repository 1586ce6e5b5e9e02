# Extraction is scaled 1.15 and 0.85, a little beyond sign-off's 1.12 and 0.88, which let a
# 300.6 fF load and a 6 ps hold miss through. It runs in a session of its own because the router
# refuses wires that extraction has read (DRT-1010).
read_db $::env(DB)
if {$::env(STEP) eq "extract"} {
  # at the start of an ECO pass, the instance state for the pass's last session, and the pins over
  # OpenROAD's antenna rule for its diodes. check_antennas writes its report only when its session
  # ends: read in the same session, it was empty, and rel-16's top kept place6557/A over the rule.
  if {[info exists ::env(STATE)]} {
    source [file join [file dirname [info script]] eco_route.tcl]
    ::write_state $::env(STATE)
    close [open $::env(NOTED) w]
    check_antennas -report_violating_nets -report_file $::env(ANTENNA_REPORT)
  }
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

# A slew miss that repair_design leaves, or that the last pass mends without a buffer, takes the
# next drive strength at its net's driver. At a macro input the miss comes from a slow ramp into
# that driver, so the gates before it take the next size too.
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

proc upsize_slew_drivers {} {
  set gates {}
  foreach pin [violating_pins slew] {
    set source [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} continue
    set driver [$source getInst]
    lappend gates $driver
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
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
  utl::info FLW 984 "$resized drivers of nets over their slew limit, and gates feeding them at macro inputs, took the next size"
}

# On each pass, a gate over OpenROAD's antenna rule on the pass's starting wires gets a buffer
# beside it, so that the long wire ends at the buffer's larger gate (0.7254 um2 against 0.2418 for
# an sg13g2_a22oi_1 input). A diode alone can fail there, because the router may join it to the
# gate only through a higher metal: net9507 of limit-1's top kept a ratio of 293.97 at Metal3
# after a diode on each pass, and net7598 of clock-leaf-4's 220.60 after its diode on the last.
# The buffer changes no more wiring than a diode, whose net is routed again whole too.
proc antenna_pins {block} {
  set report [open $::env(ANTENNA_REPORT)]
  set lines [split [read $report] "\n"]
  close $report
  set net_name ""
  set pin_name ""
  set pins {}
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {![string match *VIOLATED* $line] || $pin_name eq "" || [dict exists $pins $pin_name]} continue
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal]} {
      utl::error FLW 948 "cannot read the pin $pin_name in $::env(ANTENNA_REPORT)"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    dict set pins $pin_name $iterm
  }
  return $pins
}

proc buffer_antenna_gates {pins} {
  set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] antenna_buffer_*]]
  dict for {pin_name iterm} $pins {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::find_pin $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_buffer_$count -net_name antenna_net_$count
    incr count
  }
  utl::info FLW 949 "[dict size $pins] gates over OpenROAD's antenna rule got a buffer"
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
# ECO_SCOPE all mends slew misses with repair_design and repairs hold up to HOLD_MARGIN whenever
# anything is mended. misses, on the last pass, changes as little as it can, since every change
# there is routed with no pass after it and a net routed again takes a new path that can break an
# antenna rule (runs/route_passes.rst): a slew miss only by a larger driver, with no new buffer
# (a first pass's route left SRAM inputs at 0.66 to 0.75 ns against their 0.60), and hold only
# under HOLD_FLOOR. Both scopes buffer the gates over OpenROAD's antenna rule.
set full [expr {$::env(ECO_SCOPE) eq "all"}]
set hold_low [expr {$full ? $hold < 0 : $hold < [sta::time_ui_sta $::env(HOLD_FLOOR)]}]
set antenna_gates {}
if {[info exists ::env(ANTENNA_REPORT)]} {
  set antenna_gates [antenna_pins $block]
}
if {$setup >= 0 && !$hold_low && $caps == 0 && $strays == 0 && $slews == 0 && ![dict size $antenna_gates]} {
  utl::info FLW 982 "nothing to mend"
  exit
}

# The repairs change the database inside incremental global routing and leave the detailed route
# to the pass's last session (flow/scripts/eco_reroute.tcl). A later mode of the same pass reads
# this pass's extraction, which nets changed here no longer match (STA-1651 warnings): new nets
# count their pins only, until the next pass extracts them.
if {$::env(BLOCK_TOP_METAL1)} {
  block_top_metal1
}
remove_fillers
global_route -start_incremental
# the masters before the repairs, so that only new and resized cells move in legalisation
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
if {$full && ($slews || $caps)} {
  repair_design
}
if {$slews || $caps} {
  upsize_slew_drivers
  upsize_capacitance_drivers
}
if {[dict size $antenna_gates]} {
  buffer_antenna_gates $antenna_gates
}
if {$setup < 0} {
  repair_timing -setup -repair_tns 100
}
if {$full || $hold_low} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
# Every cell that the repairs kept as it was is held, so that legalisation moves only the new and
# resized ones: when it could move any cell, the partition's first pass routed 963 nets again for
# 66 hold endpoints and 34 slew misses, each of them a chance to break an antenna rule and a
# change to the hold that the repair had just met.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
    lappend held $inst
  }
}
::legalise_holding $held
# at the top, a diode beside each new gate on a net that a partition drives
if {$::env(PARTITION_DIODES)} {
  ::eco_partition_diodes $block
}
::note_nets $::env(NOTED) [::reconnect_diode_spots $block]
global_route -end_incremental -congestion_iterations 100
report_state "$::env(MODE), repaired on this pass's extraction"

if {$::env(BLOCK_TOP_METAL1)} {
  unblock_top_metal1
}
write_db $::env(DB_OUT)

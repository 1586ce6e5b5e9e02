# Depth and insertion delay of the test controls at one corner: each port in TREE_PORTS and each
# clock gate's test enable, traced through buffers and delay cells to the pins that they feed.
# Depth counts those cells in series from the port or the enabling gate. The ports are driven by sg13g2_buf_4 at
# time 0, with no case analysis, so that a static control is measured like scan_en.
# With TREE_MAX_DEPTH, TREE_MAX_INSERTION (ns) or TREE_MAX_SLEW (ns) set, a tree above any of
# them fails the report.
source [file join [file dirname [info script]] report_load.tcl]
load_parasitics
set block [ord::get_db_block]

create_clock -name tree_probe -period 50.0
set ports [get_ports $::env(TREE_PORTS)]
set_driving_cell -lib_cell sg13g2_buf_4 $ports
set_input_delay 0.0 -clock tree_probe $ports

# buffers and the delay cells of hold repair
proc ::is_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$} [[$inst getMaster] getName]]
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst rise or fall
proc ::pin_value {iterm property} {
  set pin [sta::find_pin [::pin_name $iterm]]
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_max_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$values]
}

# roots: port nets, then the nets that reach clock gates' test enables
set roots {}
foreach name $::env(TREE_PORTS) {
  dict set roots $name [[$block findBTerm $name] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set net [[$inst findITerm SCE] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [::is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || [$net getName] in [lmap root [dict values $roots] { $root getName }]} continue
  dict set roots "[::pin_name $driver] (clock gate enable)" $net
}

set report [open $::env(REPORT) w]
proc ::tree_line {report line} {
  puts $line
  puts $report $line
}
set failures 0
dict for {root net} $roots {
  set loads {}
  set buffers 0
  set slew 0.0
  set slew_pin ""
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] current depth
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      set value [::pin_value $iterm slew]
      if {$value > $slew} {
        set slew $value
        set slew_pin [::pin_name $iterm]
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[::is_buffer $inst]} {
        incr buffers
        lappend nets [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      } else {
        lappend loads [list $iterm $depth [::pin_value $iterm arrival]]
      }
    }
  }
  set depth 0
  set depth_pin ""
  set insertion 0.0
  set insertion_pin ""
  set block_depth ""
  set block_insertion 0.0
  foreach load $loads {
    lassign $load iterm load_depth arrival
    if {$load_depth > $depth || $depth_pin eq ""} {
      set depth $load_depth
      set depth_pin [::pin_name $iterm]
    }
    if {$arrival > $insertion} {
      set insertion $arrival
      set insertion_pin [::pin_name $iterm]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set block_depth [expr {$block_depth eq "" ? $load_depth : max($block_depth, $load_depth)}]
      set block_insertion [expr {max($block_insertion, $arrival)}]
    }
  }
  ::tree_line $report [format "TREE %s loads %d buffers %d depth %d insertion %.3f ns slew %.3f ns" \
    $root [llength $loads] $buffers $depth $insertion $slew]
  ::tree_line $report [format "TREE %s deepest %s, latest %s, slowest %s" $root $depth_pin $insertion_pin $slew_pin]
  if {$block_depth ne ""} {
    ::tree_line $report [format "TREE %s at partition pins depth %d insertion %.3f ns" $root $block_depth $block_insertion]
  }
  foreach {variable value unit} [list TREE_MAX_DEPTH $depth "" TREE_MAX_INSERTION [format %.3f $insertion] " ns" \
    TREE_MAX_SLEW [format %.3f $slew] " ns"] {
    if {[info exists ::env($variable)] && $::env($variable) ne "" && $value > $::env($variable)} {
      ::tree_line $report "TREE FAIL $root $variable $value$unit over $::env($variable)$unit"
      incr failures
    }
  }
}
close $report
if {$failures} {
  utl::error FLW 904 "$failures test control bounds exceeded"
}

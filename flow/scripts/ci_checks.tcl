set failures 0
proc fail {message} {
  incr ::failures
  puts "CI FAIL: $message"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Each pattern is tried alone, because a list with one good name hides the others.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [format {
    set found [ci_%1$s {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    if {"-of_objects" in $args || "-filter" in $args} {
      if {![llength $found]} {
        fail "%1$s $args matches nothing"
      }
      return $found
    }
    foreach pattern [lindex $args end] {
      if {![llength [ci_%1$s {*}[lrange $args 0 end-1] -quiet $pattern]]} {
        fail "%1$s $pattern matches nothing"
      }
    }
    return $found
  } $command]
}

# unconstrained endpoints
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
      -multiple_clock -generated_clocks -loops]} {
  fail "check_setup in mode $::env(MODE)"
}
# spare flops hold their clock pin low until a metal change uses them
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
foreach line [split $unclocked "\n"] {
  set name [string trim $line]
  if {![regexp {/CLK$} $name] || [regexp {(^|/)spare_[0-9]+_dfrbp_1/CLK$} $name]} continue
  fail "unclocked register in mode $::env(MODE): $name"
}

# macro placement
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]; its pins must face north or south"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "CI: [llength $macros] macros checked"

# supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![check_power_grid -net [$net getName]]} {
    fail "supply net [$net getName] has unconnected shapes or pins"
  }
}

if {$failures} {
  utl::error FLW 940 "$failures CI checks failed"
}
puts "CI: all checks passed"

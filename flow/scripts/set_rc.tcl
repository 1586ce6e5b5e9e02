# Estimated capacitance is scaled by 1.25 to what sign-off reads after routing. Nets over 50 fF
# extracted at 1.117 times their estimate, and sign-off counts 1.12 times over that.
set rc_scale 1.25
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set rc_lines 0
foreach line [split $rc_text "\n"] {
  if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
  if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
    set line "$head[expr {$value * $rc_scale}]$tail"
  }
  eval $line
  incr rc_lines
}
if {$rc_lines < 8} {
  error "set_rc.tcl: read $rc_lines settings from $::env(PLATFORM_DIR)/setRC.tcl, expected the layers and wires"
}

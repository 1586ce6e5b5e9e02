# The platform's layer and wire parasitics for estimates, with every capacitance scaled to what
# sign-off reads after routing. On the routed partition (commit a957312), nets of over 50 fF had
# 1.117 times their placement estimate's capacitance in the kit's OpenRCX extraction, and
# sign-off's extraction counts capacitance 1.12 times over that (its SPEF's C_UNIT), so repairs
# before routing saw about 0.8 of the load that sign-off judges. Resistance is left as it is.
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

foreach name {DB VERILOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set"
  }
}
if {![file exists $::env(DB)]} {
  utl::error FLW 951 "no database $::env(DB)"
}

read_db $::env(DB)
write_verilog $::env(VERILOG)

# placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(RC)
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
puts "netlist: $::env(DB) written to $::env(VERILOG)"

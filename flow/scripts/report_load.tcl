# the libraries of one corner and the database, for the report scripts
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(RC)

# extracted parasitics of a routed database where SPEF names them, else placement estimates
proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![info exists ::spef_read]} {
      read_spef $::env(SPEF)
      set ::spef_read 1
    }
  } else {
    estimate_parasitics -placement
  }
}

# one corner's libraries and the database
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(RC)

# SPEF if given, else estimates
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

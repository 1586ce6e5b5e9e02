# Regions are removed before legalization, because repair buffers join no region and the
# legalizer could not move them out of one (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] .. scripts buffer_pull.tcl]
::pull_all_buffers [ord::get_db_block] "" 0 1

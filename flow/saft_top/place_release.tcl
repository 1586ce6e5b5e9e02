# Repair buffers join no region, and the legalizer could not move the 190 that landed inside the
# position unit's 880 um region out of it (DPL-0036). Global placement has put every member in its
# region, so the regions go before legalization, which moves cells only within reach of where
# they are.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

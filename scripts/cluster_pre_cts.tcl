# The fences have placed the repeater stages and the BIST collector. They are
# released here, because the clock, hold and repair buffers cut into their
# cells' nets would otherwise be legalized into them, far from their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

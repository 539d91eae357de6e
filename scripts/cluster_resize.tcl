# setup repair on the placed cells ahead of legalization; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Buffers that repair cuts into a fenced cell's nets join that cell's group,
# and the legalizer would pull them back into the fence, up to 220 um from
# where repair put them: only the fences' own cells stay in the groups.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {[$inst getSourceType] eq "TIMING"} {
      $group removeInst $inst
    }
  }
}

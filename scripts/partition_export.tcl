read_db $::env(PARTITION_RESULTS)/3_place.odb
set build $::env(PARTITION_BUILD)
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

# the equivalence check compares the design with scan held off, so the scan outputs go
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $build/placed_without_scan_out.v

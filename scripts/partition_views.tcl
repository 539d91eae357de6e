# One corner a session: with several loaded, every view would take the slow corner's
# clock-to-output, which hides hold at the top.
set_thread_count [expr {[info exists ::env(PARTITION_VIEW_THREADS)] ? $::env(PARTITION_VIEW_THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PARTITION_VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set views $::env(PARTITION_VIEWS)

foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_${process}_nldm_2{11120,20122,20123}.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PARTITION_RESULTS)/6_final.odb

# parasitics first, so that the port budgets are set against the routed tree's mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rsi_partition_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
read_spef $views/rsi_partition_$corner.spef

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name rsi_partition_$corner -cell_name rsi_partition $views/rsi_partition_$corner.lib

if {$corner == "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/rsi_partition.lef
}

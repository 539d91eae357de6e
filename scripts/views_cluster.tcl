# One corner a session: with several loaded, the fast view would take the slow corner's delays.
set_thread_count $::env(VIEWS_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)

foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_${process}_nldm_2{11120,20122,20123}.lib*] {
  read_liberty $file
}
read_liberty $::env(VIEWS_PARTITION_LIB)
read_db $::env(VIEWS_DB)

# parasitics first, so that the port budgets are set against the routed tree's mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rsi_cluster_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $views/rsi_cluster_$corner.spef

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name rsi_cluster_$corner -cell_name rsi_cluster $views/rsi_cluster_$corner.lib

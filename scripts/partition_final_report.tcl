# The stock report reads the extracted parasitics once; each corner gets them here, so that the
# fast corner's hold is read as sign-off reads it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -format end -group_path_count 3
}

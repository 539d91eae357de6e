# The compact top carries +5 ps of hold at FF as a production margin, since
# crosstalk is not analysed: the repair on the extracted routes aims ends that
# miss 6 ps at 6 ps, and pads nothing else. Setup as for release 1.0.
repair_routed_timing -rounds 3 -level -hold_margin 6 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# The compact top carries +5 ps of hold at FF as a production margin, since
# crosstalk is not analysed. The repair on the extracted routes aims ends that
# miss 10 ps at 10 ps and pads nothing else: sign-off's extraction read the
# ports into the partitions 3.5 ps worse than this one (srch_req_valid[6]:
# +2.6 against +6.1 ps on run k24). Setup as for release 1.0.
repair_routed_timing -rounds 3 -level -hold_margin 10 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Setup and hold are repaired again on the extracted routes, at both corners:
# global routing overestimates some of the top's port paths, and its hold
# repair left delay cells that cost the segment outputs their setup. Once
# setup is met, the worst paths are asked for 2% of the period more, since the
# sign-off extraction read the link inputs 2 ps worse than this one.
# Hold repair here mends only the ends that miss. Left to itself it also pads
# ends that meet hold narrowly, which on the top took 4,330 delay cells for
# two failing ends.
repair_routed_timing -rounds 3 -level -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

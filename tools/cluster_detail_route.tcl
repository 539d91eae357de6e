# Setup and hold are repaired again on the extracted routes, at both corners:
# global routing overestimates some of the top's port paths, and its hold
# repair left delay cells that cost the segment outputs their setup.
repair_routed_timing -rounds 3 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

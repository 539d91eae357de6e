set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

name,figure,value
rsi_partition,bench_lost_cycles_per_step,56
rsi_partition,bench_read_latency_cycles,6
rsi_partition,bench_write_latency_cycles,6
rsi_partition,cell_area_um2,3100.41
rsi_partition,core_area_um2,16274.3
rsi_partition,die_area_um2,16842.5
rsi_partition,excepted_endpoints,208
rsi_partition,exceptions,16
rsi_partition,hold_slack_ns,0.009518
rsi_partition,max_delays_ns,11
rsi_partition,multicycles,19
rsi_partition,period_ns,1
rsi_partition,power_mw,53.8435
rsi_partition,setup_slack_ns,0.06436
rsi_partition,synth_cells,15207
rsi_partition,timed_endpoints,37920
rsi_partition,wire_length_um,189408

name,figure,value
rsi_cluster,bench_lost_cycles_per_step,56
rsi_cluster,bench_peak_end_ns,4376
rsi_cluster,bench_peak_start_ns,648.5
rsi_cluster,bench_read_latency_cycles,6
rsi_cluster,bench_write_latency_cycles,6
rsi_cluster,cell_area_um2,5913.71
rsi_cluster,core_area_um2,245262
rsi_cluster,die_area_um2,247126
rsi_cluster,excepted_endpoints,2410
rsi_cluster,exceptions,28
rsi_cluster,hold_slack_ns,0.000942
rsi_cluster,max_delays_ns,73
rsi_cluster,multicycles,19
rsi_cluster,period_ns,1
rsi_cluster,power_mw,464.727
rsi_cluster,setup_slack_ns,0.041174
rsi_cluster,synth_cells,23300
rsi_cluster,timed_endpoints,92101
rsi_cluster,wire_length_um,1.00015e+06
rsi_cluster_compact,bench_lost_cycles_per_step,56
rsi_cluster_compact,bench_peak_end_ns,4376
rsi_cluster_compact,bench_peak_start_ns,648.5
rsi_cluster_compact,bench_read_latency_cycles,6
rsi_cluster_compact,bench_write_latency_cycles,6
rsi_cluster_compact,cell_area_um2,5972.17
rsi_cluster_compact,core_area_um2,225008
rsi_cluster_compact,die_area_um2,226840
rsi_cluster_compact,excepted_endpoints,2390
rsi_cluster_compact,exceptions,28
rsi_cluster_compact,hold_slack_ns,0.008683
rsi_cluster_compact,max_delays_ns,73
rsi_cluster_compact,multicycles,19
rsi_cluster_compact,period_ns,1
rsi_cluster_compact,power_mw,466.342
rsi_cluster_compact,setup_slack_ns,0.041697
rsi_cluster_compact,synth_cells,23300
rsi_cluster_compact,timed_endpoints,92096
rsi_cluster_compact,wire_length_um,1.02152e+06
rsi_cluster_eco1,bench_lost_cycles_per_step,56
rsi_cluster_eco1,bench_peak_end_ns,4376
rsi_cluster_eco1,bench_peak_start_ns,648.5
rsi_cluster_eco1,bench_read_latency_cycles,6
rsi_cluster_eco1,bench_write_latency_cycles,6
rsi_cluster_eco1,cell_area_um2,5913.71
rsi_cluster_eco1,core_area_um2,245262
rsi_cluster_eco1,die_area_um2,247126
rsi_cluster_eco1,excepted_endpoints,2410
rsi_cluster_eco1,exceptions,28
rsi_cluster_eco1,hold_slack_ns,0.000942
rsi_cluster_eco1,max_delays_ns,73
rsi_cluster_eco1,multicycles,19
rsi_cluster_eco1,period_ns,1
rsi_cluster_eco1,power_mw,464.766
rsi_cluster_eco1,setup_slack_ns,0.041174
rsi_cluster_eco1,synth_cells,23300
rsi_cluster_eco1,timed_endpoints,92101
rsi_cluster_eco1,wire_length_um,1.00015e+06
rsi_cluster_eco2,bench_lost_cycles_per_step,56
rsi_cluster_eco2,bench_peak_end_ns,4376
rsi_cluster_eco2,bench_peak_start_ns,648.5
rsi_cluster_eco2,bench_read_latency_cycles,6
rsi_cluster_eco2,bench_write_latency_cycles,6
rsi_cluster_eco2,cell_area_um2,5984.23
rsi_cluster_eco2,core_area_um2,225008
rsi_cluster_eco2,die_area_um2,226840
rsi_cluster_eco2,excepted_endpoints,2666
rsi_cluster_eco2,exceptions,30
rsi_cluster_eco2,hold_slack_ns,0.008683
rsi_cluster_eco2,max_delays_ns,73
rsi_cluster_eco2,multicycles,19
rsi_cluster_eco2,period_ns,1
rsi_cluster_eco2,power_mw,466.397
rsi_cluster_eco2,setup_slack_ns,0.046313
rsi_cluster_eco2,synth_cells,23337
rsi_cluster_eco2,timed_endpoints,92174
rsi_cluster_eco2,wire_length_um,1.02338e+06
rsi_cluster_eco3,bench_lost_cycles_per_step,56
rsi_cluster_eco3,bench_peak_end_ns,4376
rsi_cluster_eco3,bench_peak_start_ns,648.5
rsi_cluster_eco3,bench_read_latency_cycles,6
rsi_cluster_eco3,bench_write_latency_cycles,6
rsi_cluster_eco3,cell_area_um2,5985.19
rsi_cluster_eco3,core_area_um2,225008
rsi_cluster_eco3,die_area_um2,226840
rsi_cluster_eco3,excepted_endpoints,4506
rsi_cluster_eco3,exceptions,30
rsi_cluster_eco3,hold_slack_ns,0.008694
rsi_cluster_eco3,max_delays_ns,73
rsi_cluster_eco3,multicycles,19
rsi_cluster_eco3,period_ns,1
rsi_cluster_eco3,power_mw,466.398
rsi_cluster_eco3,setup_slack_ns,0.027182
rsi_cluster_eco3,synth_cells,23319
rsi_cluster_eco3,timed_endpoints,92174
rsi_cluster_eco3,wire_length_um,1.02348e+06
rsi_cluster_eco4,bench_lost_cycles_per_step,56
rsi_cluster_eco4,bench_peak_end_ns,4376
rsi_cluster_eco4,bench_peak_start_ns,648.5
rsi_cluster_eco4,bench_read_latency_cycles,6
rsi_cluster_eco4,bench_write_latency_cycles,6
rsi_cluster_eco4,cell_area_um2,5985.28
rsi_cluster_eco4,core_area_um2,225008
rsi_cluster_eco4,die_area_um2,226840
rsi_cluster_eco4,excepted_endpoints,5126
rsi_cluster_eco4,exceptions,30
rsi_cluster_eco4,hold_slack_ns,0.008694
rsi_cluster_eco4,max_delays_ns,73
rsi_cluster_eco4,multicycles,19
rsi_cluster_eco4,period_ns,1
rsi_cluster_eco4,power_mw,466.398
rsi_cluster_eco4,setup_slack_ns,0.027182
rsi_cluster_eco4,synth_cells,23244
rsi_cluster_eco4,timed_endpoints,92174
rsi_cluster_eco4,wire_length_um,1.02358e+06
rsi_partition,bench_lost_cycles_per_step,56
rsi_partition,bench_peak_end_ns,4376
rsi_partition,bench_peak_start_ns,648.5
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
rsi_partition,power_mw,54.8648
rsi_partition,setup_slack_ns,0.06436
rsi_partition,synth_cells,15207
rsi_partition,timed_endpoints,37920
rsi_partition,wire_length_um,189408
rsi_partition_eco1,bench_lost_cycles_per_step,56
rsi_partition_eco1,bench_peak_end_ns,4376
rsi_partition_eco1,bench_peak_start_ns,648.5
rsi_partition_eco1,bench_read_latency_cycles,6
rsi_partition_eco1,bench_write_latency_cycles,6
rsi_partition_eco1,cell_area_um2,3108.25
rsi_partition_eco1,core_area_um2,16274.3
rsi_partition_eco1,die_area_um2,16842.5
rsi_partition_eco1,excepted_endpoints,336
rsi_partition_eco1,exceptions,16
rsi_partition_eco1,hold_slack_ns,0.009505
rsi_partition_eco1,max_delays_ns,11
rsi_partition_eco1,multicycles,19
rsi_partition_eco1,period_ns,1
rsi_partition_eco1,power_mw,54.8697
rsi_partition_eco1,setup_slack_ns,0.064417
rsi_partition_eco1,synth_cells,15145
rsi_partition_eco1,timed_endpoints,38000
rsi_partition_eco1,wire_length_um,190223

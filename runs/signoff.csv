name,figure,value
reduce_partition,bench_bist_cycles,2682
reduce_partition,bench_long_latency_interval_cycles,7.86
reduce_partition,bench_result_interval_cycles,3.998
reduce_partition,bench_uncontended_latency_cycles,24
reduce_partition,bench_workload_window_end_ns,8342
reduce_partition,bench_workload_window_start_ns,2745
reduce_partition,cell_area_um2,3026.06
reduce_partition,core_area_um2,9539.55
reduce_partition,die_area_um2,9977.3
reduce_partition,excepted_endpoints,0
reduce_partition,exceptions,5
reduce_partition,hold_slack_ns,0.013207
reduce_partition,period_ns,1
reduce_partition,power_mw,20.3713
reduce_partition,setup_slack_ns,0.03537
reduce_partition,synth_cells,19211
reduce_partition,timed_endpoints,33973
reduce_partition,wire_length_um,130567
reduce_slice,bench_bist_cycles,2682
reduce_slice,bench_long_latency_interval_cycles,7.86
reduce_slice,bench_result_interval_cycles,3.998
reduce_slice,bench_uncontended_latency_cycles,24
reduce_slice,bench_workload_window_end_ns,8342
reduce_slice,bench_workload_window_start_ns,2745
reduce_slice,cell_area_um2,5682.42
reduce_slice,core_area_um2,71054.1
reduce_slice,die_area_um2,72301.9
reduce_slice,excepted_endpoints,3268
reduce_slice,exceptions,19
reduce_slice,hold_slack_ns,0.004892
reduce_slice,max_delays_ns,1
reduce_slice,period_ns,1
reduce_slice,power_mw,105.242
reduce_slice,setup_slack_ns,0.048543
reduce_slice,synth_cells,28285
reduce_slice,timed_endpoints,68008
reduce_slice,wire_length_um,345581

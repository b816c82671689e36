name,figure,value
reduce_partition,bench_bist_cycles,2682
reduce_partition,bench_long_latency_interval_cycles,7.86
reduce_partition,bench_result_interval_cycles,3.998
reduce_partition,bench_uncontended_latency_cycles,24
reduce_partition,bench_workload_window_end_ns,8342
reduce_partition,bench_workload_window_start_ns,2745
reduce_partition,cell_area_um2,3008.32
reduce_partition,core_area_um2,9549.03
reduce_partition,die_area_um2,9987.59
reduce_partition,excepted_endpoints,0
reduce_partition,exceptions,5
reduce_partition,hold_slack_ns,0.009245
reduce_partition,period_ns,1
reduce_partition,power_mw,20.295
reduce_partition,setup_slack_ns,0.027157
reduce_partition,synth_cells,19211
reduce_partition,timed_endpoints,33969
reduce_partition,wire_length_um,130389
reduce_partition_leakage,bench_bist_cycles,2682
reduce_partition_leakage,bench_long_latency_interval_cycles,7.86
reduce_partition_leakage,bench_result_interval_cycles,3.998
reduce_partition_leakage,bench_uncontended_latency_cycles,24
reduce_partition_leakage,bench_workload_window_end_ns,8342
reduce_partition_leakage,bench_workload_window_start_ns,2745
reduce_partition_leakage,cell_area_um2,3008.32
reduce_partition_leakage,core_area_um2,9549.03
reduce_partition_leakage,die_area_um2,9987.59
reduce_partition_leakage,excepted_endpoints,0
reduce_partition_leakage,exceptions,5
reduce_partition_leakage,hold_slack_ns,0.009206
reduce_partition_leakage,period_ns,1
reduce_partition_leakage,power_mw,20.2525
reduce_partition_leakage,setup_slack_ns,0.027773
reduce_partition_leakage,synth_cells,19211
reduce_partition_leakage,timed_endpoints,33969
reduce_partition_leakage,wire_length_um,130389
reduce_slice,bench_bist_cycles,2682
reduce_slice,bench_long_latency_interval_cycles,7.86
reduce_slice,bench_result_interval_cycles,3.998
reduce_slice,bench_uncontended_latency_cycles,24
reduce_slice,bench_workload_window_end_ns,8342
reduce_slice,bench_workload_window_start_ns,2745
reduce_slice,cell_area_um2,5548.26
reduce_slice,core_area_um2,70424.5
reduce_slice,die_area_um2,71646.3
reduce_slice,excepted_endpoints,3268
reduce_slice,exceptions,19
reduce_slice,hold_slack_ns,0.013067
reduce_slice,max_delays_ns,1
reduce_slice,period_ns,1
reduce_slice,power_mw,101.848
reduce_slice,setup_slack_ns,0.085569
reduce_slice,synth_cells,27492
reduce_slice,timed_endpoints,68558
reduce_slice,wire_length_um,341194
reduce_slice_leakage,bench_bist_cycles,2682
reduce_slice_leakage,bench_long_latency_interval_cycles,7.86
reduce_slice_leakage,bench_result_interval_cycles,3.998
reduce_slice_leakage,bench_uncontended_latency_cycles,24
reduce_slice_leakage,bench_workload_window_end_ns,8342
reduce_slice_leakage,bench_workload_window_start_ns,2745
reduce_slice_leakage,cell_area_um2,5548.26
reduce_slice_leakage,core_area_um2,70424.5
reduce_slice_leakage,die_area_um2,71646.3
reduce_slice_leakage,excepted_endpoints,3268
reduce_slice_leakage,exceptions,19
reduce_slice_leakage,hold_slack_ns,0.013067
reduce_slice_leakage,max_delays_ns,1
reduce_slice_leakage,period_ns,1
reduce_slice_leakage,power_mw,101.583
reduce_slice_leakage,setup_slack_ns,0.032115
reduce_slice_leakage,synth_cells,27492
reduce_slice_leakage,timed_endpoints,68558
reduce_slice_leakage,wire_length_um,341194

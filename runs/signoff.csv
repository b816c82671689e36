name,figure,value
reduce_partition,bench_bist_cycles,2682
reduce_partition,bench_long_latency_interval_cycles,7.86
reduce_partition,bench_result_interval_cycles,3.998
reduce_partition,bench_uncontended_latency_cycles,24
reduce_partition,bench_workload_window_end_ns,8342
reduce_partition,bench_workload_window_start_ns,2745
reduce_partition,cell_area_um2,3062.92
reduce_partition,core_area_um2,9665.34
reduce_partition,die_area_um2,10106.6
reduce_partition,excepted_endpoints,0
reduce_partition,exceptions,5
reduce_partition,hold_slack_ns,0.014186
reduce_partition,period_ns,1
reduce_partition,power_mw,54.9511
reduce_partition,setup_slack_ns,0.027
reduce_partition,synth_cells,19504
reduce_partition,timed_endpoints,33848
reduce_partition,wire_length_um,135146

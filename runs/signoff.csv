name,figure,value
obe,bench_ascending_levels,256
obe,bench_ascending_mops,56.2
obe,bench_descending_levels,256
obe,bench_descending_mops,56.2
obe,bench_drift_mops,100.8
obe,bench_duplicate_mops,339
obe,bench_failing_mops,339
obe,bench_fill_least_levels,256
obe,bench_fill_median_levels,267
obe,bench_fill_mops,27.7
obe,bench_latency_cycles,16
obe,bench_update_mops,254.5
obe,cell_area_um2,12383.9
obe,core_area_um2,26426.9
obe,die_area_um2,27144
obe,excepted_endpoints,188
obe,exceptions,10
obe,hold_slack_ns,0.004197
obe,max_delays_ns,1
obe,period_ns,1
obe,setup_slack_ns,0.005187
obe,synth_cells,63355
obe,timed_endpoints,53292
obe,wire_length_um,537066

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
obe,bench_grid_update_mops,256.5
obe,bench_latency_cycles,16
obe,bench_refused_ask_below_mops,333.3
obe,bench_refused_bid_above_mops,333.3
obe,bench_refused_full_side_mops,333.3
obe,bench_reg_cut_writes_wrong,0
obe,bench_status_reads_wrong,0
obe,bench_update_mops,71.5
obe,cell_area_um2,12771.7
obe,core_area_um2,27068.8
obe,die_area_um2,27794.5
obe,excepted_endpoints,188
obe,exceptions,10
obe,hold_slack_ns,0.004012
obe,max_delays_ns,1
obe,period_ns,1
obe,power_mw,73.0867
obe,setup_slack_ns,0.00815
obe,synth_cells,66468
obe,timed_endpoints,53600
obe,wire_length_um,569849

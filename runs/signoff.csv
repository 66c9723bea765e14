name,figure,value
obe,bench_latency_cycles,16
obe,bench_update_mops,661.7
obe,cell_area_um2,10562.4
obe,core_area_um2,23305.1
obe,die_area_um2,23978.8
obe,excepted_endpoints,188
obe,exceptions,10
obe,hold_slack_ns,0.00388
obe,max_delays_ns,1
obe,period_ns,1
obe,setup_slack_ns,0.005027
obe,synth_cells,52100
obe,timed_endpoints,48310
obe,wire_length_um,506885

name,figure,value
qce_slice,bench_completion_rate,1
qce_slice,bench_cycles,20139
qce_slice,bench_doorbell_rate,1
qce_slice,bench_entry_latency_cycles,11
qce_slice,bench_fetch_latency_cycles,12
qce_slice,cell_area_um2,4267.16
qce_slice,core_area_um2,9623.03
qce_slice,die_area_um2,10053.2
qce_slice,excepted_endpoints,0
qce_slice,exceptions,2
qce_slice,hold_slack_ns,0.014781
qce_slice,period_ns,1.25
qce_slice,power_mw,12.2783
qce_slice,setup_slack_ns,0.055384
qce_slice,synth_cells,22416
qce_slice,timed_endpoints,25416
qce_slice,wire_length_um,179154
qce_top,bench_completion_rate,1
qce_top,bench_cycles,20139
qce_top,bench_doorbell_rate,1
qce_top,bench_entry_latency_cycles,11
qce_top,bench_fetch_latency_cycles,12
qce_top,cell_area_um2,5696.26
qce_top,core_area_um2,123113
qce_top,die_area_um2,123113
qce_top,excepted_endpoints,1502
qce_top,exceptions,24
qce_top,hold_slack_ns,0.010208
qce_top,max_delays_ns,11.25
qce_top,period_ns,10
qce_top,power_mw,111.725
qce_top,setup_slack_ns,0.077641
qce_top,synth_cells,29322
qce_top,timed_endpoints,38062
qce_top,wire_length_um,650398
qce_top_eco,bench_completion_rate,1
qce_top_eco,bench_cycles,20139
qce_top_eco,bench_doorbell_rate,1
qce_top_eco,bench_entry_latency_cycles,11
qce_top_eco,bench_fetch_latency_cycles,12
qce_top_eco,cell_area_um2,5667.58
qce_top_eco,core_area_um2,123113
qce_top_eco,die_area_um2,123113
qce_top_eco,excepted_endpoints,1502
qce_top_eco,exceptions,24
qce_top_eco,hold_slack_ns,0.007874
qce_top_eco,max_delays_ns,11.25
qce_top_eco,period_ns,10
qce_top_eco,power_mw,112.211
qce_top_eco,setup_slack_ns,0.090146
qce_top_eco,synth_cells,28860
qce_top_eco,timed_endpoints,38194
qce_top_eco,wire_length_um,649542

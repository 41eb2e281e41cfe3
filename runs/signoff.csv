name,figure,value
qce_slice,bench_completion_rate,1
qce_slice,bench_cycles,20139
qce_slice,bench_doorbell_rate,1
qce_slice,bench_entry_latency_cycles,11
qce_slice,bench_fetch_latency_cycles,12
qce_slice,cell_area_um2,4231.5
qce_slice,core_area_um2,9623.03
qce_slice,die_area_um2,10053.2
qce_slice,excepted_endpoints,0
qce_slice,exceptions,2
qce_slice,hold_slack_ns,0.01453
qce_slice,period_ns,1.25
qce_slice,power_mw,12.2316
qce_slice,setup_slack_ns,0.054978
qce_slice,synth_cells,22121
qce_slice,timed_endpoints,25288
qce_slice,wire_length_um,175597

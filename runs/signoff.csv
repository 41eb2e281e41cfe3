name,figure,value
qce_slice,bench_completion_rate,1
qce_slice,bench_cycles,20219
qce_slice,bench_doorbell_rate,1
qce_slice,bench_entry_latency_cycles,11
qce_slice,bench_fetch_latency_cycles,12
qce_slice,cell_area_um2,3522.21
qce_slice,core_area_um2,8272.52
qce_slice,die_area_um2,8670.14
qce_slice,excepted_endpoints,0
qce_slice,exceptions,2
qce_slice,hold_slack_ns,0.015898
qce_slice,period_ns,1.25
qce_slice,power_mw,5.5439
qce_slice,setup_slack_ns,0.078033
qce_slice,synth_cells,14492
qce_slice,timed_endpoints,25518
qce_slice,wire_length_um,141783
qce_slice_g900,bench_completion_rate,1
qce_slice_g900,bench_cycles,20219
qce_slice_g900,bench_doorbell_rate,1
qce_slice_g900,bench_entry_latency_cycles,11
qce_slice_g900,bench_fetch_latency_cycles,12
qce_slice_g900,cell_area_um2,3572.76
qce_slice_g900,core_area_um2,8272.52
qce_slice_g900,die_area_um2,8670.14
qce_slice_g900,excepted_endpoints,0
qce_slice_g900,exceptions,2
qce_slice_g900,hold_slack_ns,0.014944
qce_slice_g900,period_ns,1.111
qce_slice_g900,setup_slack_ns,0.046798
qce_slice_g900,synth_cells,14563
qce_slice_g900,timed_endpoints,25518
qce_slice_g900,wire_length_um,143013
qce_top,bench_completion_rate,1
qce_top,bench_cycles,20219
qce_top,bench_doorbell_rate,1
qce_top,bench_entry_latency_cycles,11
qce_top,bench_fetch_latency_cycles,12
qce_top,cell_area_um2,5505.69
qce_top,core_area_um2,108729
qce_top,die_area_um2,108729
qce_top,excepted_endpoints,1502
qce_top,exceptions,24
qce_top,hold_slack_ns,0.013446
qce_top,max_delays_ns,11.25
qce_top,period_ns,10
qce_top,power_mw,58.1139
qce_top,setup_slack_ns,0.087582
qce_top,synth_cells,28921
qce_top,timed_endpoints,38194
qce_top,wire_length_um,638013
qce_top_g900,bench_completion_rate,1
qce_top_g900,bench_cycles,20219
qce_top_g900,bench_doorbell_rate,1
qce_top_g900,bench_entry_latency_cycles,11
qce_top_g900,bench_fetch_latency_cycles,12
qce_top_g900,cell_area_um2,5498.89
qce_top_g900,core_area_um2,108729
qce_top_g900,die_area_um2,108729
qce_top_g900,excepted_endpoints,1502
qce_top_g900,exceptions,24
qce_top_g900,hold_slack_ns,0.012641
qce_top_g900,max_delays_ns,11.111
qce_top_g900,period_ns,10
qce_top_g900,power_mw,13.7425
qce_top_g900,setup_slack_ns,0.02484
qce_top_g900,synth_cells,27961
qce_top_g900,timed_endpoints,38194
qce_top_g900,wire_length_um,625344

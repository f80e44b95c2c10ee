name,figure,value
hje,bench_probe_latency_cycles,15
hje,bench_slice_tuples_per_kcycle,1000
hje,bench_slice_tuples_random_per_kcycle,947
hje,cell_area_um2,7799.7
hje,core_area_um2,107256
hje,die_area_um2,110109
hje,excepted_endpoints,572
hje,exceptions,20
hje,hold_slack_ns,0.008781
hje,max_delays_ns,10.833
hje,period_ns,0.833
hje,power_mw,331.194
hje,setup_slack_ns,0.030512
hje,synth_cells,34196
hje,timed_endpoints,53742
hje,wire_length_um,608284
hje_eco,bench_probe_latency_cycles,15
hje_eco,bench_slice_tuples_per_kcycle,1000
hje_eco,bench_slice_tuples_random_per_kcycle,947
hje_eco,cell_area_um2,8024.09
hje_eco,core_area_um2,107256
hje_eco,die_area_um2,110109
hje_eco,eco_cells_changed,1199
hje_eco,excepted_endpoints,572
hje_eco,exceptions,20
hje_eco,hold_slack_ns,0.004074
hje_eco,max_delays_ns,10.833
hje_eco,period_ns,0.833
hje_eco,power_mw,332.042
hje_eco,setup_slack_ns,0.015352
hje_eco,synth_cells,34196
hje_eco,timed_endpoints,53742
hje_eco,wire_length_um,712421
hje_slice,bench_probe_latency_cycles,15
hje_slice,bench_slice_tuples_per_kcycle,1000
hje_slice,bench_slice_tuples_random_per_kcycle,947
hje_slice,cell_area_um2,4921.19
hje_slice,core_area_um2,18102.5
hje_slice,die_area_um2,19311.9
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.009785
hje_slice,period_ns,0.833
hje_slice,power_mw,49.2185
hje_slice,setup_slack_ns,0.060383
hje_slice,synth_cells,21282
hje_slice,timed_endpoints,33362
hje_slice,wire_length_um,251532

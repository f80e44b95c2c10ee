name,figure,value
hje,bench_probe_latency_cycles,15
hje,bench_slice_tuples_per_kcycle,1000
hje,bench_slice_tuples_random_per_kcycle,947
hje,cell_area_um2,7426.29
hje,core_area_um2,103553
hje,die_area_um2,106649
hje,excepted_endpoints,572
hje,exceptions,20
hje,hold_slack_ns,0.00995
hje,max_delays_ns,10.833
hje,period_ns,0.833
hje,power_mw,331.694
hje,setup_slack_ns,0.02648
hje,synth_cells,34190
hje,timed_endpoints,53742
hje,wire_length_um,612002
hje_4way,bench_probe_latency_cycles,15
hje_4way,bench_slice_tuples_per_kcycle,1000
hje_4way,bench_slice_tuples_random_per_kcycle,922
hje_4way,cell_area_um2,7551.05
hje_4way,core_area_um2,122835
hje_4way,die_area_um2,126419
hje_4way,excepted_endpoints,572
hje_4way,exceptions,20
hje_4way,hold_slack_ns,0.007984
hje_4way,max_delays_ns,10.833
hje_4way,period_ns,0.833
hje_4way,power_mw,387.042
hje_4way,setup_slack_ns,0.045744
hje_4way,synth_cells,34239
hje_4way,timed_endpoints,53742
hje_4way,wire_length_um,633063
hje_4way_slice,bench_probe_latency_cycles,15
hje_4way_slice,bench_slice_tuples_per_kcycle,1000
hje_4way_slice,bench_slice_tuples_random_per_kcycle,922
hje_4way_slice,cell_area_um2,5024.43
hje_4way_slice,core_area_um2,21082
hje_4way_slice,die_area_um2,22403.3
hje_4way_slice,excepted_endpoints,0
hje_4way_slice,exceptions,2
hje_4way_slice,hold_slack_ns,0.010968
hje_4way_slice,period_ns,0.833
hje_4way_slice,power_mw,63.0215
hje_4way_slice,setup_slack_ns,0.099834
hje_4way_slice,synth_cells,22282
hje_4way_slice,timed_endpoints,37018
hje_4way_slice,wire_length_um,307322
hje_eco,bench_probe_latency_cycles,15
hje_eco,bench_slice_tuples_per_kcycle,1000
hje_eco,bench_slice_tuples_random_per_kcycle,947
hje_eco,cell_area_um2,7607.28
hje_eco,core_area_um2,103553
hje_eco,die_area_um2,106649
hje_eco,eco_cells_changed,1261
hje_eco,excepted_endpoints,572
hje_eco,exceptions,20
hje_eco,hold_slack_ns,0.007331
hje_eco,max_delays_ns,10.833
hje_eco,period_ns,0.833
hje_eco,power_mw,332.426
hje_eco,setup_slack_ns,0.026101
hje_eco,synth_cells,34190
hje_eco,timed_endpoints,53742
hje_eco,wire_length_um,712924
hje_slice,bench_probe_latency_cycles,15
hje_slice,bench_slice_tuples_per_kcycle,1000
hje_slice,bench_slice_tuples_random_per_kcycle,947
hje_slice,cell_area_um2,4564.12
hje_slice,core_area_um2,17279.5
hje_slice,die_area_um2,18472
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.010806
hje_slice,period_ns,0.833
hje_slice,power_mw,49.2973
hje_slice,setup_slack_ns,0.104524
hje_slice,synth_cells,21282
hje_slice,timed_endpoints,33362
hje_slice,wire_length_um,251300

name,figure,value
hje,bench_probe_latency_cycles,15
hje,bench_slice_tuples_per_kcycle,1000
hje,bench_slice_tuples_random_per_kcycle,947
hje,cell_area_um2,7334.41
hje,core_area_um2,105081
hje,die_area_um2,108487
hje,excepted_endpoints,572
hje,exceptions,20
hje,hold_slack_ns,0.009517
hje,max_delays_ns,10.833
hje,period_ns,0.833
hje,power_mw,331.564
hje,setup_slack_ns,0.047748
hje,synth_cells,34226
hje,timed_endpoints,53742
hje,wire_length_um,616417
hje_4way,bench_probe_latency_cycles,15
hje_4way,bench_slice_tuples_per_kcycle,1000
hje_4way,bench_slice_tuples_random_per_kcycle,922
hje_4way,cell_area_um2,7490.08
hje_4way,core_area_um2,123442
hje_4way,die_area_um2,127160
hje_4way,excepted_endpoints,572
hje_4way,exceptions,20
hje_4way,hold_slack_ns,0.008907
hje_4way,max_delays_ns,10.833
hje_4way,period_ns,0.833
hje_4way,power_mw,385.857
hje_4way,setup_slack_ns,0.016446
hje_4way,synth_cells,34049
hje_4way,timed_endpoints,53742
hje_4way,wire_length_um,631386
hje_4way_slice,bench_probe_latency_cycles,15
hje_4way_slice,bench_slice_tuples_per_kcycle,1000
hje_4way_slice,bench_slice_tuples_random_per_kcycle,922
hje_4way_slice,cell_area_um2,5138.52
hje_4way_slice,core_area_um2,21301.3
hje_4way_slice,die_area_um2,22624.4
hje_4way_slice,excepted_endpoints,0
hje_4way_slice,exceptions,2
hje_4way_slice,hold_slack_ns,0.009825
hje_4way_slice,period_ns,0.833
hje_4way_slice,power_mw,62.7837
hje_4way_slice,setup_slack_ns,0.101792
hje_4way_slice,synth_cells,23409
hje_4way_slice,timed_endpoints,37914
hje_4way_slice,wire_length_um,291153
hje_eco,bench_probe_latency_cycles,15
hje_eco,bench_slice_tuples_per_kcycle,1000
hje_eco,bench_slice_tuples_random_per_kcycle,947
hje_eco,cell_area_um2,7517.39
hje_eco,core_area_um2,105081
hje_eco,die_area_um2,108487
hje_eco,eco_cells_changed,1274
hje_eco,excepted_endpoints,572
hje_eco,exceptions,20
hje_eco,hold_slack_ns,0.005656
hje_eco,max_delays_ns,10.833
hje_eco,period_ns,0.833
hje_eco,power_mw,332.311
hje_eco,setup_slack_ns,0.011376
hje_eco,synth_cells,34226
hje_eco,timed_endpoints,53742
hje_eco,wire_length_um,718829
hje_slice,bench_probe_latency_cycles,15
hje_slice,bench_slice_tuples_per_kcycle,1000
hje_slice,bench_slice_tuples_random_per_kcycle,947
hje_slice,cell_area_um2,4673.5
hje_slice,core_area_um2,17542.7
hje_slice,die_area_um2,18746.4
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.009408
hje_slice,period_ns,0.833
hje_slice,power_mw,49.347
hje_slice,setup_slack_ns,0.105172
hje_slice,synth_cells,21918
hje_slice,timed_endpoints,34258
hje_slice,wire_length_um,259106

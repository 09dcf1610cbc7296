name,figure,value
mie,bench_cycles,42351
mie,bench_cycles_per_chunk,64.06
mie,bench_cycles_per_chunk_latency_150,64.16
mie,bench_cycles_per_chunk_latency_60,64.14
mie,bench_read_forward_cycles,3
mie,bench_single_id_cycles_per_chunk,74
mie,bench_verdict_cycles,7
mie,bench_workload_from_ns,7411
mie,bench_workload_to_ns,38761.1
mie,cell_area_um2,11730.8
mie,core_area_um2,42512.9
mie,die_area_um2,44425.8
mie,excepted_endpoints,0
mie,exceptions,1
mie,hold_slack_ns,0.000743
mie,period_ns,0.943
mie,power_mw,119.284
mie,setup_slack_ns,0.002439
mie,synth_cells,67425
mie,timed_endpoints,64685
mie,wire_length_um,780515
mie_eco,bench_cycles,42351
mie_eco,bench_cycles_per_chunk,64.06
mie_eco,bench_cycles_per_chunk_latency_150,64.16
mie_eco,bench_cycles_per_chunk_latency_60,64.14
mie_eco,bench_read_forward_cycles,3
mie_eco,bench_single_id_cycles_per_chunk,74
mie_eco,bench_verdict_cycles,7
mie_eco,bench_workload_from_ns,7411
mie_eco,bench_workload_to_ns,38761.1
mie_eco,cell_area_um2,11733.4
mie_eco,core_area_um2,42512.9
mie_eco,die_area_um2,44425.8
mie_eco,eco_cells_removed,0
mie_eco,eco_cells_resized,81
mie_eco,eco_cells_touched,846
mie_eco,eco_nets_rerouted,5527
mie_eco,excepted_endpoints,0
mie_eco,exceptions,1
mie_eco,hold_slack_ns,0.000762
mie_eco,period_ns,0.943
mie_eco,power_mw,119.37
mie_eco,setup_slack_ns,0.006522
mie_eco,synth_cells,67425
mie_eco,timed_endpoints,64685
mie_eco,wire_length_um,796596

name,figure,value
mie,bench_cycles,42493
mie,bench_cycles_per_chunk,64.39
mie,bench_read_forward_cycles,3
mie,bench_verdict_cycles,7
mie,bench_workload_from_ns,7400.7
mie,bench_workload_to_ns,38912
mie,cell_area_um2,10897.3
mie,core_area_um2,42512.9
mie,die_area_um2,44425.8
mie,excepted_endpoints,0
mie,exceptions,1
mie,hold_slack_ns,-0.018461
mie,period_ns,0.943
mie,power_mw,118.292
mie,setup_slack_ns,-0.042222
mie,synth_cells,64137
mie,timed_endpoints,60070
mie,wire_length_um,744868

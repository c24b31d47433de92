name,figure,value
hrm,bench_admit_latency_cycles,7
hrm,bench_cycles,4046
hrm,bench_updates_per_ns,3.4014
hrm,cell_area_um2,9085.48
hrm,core_area_um2,17729.3
hrm,die_area_um2,18923.7
hrm,excepted_endpoints,0
hrm,exceptions,1
hrm,hold_slack_ns,0.008371
hrm,period_ns,1.176
hrm,power_mw,58.8953
hrm,setup_slack_ns,0.020144
hrm,synth_cells,52362
hrm,timed_endpoints,58012
hrm,wire_length_um,430100

name,figure,value
hrm,bench_admit_latency_cycles,7
hrm,bench_cycles,4046
hrm,bench_updates_per_ns,3.4014
hrm,cell_area_um2,9443.73
hrm,core_area_um2,17729.3
hrm,die_area_um2,18923.7
hrm,excepted_endpoints,0
hrm,exceptions,1
hrm,hold_slack_ns,0.009862
hrm,period_ns,1.176
hrm,power_mw,59.3519
hrm,setup_slack_ns,0.024465
hrm,synth_cells,53634
hrm,timed_endpoints,58375
hrm,wire_length_um,526115

name,figure,value
hrm,bench_admit_latency_cycles,7
hrm,bench_cycles,4046
hrm,bench_updates_per_ns,3.4014
hrm,cell_area_um2,8876.32
hrm,core_area_um2,17286
hrm,die_area_um2,18465.5
hrm,excepted_endpoints,0
hrm,exceptions,2
hrm,hold_slack_ns,0.009434
hrm,period_ns,1.176
hrm,power_mw,58.6526
hrm,setup_slack_ns,0.015999
hrm,synth_cells,51568
hrm,timed_endpoints,46326
hrm,wire_length_um,422085

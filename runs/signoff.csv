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
hrm_950,bench_admit_latency_cycles,7
hrm_950,bench_cycles,4046
hrm_950,bench_updates_per_ns,3.8001
hrm_950,cell_area_um2,9162.7
hrm_950,core_area_um2,17729.3
hrm_950,die_area_um2,18923.7
hrm_950,excepted_endpoints,0
hrm_950,exceptions,1
hrm_950,hold_slack_ns,0.009645
hrm_950,period_ns,1.0526
hrm_950,power_mw,66.1725
hrm_950,setup_slack_ns,0.027126
hrm_950,synth_cells,52921
hrm_950,timed_endpoints,58575
hrm_950,wire_length_um,443715
hrm_lp,bench_admit_latency_cycles,7
hrm_lp,bench_cycles,4046
hrm_lp,bench_updates_per_ns,3.4014
hrm_lp,cell_area_um2,8983.34
hrm_lp,core_area_um2,17729.3
hrm_lp,die_area_um2,18923.7
hrm_lp,excepted_endpoints,0
hrm_lp,exceptions,1
hrm_lp,hold_slack_ns,0.008732
hrm_lp,period_ns,1.176
hrm_lp,power_mw,34.0682
hrm_lp,setup_slack_ns,0.025293
hrm_lp,synth_cells,52439
hrm_lp,timed_endpoints,58423
hrm_lp,wire_length_um,438337
hrm_pfc,bench_admit_latency_cycles,7
hrm_pfc,bench_cycles,4046
hrm_pfc,bench_updates_per_ns,3.4014
hrm_pfc,cell_area_um2,9205.71
hrm_pfc,core_area_um2,17729.3
hrm_pfc,die_area_um2,18923.7
hrm_pfc,excepted_endpoints,0
hrm_pfc,exceptions,1
hrm_pfc,hold_slack_ns,0.008247
hrm_pfc,period_ns,1.176
hrm_pfc,power_mw,59.0783
hrm_pfc,setup_slack_ns,0.020391
hrm_pfc,synth_cells,53634
hrm_pfc,timed_endpoints,58375
hrm_pfc,wire_length_um,444443
hrm_spare,bench_admit_latency_cycles,7
hrm_spare,bench_cycles,4046
hrm_spare,bench_updates_per_ns,3.4014
hrm_spare,cell_area_um2,9136.32
hrm_spare,core_area_um2,17729.3
hrm_spare,die_area_um2,18923.7
hrm_spare,excepted_endpoints,0
hrm_spare,exceptions,1
hrm_spare,hold_slack_ns,0.010327
hrm_spare,period_ns,1.176
hrm_spare,power_mw,34.1621
hrm_spare,setup_slack_ns,0.022398
hrm_spare,synth_cells,52505
hrm_spare,timed_endpoints,58623
hrm_spare,wire_length_um,444401

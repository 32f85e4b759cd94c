name,figure,value
pelmo_mmp,bench_quote_entries_per_cycle,1.24
pelmo_mmp,bench_uncontended_grant_cycles,6
pelmo_mmp,cell_area_um2,12531.4
pelmo_mmp,core_area_um2,68014.4
pelmo_mmp,die_area_um2,70334.4
pelmo_mmp,excepted_endpoints,4
pelmo_mmp,exceptions,6
pelmo_mmp,hold_slack_ns,0.007723
pelmo_mmp,max_delays_ns,0.941
pelmo_mmp,period_ns,0.941
pelmo_mmp,power_mw,188.299
pelmo_mmp,setup_slack_ns,0.032604
pelmo_mmp,synth_cells,59223
pelmo_mmp,timed_endpoints,70306
pelmo_mmp,wire_length_um,1.3234e+06
pelmo_mmp_1150,bench_quote_entries_per_cycle,1.242
pelmo_mmp_1150,bench_uncontended_grant_cycles,6
pelmo_mmp_1150,cell_area_um2,12571.2
pelmo_mmp_1150,core_area_um2,68014.4
pelmo_mmp_1150,die_area_um2,70334.4
pelmo_mmp_1150,excepted_endpoints,4
pelmo_mmp_1150,exceptions,6
pelmo_mmp_1150,hold_slack_ns,0.006926
pelmo_mmp_1150,max_delays_ns,0.87
pelmo_mmp_1150,period_ns,0.87
pelmo_mmp_1150,power_mw,205.335
pelmo_mmp_1150,setup_slack_ns,0.02855
pelmo_mmp_1150,synth_cells,60039
pelmo_mmp_1150,timed_endpoints,70862
pelmo_mmp_1150,wire_length_um,1.32925e+06
pelmo_mmp_eco1,bench_quote_entries_per_cycle,1.242
pelmo_mmp_eco1,bench_uncontended_grant_cycles,6
pelmo_mmp_eco1,cell_area_um2,12531.5
pelmo_mmp_eco1,core_area_um2,68014.4
pelmo_mmp_eco1,die_area_um2,70334.4
pelmo_mmp_eco1,excepted_endpoints,4
pelmo_mmp_eco1,exceptions,6
pelmo_mmp_eco1,hold_slack_ns,0.007723
pelmo_mmp_eco1,max_delays_ns,0.941
pelmo_mmp_eco1,period_ns,0.941
pelmo_mmp_eco1,power_mw,188.989
pelmo_mmp_eco1,setup_slack_ns,0.032608
pelmo_mmp_eco1,synth_cells,59331
pelmo_mmp_eco1,timed_endpoints,70306
pelmo_mmp_eco1,wire_length_um,1.32345e+06
pelmo_mmp_eco2,bench_quote_entries_per_cycle,1.242
pelmo_mmp_eco2,bench_uncontended_grant_cycles,6
pelmo_mmp_eco2,cell_area_um2,12511.9
pelmo_mmp_eco2,core_area_um2,68014.4
pelmo_mmp_eco2,die_area_um2,70334.4
pelmo_mmp_eco2,excepted_endpoints,4
pelmo_mmp_eco2,exceptions,6
pelmo_mmp_eco2,hold_slack_ns,0.004836
pelmo_mmp_eco2,max_delays_ns,0.941
pelmo_mmp_eco2,period_ns,0.941
pelmo_mmp_eco2,power_mw,189.378
pelmo_mmp_eco2,setup_slack_ns,0.035715
pelmo_mmp_eco2,synth_cells,60161
pelmo_mmp_eco2,timed_endpoints,70862
pelmo_mmp_eco2,wire_length_um,1.35009e+06

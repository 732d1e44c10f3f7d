name,figure,value
nnd,bench_cycles,37015
nnd,bench_first_llr_cycles,15
nnd,bench_pass_cycles,4608
nnd,cell_area_um2,3724.23
nnd,core_area_um2,24734.7
nnd,die_area_um2,26150.2
nnd,excepted_endpoints,8
nnd,exceptions,9
nnd,hold_slack_ns,0.002268
nnd,max_delays_ns,12.727
nnd,period_ns,0.909
nnd,power_mw,59.4988
nnd,setup_slack_ns,0.027434
nnd,sustained_llr_per_cycle,0.995921
nnd,synth_cells,21173
nnd,timed_endpoints,22959
nnd,wire_length_um,180196
nnd_1250,bench_cycles,37015
nnd_1250,bench_first_llr_cycles,15
nnd_1250,bench_pass_cycles,4608
nnd_1250,cell_area_um2,3803.37
nnd_1250,core_area_um2,24734.7
nnd_1250,die_area_um2,26150.2
nnd_1250,excepted_endpoints,8
nnd_1250,exceptions,9
nnd_1250,hold_slack_ns,0.005228
nnd_1250,max_delays_ns,12.4
nnd_1250,period_ns,0.8
nnd_1250,power_mw,68.1964
nnd_1250,setup_slack_ns,0.013976
nnd_1250,sustained_llr_per_cycle,0.995921
nnd_1250,synth_cells,22075
nnd_1250,timed_endpoints,22965
nnd_1250,wire_length_um,184475
nnd_1250_eco2,bench_cycles,37015
nnd_1250_eco2,bench_first_llr_cycles,15
nnd_1250_eco2,bench_pass_cycles,4608
nnd_1250_eco2,cell_area_um2,3803.37
nnd_1250_eco2,core_area_um2,24734.7
nnd_1250_eco2,die_area_um2,26150.2
nnd_1250_eco2,excepted_endpoints,8
nnd_1250_eco2,exceptions,9
nnd_1250_eco2,hold_slack_ns,0.005221
nnd_1250_eco2,max_delays_ns,12.4
nnd_1250_eco2,period_ns,0.8
nnd_1250_eco2,power_mw,68.1998
nnd_1250_eco2,setup_slack_ns,0.008518
nnd_1250_eco2,sustained_llr_per_cycle,0.995921
nnd_1250_eco2,synth_cells,21627
nnd_1250_eco2,timed_endpoints,22973
nnd_1250_eco2,wire_length_um,185746
nnd_eco2,bench_cycles,37015
nnd_eco2,bench_first_llr_cycles,15
nnd_eco2,bench_pass_cycles,4608
nnd_eco2,cell_area_um2,3724.23
nnd_eco2,core_area_um2,24734.7
nnd_eco2,die_area_um2,26150.2
nnd_eco2,excepted_endpoints,8
nnd_eco2,exceptions,9
nnd_eco2,hold_slack_ns,0.002431
nnd_eco2,max_delays_ns,12.727
nnd_eco2,period_ns,0.909
nnd_eco2,power_mw,59.5022
nnd_eco2,setup_slack_ns,0.027576
nnd_eco2,sustained_llr_per_cycle,0.995921
nnd_eco2,synth_cells,21068
nnd_eco2,timed_endpoints,22967
nnd_eco2,wire_length_um,181661

name,figure,value
nnd,bench_cycles,37015
nnd,bench_first_llr_cycles,15
nnd,bench_pass_cycles,4608
nnd,cell_area_um2,3725.41
nnd,core_area_um2,24734.7
nnd,die_area_um2,26150.2
nnd,excepted_endpoints,8
nnd,exceptions,9
nnd,hold_slack_ns,0.005152
nnd,max_delays_ns,12.727
nnd,period_ns,0.909
nnd,power_mw,39.2399
nnd,setup_slack_ns,0.020197
nnd,sustained_llr_per_cycle,0.995921
nnd,synth_cells,21126
nnd,timed_endpoints,23012
nnd,wire_length_um,179481
nnd_1250,bench_cycles,37015
nnd_1250,bench_first_llr_cycles,15
nnd_1250,bench_pass_cycles,4608
nnd_1250,cell_area_um2,3792.88
nnd_1250,core_area_um2,24734.7
nnd_1250,die_area_um2,26150.2
nnd_1250,excepted_endpoints,8
nnd_1250,exceptions,9
nnd_1250,hold_slack_ns,0.004107
nnd_1250,max_delays_ns,12.4
nnd_1250,period_ns,0.8
nnd_1250,power_mw,45.1596
nnd_1250,setup_slack_ns,0.018505
nnd_1250,sustained_llr_per_cycle,0.995921
nnd_1250,synth_cells,22062
nnd_1250,timed_endpoints,23012
nnd_1250,wire_length_um,186444

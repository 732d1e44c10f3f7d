name,figure,value
nnd,bench_cycles,37015
nnd,bench_first_llr_cycles,15
nnd,bench_pass_cycles,4608
nnd,cell_area_um2,3712.59
nnd,core_area_um2,24734.7
nnd,die_area_um2,26150.2
nnd,excepted_endpoints,26
nnd,exceptions,11
nnd,hold_slack_ns,0.006768
nnd,max_delays_ns,12.727
nnd,period_ns,0.909
nnd,power_mw,39.2792
nnd,setup_slack_ns,0.027273
nnd,sustained_llr_per_cycle,0.995921
nnd,synth_cells,21181
nnd,timed_endpoints,23000
nnd,wire_length_um,178544
nnd_1250,bench_cycles,37015
nnd_1250,bench_first_llr_cycles,15
nnd_1250,bench_pass_cycles,4608
nnd_1250,cell_area_um2,3788.77
nnd_1250,core_area_um2,24734.7
nnd_1250,die_area_um2,26150.2
nnd_1250,excepted_endpoints,26
nnd_1250,exceptions,11
nnd_1250,hold_slack_ns,0.007103
nnd_1250,max_delays_ns,12.4
nnd_1250,period_ns,0.8
nnd_1250,power_mw,45.3192
nnd_1250,setup_slack_ns,0.017552
nnd_1250,sustained_llr_per_cycle,0.995921
nnd_1250,synth_cells,22164
nnd_1250,timed_endpoints,23006
nnd_1250,wire_length_um,183376

name,figure,value
nnd,bench_cycles,37015
nnd,bench_first_llr_cycles,15
nnd,bench_pass_cycles,4608
nnd,cell_area_um2,3664.35
nnd,core_area_um2,24734.7
nnd,die_area_um2,26150.2
nnd,excepted_endpoints,8
nnd,exceptions,9
nnd,hold_slack_ns,0.004343
nnd,max_delays_ns,12.727
nnd,period_ns,0.909
nnd,power_mw,59.2602
nnd,setup_slack_ns,0.022506
nnd,sustained_llr_per_cycle,0.995921
nnd,synth_cells,21089
nnd,timed_endpoints,22752
nnd,wire_length_um,177195
nnd_1250,bench_cycles,37015
nnd_1250,bench_first_llr_cycles,15
nnd_1250,bench_pass_cycles,4608
nnd_1250,cell_area_um2,3753.66
nnd_1250,core_area_um2,24734.7
nnd_1250,die_area_um2,26150.2
nnd_1250,excepted_endpoints,8
nnd_1250,exceptions,9
nnd_1250,hold_slack_ns,0.007497
nnd_1250,max_delays_ns,12.4
nnd_1250,period_ns,0.8
nnd_1250,power_mw,67.8574
nnd_1250,setup_slack_ns,0.016313
nnd_1250,sustained_llr_per_cycle,0.995921
nnd_1250,synth_cells,21949
nnd_1250,timed_endpoints,22752
nnd_1250,wire_length_um,184533
nnd_1250_eco1,bench_cycles,37015
nnd_1250_eco1,bench_first_llr_cycles,15
nnd_1250_eco1,bench_pass_cycles,4608
nnd_1250_eco1,cell_area_um2,3772.49
nnd_1250_eco1,core_area_um2,24734.7
nnd_1250_eco1,die_area_um2,26150.2
nnd_1250_eco1,excepted_endpoints,8
nnd_1250_eco1,exceptions,9
nnd_1250_eco1,hold_slack_ns,0.009713
nnd_1250_eco1,max_delays_ns,12.4
nnd_1250_eco1,period_ns,0.8
nnd_1250_eco1,power_mw,67.914
nnd_1250_eco1,setup_slack_ns,0.015396
nnd_1250_eco1,sustained_llr_per_cycle,0.995921
nnd_1250_eco1,synth_cells,22362
nnd_1250_eco1,timed_endpoints,22827
nnd_1250_eco1,wire_length_um,187141
nnd_eco1,bench_cycles,37015
nnd_eco1,bench_first_llr_cycles,15
nnd_eco1,bench_pass_cycles,4608
nnd_eco1,cell_area_um2,3681.8
nnd_eco1,core_area_um2,24734.7
nnd_eco1,die_area_um2,26150.2
nnd_eco1,excepted_endpoints,8
nnd_eco1,exceptions,9
nnd_eco1,hold_slack_ns,0.008936
nnd_eco1,max_delays_ns,12.727
nnd_eco1,period_ns,0.909
nnd_eco1,power_mw,59.3125
nnd_eco1,setup_slack_ns,0.021189
nnd_eco1,sustained_llr_per_cycle,0.995921
nnd_eco1,synth_cells,21650
nnd_eco1,timed_endpoints,22827
nnd_eco1,wire_length_um,179742

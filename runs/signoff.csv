name,figure,value
coreg,bench_line_cycles,272
coreg,cell_area_um2,562413
coreg,core_area_um2,5.13902e+06
coreg,die_area_um2,5.23772e+06
coreg,excepted_endpoints,1548
coreg,exceptions,10
coreg,hold_slack_ns,0.078916
coreg,max_delays_ns,36
coreg,period_ns,12
coreg,power_mw,102.915
coreg,setup_slack_ns,0.768199
coreg,synth_cells,36518
coreg,timed_endpoints,32324
coreg,wire_length_um,2.73876e+06
coreg_100,bench_line_cycles,272
coreg_100,cell_area_um2,571178
coreg_100,core_area_um2,5.13902e+06
coreg_100,die_area_um2,5.23772e+06
coreg_100,excepted_endpoints,1550
coreg_100,exceptions,10
coreg_100,hold_slack_ns,0.109462
coreg_100,max_delays_ns,66
coreg_100,period_ns,10
coreg_100,power_mw,124.484
coreg_100,setup_slack_ns,0.294158
coreg_100,synth_cells,39092
coreg_100,timed_endpoints,32789
coreg_100,wire_length_um,2.91586e+06
coreg_cuts,bench_line_cycles,272
coreg_cuts,cell_area_um2,562580
coreg_cuts,core_area_um2,5.13902e+06
coreg_cuts,die_area_um2,5.23772e+06
coreg_cuts,excepted_endpoints,1548
coreg_cuts,exceptions,10
coreg_cuts,hold_slack_ns,0.078591
coreg_cuts,max_delays_ns,36
coreg_cuts,period_ns,12
coreg_cuts,power_mw,102.921
coreg_cuts,setup_slack_ns,0.767518
coreg_cuts,synth_cells,36161
coreg_cuts,timed_endpoints,32324
coreg_cuts,wire_length_um,2.74199e+06
coreg_eco,bench_line_cycles,272
coreg_eco,cell_area_um2,562580
coreg_eco,core_area_um2,5.13902e+06
coreg_eco,die_area_um2,5.23772e+06
coreg_eco,excepted_endpoints,1548
coreg_eco,exceptions,10
coreg_eco,hold_slack_ns,0.078104
coreg_eco,max_delays_ns,36
coreg_eco,period_ns,12
coreg_eco,power_mw,102.922
coreg_eco,setup_slack_ns,0.768199
coreg_eco,synth_cells,36161
coreg_eco,timed_endpoints,32324
coreg_eco,wire_length_um,2.74199e+06
coreg_em,bench_line_cycles,272
coreg_em,cell_area_um2,562580
coreg_em,core_area_um2,5.13902e+06
coreg_em,die_area_um2,5.23772e+06
coreg_em,excepted_endpoints,1548
coreg_em,exceptions,10
coreg_em,hold_slack_ns,0.078104
coreg_em,max_delays_ns,36
coreg_em,period_ns,12
coreg_em,power_mw,102.922
coreg_em,setup_slack_ns,0.768199
coreg_em,synth_cells,36161
coreg_em,timed_endpoints,32324
coreg_em,wire_length_um,2.74199e+06
coreg_v2,bench_line_cycles,272
coreg_v2,cell_area_um2,598196
coreg_v2,core_area_um2,5.13902e+06
coreg_v2,die_area_um2,5.23772e+06
coreg_v2,excepted_endpoints,1548
coreg_v2,exceptions,10
coreg_v2,hold_slack_ns,0.118551
coreg_v2,max_delays_ns,36
coreg_v2,period_ns,12
coreg_v2,power_mw,106.992
coreg_v2,setup_slack_ns,0.116158
coreg_v2,synth_cells,36161
coreg_v2,timed_endpoints,32324
coreg_v2,wire_length_um,2.94765e+06
coreg_v21,bench_line_cycles,272
coreg_v21,cell_area_um2,576422
coreg_v21,core_area_um2,5.13902e+06
coreg_v21,die_area_um2,5.23772e+06
coreg_v21,excepted_endpoints,1550
coreg_v21,exceptions,10
coreg_v21,hold_slack_ns,0.099163
coreg_v21,max_delays_ns,36
coreg_v21,period_ns,12
coreg_v21,power_mw,103.919
coreg_v21,setup_slack_ns,0.410211
coreg_v21,synth_cells,36161
coreg_v21,timed_endpoints,32325
coreg_v21,wire_length_um,2.89763e+06
coreg_v22,bench_line_cycles,272
coreg_v22,cell_area_um2,558404
coreg_v22,core_area_um2,5.13902e+06
coreg_v22,die_area_um2,5.23772e+06
coreg_v22,excepted_endpoints,1602
coreg_v22,exceptions,10
coreg_v22,hold_slack_ns,0.115515
coreg_v22,max_delays_ns,36
coreg_v22,period_ns,12
coreg_v22,power_mw,103.102
coreg_v22,setup_slack_ns,0.811743
coreg_v22,synth_cells,36341
coreg_v22,timed_endpoints,32319
coreg_v22,wire_length_um,2.83647e+06
coreg_v31,bench_line_cycles,272
coreg_v31,cell_area_um2,574534
coreg_v31,core_area_um2,5.13902e+06
coreg_v31,die_area_um2,5.23772e+06
coreg_v31,excepted_endpoints,1600
coreg_v31,exceptions,10
coreg_v31,hold_slack_ns,0.125294
coreg_v31,max_delays_ns,66
coreg_v31,period_ns,10
coreg_v31,power_mw,124.904
coreg_v31,setup_slack_ns,0.135328
coreg_v31,synth_cells,39089
coreg_v31,timed_endpoints,32782
coreg_v31,wire_length_um,2.9814e+06

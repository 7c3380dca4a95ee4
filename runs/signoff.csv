name,figure,value
coreg,bench_line_cycles,272
coreg,cell_area_um2,621450
coreg,core_area_um2,5.82483e+06
coreg,die_area_um2,5.93012e+06
coreg,excepted_endpoints,1552
coreg,exceptions,10
coreg,hold_slack_ns,0.107901
coreg,max_delays_ns,36
coreg,period_ns,12
coreg,power_mw,117.765
coreg,setup_slack_ns,0.528567
coreg,synth_cells,40119
coreg,timed_endpoints,34418
coreg,wire_length_um,3.41994e+06

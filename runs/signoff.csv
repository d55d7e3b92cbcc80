name,figure,value
xbc_lane,bench_lane_cycles_per_sample,8
xbc_lane,cell_area_um2,769008
xbc_lane,core_area_um2,1.87119e+06
xbc_lane,die_area_um2,1.91512e+06
xbc_lane,excepted_endpoints,0
xbc_lane,exceptions,1
xbc_lane,hold_slack_ns,0.044078
xbc_lane,period_ns,7.512
xbc_lane,power_mw,62.1457
xbc_lane,setup_slack_ns,0.602255
xbc_lane,synth_cells,31717
xbc_lane,timed_endpoints,48645
xbc_lane,wire_length_um,2.3524e+06
xbc_top,bench_lane_cycles_per_sample,8
xbc_top,cell_area_um2,383720
xbc_top,core_area_um2,804124
xbc_top,die_area_um2,8.81521e+06
xbc_top,excepted_endpoints,2386
xbc_top,exceptions,20
xbc_top,hold_slack_ns,0.052673
xbc_top,max_delays_ns,25.428
xbc_top,period_ns,7.512
xbc_top,power_mw,283.193
xbc_top,setup_slack_ns,0.407499
xbc_top,synth_cells,11806
xbc_top,timed_endpoints,24377
xbc_top,wire_length_um,2.4068e+06

name,figure,value
xbc_lane,bench_cancelled_negative_limit_imag,189
xbc_lane,bench_cancelled_negative_limit_real,197
xbc_lane,bench_cancelled_positive_limit_imag,198
xbc_lane,bench_lane_cycles_per_sample,8
xbc_lane,cell_area_um2,854454
xbc_lane,core_area_um2,1.87115e+06
xbc_lane,die_area_um2,1.91529e+06
xbc_lane,excepted_endpoints,0
xbc_lane,exceptions,1
xbc_lane,hold_slack_ns,0.099881
xbc_lane,period_ns,6.667
xbc_lane,power_mw,78.4285
xbc_lane,setup_slack_ns,0.093142
xbc_lane,synth_cells,32107
xbc_lane,timed_endpoints,51111
xbc_lane,wire_length_um,2.60331e+06
xbc_top,bench_lane_cycles_per_sample,8
xbc_top,cell_area_um2,408668
xbc_top,core_area_um2,543213
xbc_top,die_area_um2,8.55317e+06
xbc_top,excepted_endpoints,2370
xbc_top,exceptions,23
xbc_top,hold_slack_ns,0.063742
xbc_top,max_delays_ns,18.583
xbc_top,period_ns,6.667
xbc_top,power_mw,355.406
xbc_top,setup_slack_ns,0.097553
xbc_top,synth_cells,12504
xbc_top,timed_endpoints,24841
xbc_top,wire_length_um,1.96222e+06
xbc_top_eco,bench_lane_cycles_per_sample,8
xbc_top_eco,cell_area_um2,385074
xbc_top_eco,core_area_um2,542959
xbc_top_eco,die_area_um2,8.5492e+06
xbc_top_eco,excepted_endpoints,2334
xbc_top_eco,exceptions,21
xbc_top_eco,hold_slack_ns,0.067625
xbc_top_eco,max_delays_ns,26.928
xbc_top_eco,period_ns,7.512
xbc_top_eco,power_mw,372.797
xbc_top_eco,setup_slack_ns,0.091092
xbc_top_eco,synth_cells,12465
xbc_top_eco,timed_endpoints,24784
xbc_top_eco,wire_length_um,1.89438e+06

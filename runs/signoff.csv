name,figure,value
granite_xbar,bench_lane_rate_ppm,999921
granite_xbar,cell_area_um2,547040
granite_xbar,core_area_um2,4.39665e+06
granite_xbar,die_area_um2,7.88486e+06
granite_xbar,excepted_endpoints,1284
granite_xbar,exceptions,27
granite_xbar,hold_slack_ns,0.053755
granite_xbar,max_delays_ns,22
granite_xbar,period_ns,8.333
granite_xbar,power_mw,102.148
granite_xbar,setup_slack_ns,0.097934
granite_xbar,synth_cells,21698
granite_xbar,timed_endpoints,43922
granite_xbar,wire_length_um,2.34187e+06

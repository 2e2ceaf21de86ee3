name,figure,value
granite_xbar,bench_lane_rate_ppm,999921
granite_xbar,cell_area_um2,543284
granite_xbar,core_area_um2,4.39665e+06
granite_xbar,die_area_um2,7.88486e+06
granite_xbar,excepted_endpoints,1272
granite_xbar,exceptions,27
granite_xbar,hold_slack_ns,-0.48173
granite_xbar,max_delays_ns,22
granite_xbar,period_ns,8.333
granite_xbar,power_mw,101.188
granite_xbar,setup_slack_ns,0.145077
granite_xbar,synth_cells,21560
granite_xbar,timed_endpoints,43669
granite_xbar,wire_length_um,2.42316e+06

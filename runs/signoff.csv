name,figure,value
granite_xbar,bench_lane_rate_ppm,999921
granite_xbar,cell_area_um2,628343
granite_xbar,core_area_um2,4.39665e+06
granite_xbar,die_area_um2,7.88486e+06
granite_xbar,excepted_endpoints,1753
granite_xbar,exceptions,28
granite_xbar,hold_slack_ns,0.063209
granite_xbar,max_delays_ns,22
granite_xbar,period_ns,8.333
granite_xbar,power_mw,104.555
granite_xbar,setup_slack_ns,0.065797
granite_xbar,synth_cells,25592
granite_xbar,timed_endpoints,45539
granite_xbar,wire_length_um,2.58945e+06
granite_xbar_eco1,bench_lane_rate_ppm,999921
granite_xbar_eco1,cell_area_um2,547680
granite_xbar_eco1,core_area_um2,4.39665e+06
granite_xbar_eco1,die_area_um2,7.88486e+06
granite_xbar_eco1,excepted_endpoints,1287
granite_xbar_eco1,exceptions,28
granite_xbar_eco1,hold_slack_ns,0.053755
granite_xbar_eco1,max_delays_ns,22
granite_xbar_eco1,period_ns,8.333
granite_xbar_eco1,power_mw,102.169
granite_xbar_eco1,setup_slack_ns,0.097935
granite_xbar_eco1,synth_cells,21692
granite_xbar_eco1,timed_endpoints,43922
granite_xbar_eco1,wire_length_um,2.35281e+06
granite_xbar_eco2,bench_lane_rate_ppm,999921
granite_xbar_eco2,cell_area_um2,564737
granite_xbar_eco2,core_area_um2,4.39665e+06
granite_xbar_eco2,die_area_um2,7.88486e+06
granite_xbar_eco2,excepted_endpoints,1287
granite_xbar_eco2,exceptions,28
granite_xbar_eco2,hold_slack_ns,0.053755
granite_xbar_eco2,max_delays_ns,22
granite_xbar_eco2,period_ns,8.333
granite_xbar_eco2,power_mw,102.184
granite_xbar_eco2,setup_slack_ns,0.097937
granite_xbar_eco2,synth_cells,21822
granite_xbar_eco2,timed_endpoints,44003
granite_xbar_eco2,wire_length_um,2.37847e+06
granite_xbar_eco3,bench_lane_rate_ppm,999921
granite_xbar_eco3,cell_area_um2,564737
granite_xbar_eco3,core_area_um2,4.39665e+06
granite_xbar_eco3,die_area_um2,7.88486e+06
granite_xbar_eco3,excepted_endpoints,1287
granite_xbar_eco3,exceptions,28
granite_xbar_eco3,hold_slack_ns,0.053755
granite_xbar_eco3,max_delays_ns,22
granite_xbar_eco3,period_ns,8.333
granite_xbar_eco3,power_mw,102.2
granite_xbar_eco3,setup_slack_ns,0.097936
granite_xbar_eco3,synth_cells,21869
granite_xbar_eco3,timed_endpoints,44021
granite_xbar_eco3,wire_length_um,2.37893e+06
granite_xbar_eco4,bench_lane_rate_ppm,999921
granite_xbar_eco4,cell_area_um2,564737
granite_xbar_eco4,core_area_um2,4.39665e+06
granite_xbar_eco4,die_area_um2,7.88486e+06
granite_xbar_eco4,excepted_endpoints,1287
granite_xbar_eco4,exceptions,28
granite_xbar_eco4,hold_slack_ns,0.053755
granite_xbar_eco4,max_delays_ns,22
granite_xbar_eco4,period_ns,8.333
granite_xbar_eco4,power_mw,102.207
granite_xbar_eco4,setup_slack_ns,0.097936
granite_xbar_eco4,synth_cells,21835
granite_xbar_eco4,timed_endpoints,44030
granite_xbar_eco4,wire_length_um,2.37943e+06

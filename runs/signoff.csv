name,figure,value
waxwing,bench_cycles_per_point,10
waxwing,cell_area_um2,1.97072e+06
waxwing,core_area_um2,1.20496e+07
waxwing,die_area_um2,1.21947e+07
waxwing,excepted_endpoints,316
waxwing,exceptions,21
waxwing,hold_slack_ns,0.051737
waxwing,max_delays_ns,8
waxwing,period_ns,10
waxwing,power_mw,305.655
waxwing,setup_slack_ns,0.052758
waxwing,synth_cells,116459
waxwing,timed_endpoints,162362
waxwing,wire_length_um,8.04631e+06
waxwing_eco1,bench_cycles_per_point,10
waxwing_eco1,cell_area_um2,1.95833e+06
waxwing_eco1,core_area_um2,1.20496e+07
waxwing_eco1,die_area_um2,1.21947e+07
waxwing_eco1,excepted_endpoints,304
waxwing_eco1,exceptions,21
waxwing_eco1,hold_slack_ns,0.058061
waxwing_eco1,max_delays_ns,8
waxwing_eco1,period_ns,10
waxwing_eco1,power_mw,319.294
waxwing_eco1,setup_slack_ns,0.052651
waxwing_eco1,synth_cells,112682
waxwing_eco1,timed_endpoints,163150
waxwing_eco1,wire_length_um,7.90501e+06
waxwing_eco2,bench_cycles_per_point,10
waxwing_eco2,cell_area_um2,1.97714e+06
waxwing_eco2,core_area_um2,1.20496e+07
waxwing_eco2,die_area_um2,1.21947e+07
waxwing_eco2,excepted_endpoints,304
waxwing_eco2,exceptions,21
waxwing_eco2,hold_slack_ns,0.057342
waxwing_eco2,max_delays_ns,8
waxwing_eco2,period_ns,10
waxwing_eco2,power_mw,319.307
waxwing_eco2,setup_slack_ns,0.050031
waxwing_eco2,synth_cells,112682
waxwing_eco2,timed_endpoints,163150
waxwing_eco2,wire_length_um,7.91586e+06

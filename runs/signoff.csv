name,figure,value
cd_estimator,bench_hypothesis_cycles,12441
cd_estimator,bench_lanes,4
cd_estimator,cell_area_um2,7004.9
cd_estimator,core_area_um2,52039.8
cd_estimator,die_area_um2,54058.3
cd_estimator,excepted_endpoints,124
cd_estimator,exceptions,7
cd_estimator,hold_slack_ns,0.016413
cd_estimator,hypothesis_lane_cycles,49764
cd_estimator,multicycles,3
cd_estimator,period_ns,0.941
cd_estimator,power_mw,161.555
cd_estimator,setup_slack_ns,0.032975
cd_estimator,synth_cells,39792
cd_estimator,timed_endpoints,27345
cd_estimator,wire_length_um,629382
cd_estimator_eco1,bench_hypothesis_cycles,12441
cd_estimator_eco1,bench_lanes,4
cd_estimator_eco1,cell_area_um2,7004.9
cd_estimator_eco1,core_area_um2,52039.8
cd_estimator_eco1,die_area_um2,54058.3
cd_estimator_eco1,excepted_endpoints,0
cd_estimator_eco1,exceptions,5
cd_estimator_eco1,hold_slack_ns,0.016454
cd_estimator_eco1,hypothesis_lane_cycles,49764
cd_estimator_eco1,period_ns,0.941
cd_estimator_eco1,power_mw,161.554
cd_estimator_eco1,setup_slack_ns,0.032975
cd_estimator_eco1,synth_cells,39458
cd_estimator_eco1,timed_endpoints,27345
cd_estimator_eco1,wire_length_um,629392

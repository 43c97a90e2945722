name,figure,value
cd_estimator,bench_hypothesis_cycles,12441
cd_estimator,bench_lanes,4
cd_estimator,cell_area_um2,6943.52
cd_estimator,core_area_um2,52039.8
cd_estimator,die_area_um2,54058.3
cd_estimator,excepted_endpoints,0
cd_estimator,exceptions,5
cd_estimator,hold_slack_ns,0.012075
cd_estimator,hypothesis_lane_cycles,49764
cd_estimator,period_ns,0.941
cd_estimator,power_mw,161.208
cd_estimator,setup_slack_ns,0.035625
cd_estimator,synth_cells,39747
cd_estimator,timed_endpoints,27357
cd_estimator,wire_length_um,629882

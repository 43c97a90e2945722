name,figure,value
cd_estimator,bench_hypothesis_cycles,12441
cd_estimator,bench_lanes,4
cd_estimator,cell_area_um2,6897.29
cd_estimator,core_area_um2,52039.8
cd_estimator,die_area_um2,54058.3
cd_estimator,excepted_endpoints,0
cd_estimator,exceptions,5
cd_estimator,hold_slack_ns,0.014023
cd_estimator,hypothesis_lane_cycles,49764
cd_estimator,period_ns,0.941
cd_estimator,power_mw,125.19
cd_estimator,setup_slack_ns,0.016073
cd_estimator,synth_cells,39056
cd_estimator,timed_endpoints,25441
cd_estimator,wire_length_um,629767
cd_estimator_34g,bench_hypothesis_cycles,12441
cd_estimator_34g,bench_lanes,4
cd_estimator_34g,cell_area_um2,6961.35
cd_estimator_34g,core_area_um2,52039.8
cd_estimator_34g,die_area_um2,54058.3
cd_estimator_34g,excepted_endpoints,0
cd_estimator_34g,exceptions,5
cd_estimator_34g,hold_slack_ns,0.017588
cd_estimator_34g,period_ns,0.885
cd_estimator_34g,power_mw,133.678
cd_estimator_34g,setup_slack_ns,0.021305
cd_estimator_34g,synth_cells,38920
cd_estimator_34g,timed_endpoints,25423
cd_estimator_34g,wire_length_um,647473
cd_estimator_l2,bench_hypothesis_cycles,24729
cd_estimator_l2,bench_lanes,2
cd_estimator_l2,cell_area_um2,5000.77
cd_estimator_l2,core_area_um2,45706.8
cd_estimator_l2,die_area_um2,47599.9
cd_estimator_l2,excepted_endpoints,0
cd_estimator_l2,exceptions,5
cd_estimator_l2,hold_slack_ns,0.016836
cd_estimator_l2,period_ns,0.941
cd_estimator_l2,power_mw,108.873
cd_estimator_l2,setup_slack_ns,0.04278
cd_estimator_l2,synth_cells,27267
cd_estimator_l2,timed_endpoints,19931
cd_estimator_l2,wire_length_um,423656

name,figure,value
lane,bench_event_latency_cycles,13
lane,cell_area_um2,141454
lane,core_area_um2,597371
lane,die_area_um2,617957
lane,excepted_endpoints,0
lane,exceptions,6
lane,hold_slack_ns,0.038465
lane,period_ns,8
lane,power_mw,2.82487
lane,setup_slack_ns,0.430048
lane,synth_cells,4950
lane,timed_endpoints,10581
lane,wire_length_um,379180
lane_hr,bench_event_latency_cycles,13
lane_hr,cell_area_um2,148901
lane_hr,core_area_um2,876763
lane_hr,die_area_um2,900855
lane_hr,excepted_endpoints,0
lane_hr,exceptions,6
lane_hr,hold_slack_ns,0.00989
lane_hr,period_ns,8
lane_hr,power_mw,4.0995
lane_hr,setup_slack_ns,0.38048
lane_hr,synth_cells,5244
lane_hr,timed_endpoints,11397
lane_hr,wire_length_um,463349
melanite,bench_bist_cycles,10265
melanite,bench_pair_cycles,6
melanite,bench_workload_from_ns,1.04623e+06
melanite,bench_workload_to_ns,1.09026e+06
melanite,cell_area_um2,583313
melanite,core_area_um2,4.35809e+06
melanite,die_area_um2,7.25107e+06
melanite,excepted_endpoints,6746
melanite,exceptions,18
melanite,hold_slack_ns,0.062803
melanite,max_delays_ns,61
melanite,multicycles,-1
melanite,period_ns,8
melanite,power_mw,79.521
melanite,setup_slack_ns,0.056079
melanite,synth_cells,18652
melanite,timed_endpoints,47033
melanite,wire_length_um,2.41044e+06
melanite_hr,bench_bist_cycles,10266
melanite_hr,bench_pair_cycles,6
melanite_hr,bench_workload_from_ns,1.02914e+06
melanite_hr,bench_workload_to_ns,1.07317e+06
melanite_hr,cell_area_um2,583988
melanite_hr,core_area_um2,5.79389e+06
melanite_hr,die_area_um2,9.05408e+06
melanite_hr,excepted_endpoints,6674
melanite_hr,exceptions,18
melanite_hr,hold_slack_ns,0.056066
melanite_hr,max_delays_ns,61
melanite_hr,multicycles,-1
melanite_hr,period_ns,8
melanite_hr,power_mw,86.105
melanite_hr,setup_slack_ns,0.090846
melanite_hr,synth_cells,18691
melanite_hr,timed_endpoints,47077
melanite_hr,wire_length_um,2.55873e+06

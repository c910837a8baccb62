name,figure,value
lane,bench_event_latency_cycles,13
lane,cell_area_um2,141447
lane,core_area_um2,597371
lane,die_area_um2,617957
lane,excepted_endpoints,0
lane,exceptions,6
lane,hold_slack_ns,0.038398
lane,period_ns,8
lane,power_mw,2.82493
lane,setup_slack_ns,0.430048
lane,synth_cells,4950
lane,timed_endpoints,10581
lane,wire_length_um,379173
lane_hr,bench_event_latency_cycles,13
lane_hr,cell_area_um2,149040
lane_hr,core_area_um2,876763
lane_hr,die_area_um2,900855
lane_hr,excepted_endpoints,0
lane_hr,exceptions,6
lane_hr,hold_slack_ns,0.040297
lane_hr,period_ns,8
lane_hr,power_mw,4.10048
lane_hr,setup_slack_ns,0.380479
lane_hr,synth_cells,5244
lane_hr,timed_endpoints,11397
lane_hr,wire_length_um,463532
melanite,bench_bist_cycles,10265
melanite,bench_pair_cycles,6
melanite,bench_workload_from_ns,1.04623e+06
melanite,bench_workload_to_ns,1.09026e+06
melanite,cell_area_um2,584367
melanite,core_area_um2,4.35809e+06
melanite,die_area_um2,7.25107e+06
melanite,excepted_endpoints,6788
melanite,exceptions,18
melanite,hold_slack_ns,0.054951
melanite,max_delays_ns,61
melanite,multicycles,-1
melanite,period_ns,8
melanite,power_mw,79.6561
melanite,setup_slack_ns,0.10643
melanite,synth_cells,18892
melanite,timed_endpoints,47031
melanite,wire_length_um,2.4156e+06
melanite_hr,bench_bist_cycles,10266
melanite_hr,bench_pair_cycles,6
melanite_hr,bench_workload_from_ns,1.02914e+06
melanite_hr,bench_workload_to_ns,1.07317e+06
melanite_hr,cell_area_um2,577172
melanite_hr,core_area_um2,5.79389e+06
melanite_hr,die_area_um2,9.05408e+06
melanite_hr,excepted_endpoints,6752
melanite_hr,exceptions,18
melanite_hr,hold_slack_ns,0.036872
melanite_hr,max_delays_ns,61
melanite_hr,multicycles,-1
melanite_hr,period_ns,8
melanite_hr,power_mw,85.6059
melanite_hr,setup_slack_ns,0.118505
melanite_hr,synth_cells,18924
melanite_hr,timed_endpoints,47075
melanite_hr,wire_length_um,2.52117e+06

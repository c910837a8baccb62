name,figure,value
lane,bench_event_latency_cycles,13
lane,cell_area_um2,137325
lane,core_area_um2,597371
lane,die_area_um2,617957
lane,excepted_endpoints,0
lane,exceptions,6
lane,hold_slack_ns,0.052428
lane,period_ns,10
lane,power_mw,3.10918
lane,setup_slack_ns,0.990177
lane,synth_cells,4862
lane,timed_endpoints,10551
lane,wire_length_um,380750

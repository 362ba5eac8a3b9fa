name,figure,value
spindle_lane,bench_accept_permille,994
spindle_lane,bench_cycles,53099
spindle_lane,bench_latency_rows,31
spindle_lane,cell_area_um2,5295.18
spindle_lane,core_area_um2,9627.93
spindle_lane,die_area_um2,22663.6
spindle_lane,excepted_endpoints,0
spindle_lane,exceptions,4
spindle_lane,hold_slack_ns,0.012178
spindle_lane,period_ns,0.943
spindle_lane,power_mw,56.928
spindle_lane,setup_slack_ns,0.018151
spindle_lane,synth_cells,22970
spindle_lane,timed_endpoints,34456
spindle_lane,wire_length_um,255406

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
spindle_top,bench_accept_permille,994
spindle_top,bench_cycles,53099
spindle_top,bench_latency_rows,31
spindle_top,cell_area_um2,8555.31
spindle_top,core_area_um2,190814
spindle_top,die_area_um2,190814
spindle_top,excepted_endpoints,352
spindle_top,exceptions,18
spindle_top,hold_slack_ns,0.011623
spindle_top,max_delays_ns,0.943
spindle_top,period_ns,0.943
spindle_top,power_mw,305.921
spindle_top,setup_slack_ns,0
spindle_top,synth_cells,42208
spindle_top,timed_endpoints,41418
spindle_top,wire_length_um,596007

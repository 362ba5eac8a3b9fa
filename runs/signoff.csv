name,figure,value
spindle_lane,bench_accept_permille,994
spindle_lane,bench_cycles,53155
spindle_lane,bench_latency_rows,31
spindle_lane,cell_area_um2,5263.18
spindle_lane,core_area_um2,9191.17
spindle_lane,die_area_um2,22253
spindle_lane,excepted_endpoints,0
spindle_lane,exceptions,4
spindle_lane,hold_slack_ns,0.009782
spindle_lane,period_ns,0.943
spindle_lane,power_mw,56.96
spindle_lane,setup_slack_ns,0.022585
spindle_lane,synth_cells,22972
spindle_lane,timed_endpoints,34466
spindle_lane,wire_length_um,252618
spindle_lane_1200,bench_accept_permille,994
spindle_lane_1200,bench_cycles,53987
spindle_lane_1200,bench_latency_rows,31
spindle_lane_1200,cell_area_um2,5972.06
spindle_lane_1200,core_area_um2,9191.17
spindle_lane_1200,die_area_um2,22253
spindle_lane_1200,excepted_endpoints,0
spindle_lane_1200,exceptions,4
spindle_lane_1200,hold_slack_ns,0.012226
spindle_lane_1200,period_ns,0.833
spindle_lane_1200,power_mw,65.2805
spindle_lane_1200,setup_slack_ns,0.010326
spindle_lane_1200,synth_cells,22811
spindle_lane_1200,timed_endpoints,34466
spindle_lane_1200,wire_length_um,262015
spindle_lane_b,bench_accept_permille,994
spindle_lane_b,bench_cycles,53155
spindle_lane_b,bench_latency_rows,31
spindle_lane_b,cell_area_um2,5281.46
spindle_lane_b,core_area_um2,9191.17
spindle_lane_b,die_area_um2,22253
spindle_lane_b,excepted_endpoints,0
spindle_lane_b,exceptions,4
spindle_lane_b,hold_slack_ns,0.010571
spindle_lane_b,period_ns,0.943
spindle_lane_b,power_mw,56.9646
spindle_lane_b,setup_slack_ns,0.021358
spindle_lane_b,synth_cells,22972
spindle_lane_b,timed_endpoints,34466
spindle_lane_b,wire_length_um,252772
spindle_top,bench_accept_permille,994
spindle_top,bench_cycles,53155
spindle_top,bench_latency_rows,31
spindle_top,cell_area_um2,9036.93
spindle_top,core_area_um2,185185
spindle_top,die_area_um2,185514
spindle_top,excepted_endpoints,384
spindle_top,exceptions,18
spindle_top,hold_slack_ns,0.007954
spindle_top,max_delays_ns,0.943
spindle_top,period_ns,0.943
spindle_top,power_mw,306.694
spindle_top,setup_slack_ns,0
spindle_top,synth_cells,42572
spindle_top,timed_endpoints,41584
spindle_top,wire_length_um,617211
spindle_top_1200,bench_accept_permille,994
spindle_top_1200,bench_cycles,53987
spindle_top_1200,bench_latency_rows,31
spindle_top_1200,cell_area_um2,9319.67
spindle_top_1200,core_area_um2,185185
spindle_top_1200,die_area_um2,185514
spindle_top_1200,excepted_endpoints,384
spindle_top_1200,exceptions,18
spindle_top_1200,hold_slack_ns,0.012111
spindle_top_1200,max_delays_ns,0.833
spindle_top_1200,period_ns,0.833
spindle_top_1200,power_mw,352.002
spindle_top_1200,setup_slack_ns,0
spindle_top_1200,synth_cells,43706
spindle_top_1200,timed_endpoints,41584
spindle_top_1200,wire_length_um,614286
spindle_top_b,bench_accept_permille,994
spindle_top_b,bench_cycles,53155
spindle_top_b,bench_latency_rows,31
spindle_top_b,cell_area_um2,9058.83
spindle_top_b,core_area_um2,185185
spindle_top_b,die_area_um2,185514
spindle_top_b,excepted_endpoints,384
spindle_top_b,exceptions,18
spindle_top_b,hold_slack_ns,0.010434
spindle_top_b,max_delays_ns,0.943
spindle_top_b,period_ns,0.943
spindle_top_b,power_mw,306.718
spindle_top_b,setup_slack_ns,0
spindle_top_b,synth_cells,42572
spindle_top_b,timed_endpoints,41584
spindle_top_b,wire_length_um,617026

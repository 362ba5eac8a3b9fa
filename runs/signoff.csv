name,figure,value
spindle_lane,bench_accept_permille,994
spindle_lane,bench_cycles,53155
spindle_lane,bench_latency_rows,31
spindle_lane,cell_area_um2,5384.12
spindle_lane,core_area_um2,9191.17
spindle_lane,die_area_um2,22253
spindle_lane,excepted_endpoints,0
spindle_lane,exceptions,4
spindle_lane,hold_slack_ns,0.015156
spindle_lane,period_ns,0.943
spindle_lane,power_mw,57.2525
spindle_lane,setup_slack_ns,0.012425
spindle_lane,synth_cells,23239
spindle_lane,timed_endpoints,34586
spindle_lane,wire_length_um,255986
spindle_lane_1200,bench_accept_permille,994
spindle_lane_1200,bench_cycles,53995
spindle_lane_1200,bench_latency_rows,31
spindle_lane_1200,cell_area_um2,5952.68
spindle_lane_1200,core_area_um2,9191.17
spindle_lane_1200,die_area_um2,22253
spindle_lane_1200,excepted_endpoints,0
spindle_lane_1200,exceptions,4
spindle_lane_1200,hold_slack_ns,0.012099
spindle_lane_1200,period_ns,0.833
spindle_lane_1200,power_mw,65.0371
spindle_lane_1200,setup_slack_ns,0.001682
spindle_lane_1200,synth_cells,23208
spindle_lane_1200,timed_endpoints,34586
spindle_lane_1200,wire_length_um,270538
spindle_lane_b,bench_accept_permille,994
spindle_lane_b,bench_cycles,53155
spindle_lane_b,bench_latency_rows,31
spindle_lane_b,cell_area_um2,5384.41
spindle_lane_b,core_area_um2,9191.17
spindle_lane_b,die_area_um2,22253
spindle_lane_b,excepted_endpoints,0
spindle_lane_b,exceptions,4
spindle_lane_b,hold_slack_ns,0.010156
spindle_lane_b,period_ns,0.943
spindle_lane_b,power_mw,57.2526
spindle_lane_b,setup_slack_ns,0.012425
spindle_lane_b,synth_cells,23239
spindle_lane_b,timed_endpoints,34586
spindle_lane_b,wire_length_um,255995
spindle_top,bench_accept_permille,994
spindle_top,bench_cycles,53155
spindle_top,bench_latency_rows,31
spindle_top,cell_area_um2,8782.19
spindle_top,core_area_um2,185185
spindle_top,die_area_um2,185514
spindle_top,excepted_endpoints,368
spindle_top,exceptions,18
spindle_top,hold_slack_ns,0.014819
spindle_top,max_delays_ns,0.943
spindle_top,period_ns,0.943
spindle_top,power_mw,308.481
spindle_top,setup_slack_ns,0
spindle_top,synth_cells,42542
spindle_top,timed_endpoints,41466
spindle_top,wire_length_um,590867
spindle_top_1200,bench_accept_permille,994
spindle_top_1200,bench_cycles,53995
spindle_top_1200,bench_latency_rows,31
spindle_top_1200,cell_area_um2,9600.97
spindle_top_1200,core_area_um2,185185
spindle_top_1200,die_area_um2,185514
spindle_top_1200,excepted_endpoints,368
spindle_top_1200,exceptions,18
spindle_top_1200,hold_slack_ns,0.009505
spindle_top_1200,max_delays_ns,0.833
spindle_top_1200,period_ns,0.833
spindle_top_1200,power_mw,351.124
spindle_top_1200,setup_slack_ns,0
spindle_top_1200,synth_cells,43033
spindle_top_1200,timed_endpoints,41466
spindle_top_1200,wire_length_um,605007
spindle_top_b,bench_accept_permille,994
spindle_top_b,bench_cycles,53155
spindle_top_b,bench_latency_rows,31
spindle_top_b,cell_area_um2,8794.71
spindle_top_b,core_area_um2,185185
spindle_top_b,die_area_um2,185514
spindle_top_b,excepted_endpoints,368
spindle_top_b,exceptions,18
spindle_top_b,hold_slack_ns,0.009819
spindle_top_b,max_delays_ns,0.943
spindle_top_b,period_ns,0.943
spindle_top_b,power_mw,308.487
spindle_top_b,setup_slack_ns,0
spindle_top_b,synth_cells,42542
spindle_top_b,timed_endpoints,41466
spindle_top_b,wire_length_um,590576

name,figure,value
bxa_lane,bench_cycles,5408
bxa_lane,bench_hits_lost,0
bxa_lane,bench_hits_per_bank_cycle,0.25
bxa_lane,bench_skew_lane0_lost,0
bxa_lane,bench_skew_lane0_moves,1
bxa_lane,bench_skew_lane0_repeated,0
bxa_lane,bench_skew_lane0_words_in,1467
bxa_lane,bench_skew_lane0_words_out,1467
bxa_lane,bench_skew_lane1_lost,0
bxa_lane,bench_skew_lane1_moves,1
bxa_lane,bench_skew_lane1_repeated,0
bxa_lane,bench_skew_lane1_words_in,1458
bxa_lane,bench_skew_lane1_words_out,1458
bxa_lane,bench_skew_lane2_lost,0
bxa_lane,bench_skew_lane2_moves,1
bxa_lane,bench_skew_lane2_repeated,0
bxa_lane,bench_skew_lane2_words_in,1482
bxa_lane,bench_skew_lane2_words_out,1482
bxa_lane,bench_skew_lane3_lost,0
bxa_lane,bench_skew_lane3_moves,1
bxa_lane,bench_skew_lane3_repeated,0
bxa_lane,bench_skew_lane3_words_in,1470
bxa_lane,bench_skew_lane3_words_out,1470
bxa_lane,cell_area_um2,630421
bxa_lane,core_area_um2,1.52229e+06
bxa_lane,die_area_um2,1.56383e+06
bxa_lane,excepted_endpoints,4392
bxa_lane,exceptions,20
bxa_lane,hold_slack_ns,0.10287
bxa_lane,max_delays_ns,5
bxa_lane,period_ns,6.237
bxa_lane,power_mw,48.1299
bxa_lane,setup_slack_ns,0.025078
bxa_lane,synth_cells,28659
bxa_lane,timed_endpoints,28010
bxa_lane,wire_length_um,2.1764e+06
bxa_lane_eco1,bench_cycles,5520
bxa_lane_eco1,bench_hits_lost,0
bxa_lane_eco1,bench_hits_per_bank_cycle,0.25
bxa_lane_eco1,bench_skew_lane0_lost,0
bxa_lane_eco1,bench_skew_lane0_moves,1
bxa_lane_eco1,bench_skew_lane0_repeated,0
bxa_lane_eco1,bench_skew_lane0_words_in,1467
bxa_lane_eco1,bench_skew_lane0_words_out,1467
bxa_lane_eco1,bench_skew_lane1_lost,0
bxa_lane_eco1,bench_skew_lane1_moves,1
bxa_lane_eco1,bench_skew_lane1_repeated,0
bxa_lane_eco1,bench_skew_lane1_words_in,1458
bxa_lane_eco1,bench_skew_lane1_words_out,1458
bxa_lane_eco1,bench_skew_lane2_lost,0
bxa_lane_eco1,bench_skew_lane2_moves,1
bxa_lane_eco1,bench_skew_lane2_repeated,0
bxa_lane_eco1,bench_skew_lane2_words_in,1482
bxa_lane_eco1,bench_skew_lane2_words_out,1482
bxa_lane_eco1,bench_skew_lane3_lost,0
bxa_lane_eco1,bench_skew_lane3_moves,1
bxa_lane_eco1,bench_skew_lane3_repeated,0
bxa_lane_eco1,bench_skew_lane3_words_in,1470
bxa_lane_eco1,bench_skew_lane3_words_out,1470
bxa_lane_eco1,cell_area_um2,630366
bxa_lane_eco1,core_area_um2,1.52229e+06
bxa_lane_eco1,die_area_um2,1.56383e+06
bxa_lane_eco1,excepted_endpoints,4446
bxa_lane_eco1,exceptions,20
bxa_lane_eco1,hold_slack_ns,0.104633
bxa_lane_eco1,max_delays_ns,5
bxa_lane_eco1,period_ns,6.237
bxa_lane_eco1,power_mw,48.2158
bxa_lane_eco1,setup_slack_ns,0.084509
bxa_lane_eco1,synth_cells,28767
bxa_lane_eco1,timed_endpoints,28172
bxa_lane_eco1,wire_length_um,2.19607e+06
bxa_lane_eco2,bench_cycles,5520
bxa_lane_eco2,bench_hits_lost,0
bxa_lane_eco2,bench_hits_per_bank_cycle,0.25
bxa_lane_eco2,bench_skew_lane0_lost,0
bxa_lane_eco2,bench_skew_lane0_moves,1
bxa_lane_eco2,bench_skew_lane0_repeated,0
bxa_lane_eco2,bench_skew_lane0_words_in,1467
bxa_lane_eco2,bench_skew_lane0_words_out,1467
bxa_lane_eco2,bench_skew_lane1_lost,0
bxa_lane_eco2,bench_skew_lane1_moves,1
bxa_lane_eco2,bench_skew_lane1_repeated,0
bxa_lane_eco2,bench_skew_lane1_words_in,1458
bxa_lane_eco2,bench_skew_lane1_words_out,1458
bxa_lane_eco2,bench_skew_lane2_lost,0
bxa_lane_eco2,bench_skew_lane2_moves,1
bxa_lane_eco2,bench_skew_lane2_repeated,0
bxa_lane_eco2,bench_skew_lane2_words_in,1482
bxa_lane_eco2,bench_skew_lane2_words_out,1482
bxa_lane_eco2,bench_skew_lane3_lost,0
bxa_lane_eco2,bench_skew_lane3_moves,1
bxa_lane_eco2,bench_skew_lane3_repeated,0
bxa_lane_eco2,bench_skew_lane3_words_in,1470
bxa_lane_eco2,bench_skew_lane3_words_out,1470
bxa_lane_eco2,cell_area_um2,630333
bxa_lane_eco2,core_area_um2,1.52229e+06
bxa_lane_eco2,die_area_um2,1.56383e+06
bxa_lane_eco2,excepted_endpoints,4456
bxa_lane_eco2,exceptions,20
bxa_lane_eco2,hold_slack_ns,0.104445
bxa_lane_eco2,max_delays_ns,5
bxa_lane_eco2,period_ns,6.237
bxa_lane_eco2,power_mw,48.2962
bxa_lane_eco2,setup_slack_ns,0.058949
bxa_lane_eco2,synth_cells,28902
bxa_lane_eco2,timed_endpoints,28196
bxa_lane_eco2,wire_length_um,2.21081e+06
bxa_lane_eco3,bench_cycles,23152
bxa_lane_eco3,bench_hits_lost,0
bxa_lane_eco3,bench_hits_per_bank_cycle,0.25
bxa_lane_eco3,bench_skew_lane0_lost,0
bxa_lane_eco3,bench_skew_lane0_moves,1
bxa_lane_eco3,bench_skew_lane0_repeated,0
bxa_lane_eco3,bench_skew_lane0_words_in,1467
bxa_lane_eco3,bench_skew_lane0_words_out,1467
bxa_lane_eco3,bench_skew_lane1_lost,0
bxa_lane_eco3,bench_skew_lane1_moves,1
bxa_lane_eco3,bench_skew_lane1_repeated,0
bxa_lane_eco3,bench_skew_lane1_words_in,1458
bxa_lane_eco3,bench_skew_lane1_words_out,1458
bxa_lane_eco3,bench_skew_lane2_lost,0
bxa_lane_eco3,bench_skew_lane2_moves,1
bxa_lane_eco3,bench_skew_lane2_repeated,0
bxa_lane_eco3,bench_skew_lane2_words_in,1482
bxa_lane_eco3,bench_skew_lane2_words_out,1482
bxa_lane_eco3,bench_skew_lane3_lost,0
bxa_lane_eco3,bench_skew_lane3_moves,1
bxa_lane_eco3,bench_skew_lane3_repeated,0
bxa_lane_eco3,bench_skew_lane3_words_in,1470
bxa_lane_eco3,bench_skew_lane3_words_out,1470
bxa_lane_eco3,cell_area_um2,649261
bxa_lane_eco3,core_area_um2,1.52229e+06
bxa_lane_eco3,die_area_um2,1.56383e+06
bxa_lane_eco3,excepted_endpoints,4456
bxa_lane_eco3,exceptions,20
bxa_lane_eco3,hold_slack_ns,0.094303
bxa_lane_eco3,max_delays_ns,5
bxa_lane_eco3,period_ns,6.237
bxa_lane_eco3,power_mw,51.9363
bxa_lane_eco3,setup_slack_ns,0.070846
bxa_lane_eco3,synth_cells,30215
bxa_lane_eco3,timed_endpoints,28852
bxa_lane_eco3,wire_length_um,2.22003e+06
bxa_top,bench_cycles,5408
bxa_top,bench_hits_lost,0
bxa_top,bench_hits_per_bank_cycle,0.25
bxa_top,cell_area_um2,590212
bxa_top,core_area_um2,7.91572e+06
bxa_top,die_area_um2,8.00368e+06
bxa_top,excepted_endpoints,22
bxa_top,exceptions,8
bxa_top,hold_slack_ns,0.104526
bxa_top,max_delays_ns,5
bxa_top,period_ns,6.237
bxa_top,power_mw,257.34
bxa_top,setup_slack_ns,0.107554
bxa_top,synth_cells,23995
bxa_top,timed_endpoints,22731
bxa_top,wire_length_um,3.42081e+06
bxa_top_eco1,bench_cycles,5520
bxa_top_eco1,bench_hits_lost,0
bxa_top_eco1,bench_hits_per_bank_cycle,0.25
bxa_top_eco1,cell_area_um2,590174
bxa_top_eco1,core_area_um2,7.91572e+06
bxa_top_eco1,die_area_um2,8.00368e+06
bxa_top_eco1,excepted_endpoints,22
bxa_top_eco1,exceptions,8
bxa_top_eco1,hold_slack_ns,0.11382
bxa_top_eco1,max_delays_ns,5
bxa_top_eco1,period_ns,6.237
bxa_top_eco1,power_mw,257.523
bxa_top_eco1,setup_slack_ns,0.10078
bxa_top_eco1,synth_cells,24025
bxa_top_eco1,timed_endpoints,22731
bxa_top_eco1,wire_length_um,3.42688e+06
bxa_top_eco2,bench_cycles,5520
bxa_top_eco2,bench_hits_lost,0
bxa_top_eco2,bench_hits_per_bank_cycle,0.25
bxa_top_eco2,cell_area_um2,642622
bxa_top_eco2,core_area_um2,7.96884e+06
bxa_top_eco2,die_area_um2,8.05704e+06
bxa_top_eco2,excepted_endpoints,24
bxa_top_eco2,exceptions,8
bxa_top_eco2,hold_slack_ns,0.119265
bxa_top_eco2,max_delays_ns,5
bxa_top_eco2,period_ns,6.237
bxa_top_eco2,power_mw,262.093
bxa_top_eco2,setup_slack_ns,0.073873
bxa_top_eco2,synth_cells,27205
bxa_top_eco2,timed_endpoints,24075
bxa_top_eco2,wire_length_um,3.87387e+06
bxa_top_eco3,bench_cycles,23152
bxa_top_eco3,bench_hits_lost,0
bxa_top_eco3,bench_hits_per_bank_cycle,0.25
bxa_top_eco3,cell_area_um2,643130
bxa_top_eco3,core_area_um2,7.96884e+06
bxa_top_eco3,die_area_um2,8.05704e+06
bxa_top_eco3,excepted_endpoints,24
bxa_top_eco3,exceptions,8
bxa_top_eco3,hold_slack_ns,0.117464
bxa_top_eco3,max_delays_ns,5
bxa_top_eco3,period_ns,6.237
bxa_top_eco3,power_mw,286.52
bxa_top_eco3,setup_slack_ns,0.075485
bxa_top_eco3,synth_cells,27205
bxa_top_eco3,timed_endpoints,24075
bxa_top_eco3,wire_length_um,3.87351e+06

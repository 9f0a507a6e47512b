name,figure,value
cfar_angle,bench_tile_cycles,6171
cfar_angle,cell_area_um2,5402.95
cfar_angle,core_area_um2,10285.5
cfar_angle,die_area_um2,10742.8
cfar_angle,excepted_endpoints,40
cfar_angle,exceptions,3
cfar_angle,hold_slack_ns,0.006019
cfar_angle,period_ns,0.937
cfar_angle,power_mw,11.7222
cfar_angle,setup_slack_ns,0.114213
cfar_angle,synth_cells,29307
cfar_angle,timed_endpoints,39040
cfar_angle,wire_length_um,186176
cfar_angle_1200,bench_tile_cycles,6171
cfar_angle_1200,cell_area_um2,5402.95
cfar_angle_1200,core_area_um2,10285.5
cfar_angle_1200,die_area_um2,10742.8
cfar_angle_1200,excepted_endpoints,40
cfar_angle_1200,exceptions,3
cfar_angle_1200,hold_slack_ns,0.006019
cfar_angle_1200,period_ns,0.833
cfar_angle_1200,power_mw,13.1798
cfar_angle_1200,setup_slack_ns,0.011952
cfar_angle_1200,synth_cells,29307
cfar_angle_1200,timed_endpoints,39040
cfar_angle_1200,wire_length_um,186176
cfar_angle_eco1,bench_tile_cycles,6171
cfar_angle_eco1,cell_area_um2,5319.69
cfar_angle_eco1,core_area_um2,10285.5
cfar_angle_eco1,die_area_um2,10742.8
cfar_angle_eco1,excepted_endpoints,40
cfar_angle_eco1,exceptions,3
cfar_angle_eco1,hold_slack_ns,0.008359
cfar_angle_eco1,period_ns,0.937
cfar_angle_eco1,power_mw,11.7182
cfar_angle_eco1,setup_slack_ns,0.011253
cfar_angle_eco1,synth_cells,28536
cfar_angle_eco1,timed_endpoints,38796
cfar_angle_eco1,wire_length_um,185085
cfar_angle_eco2,bench_tile_cycles,6171
cfar_angle_eco2,cell_area_um2,5375.43
cfar_angle_eco2,core_area_um2,10285.5
cfar_angle_eco2,die_area_um2,10742.8
cfar_angle_eco2,excepted_endpoints,40
cfar_angle_eco2,exceptions,3
cfar_angle_eco2,hold_slack_ns,0.009182
cfar_angle_eco2,period_ns,0.937
cfar_angle_eco2,power_mw,11.6023
cfar_angle_eco2,setup_slack_ns,0.033447
cfar_angle_eco2,synth_cells,28509
cfar_angle_eco2,timed_endpoints,38924
cfar_angle_eco2,wire_length_um,182906
cfar_lane,bench_tile_cycles,6171
cfar_lane,cell_area_um2,2652.82
cfar_lane,core_area_um2,16793.8
cfar_lane,die_area_um2,17358.8
cfar_lane,excepted_endpoints,40
cfar_lane,exceptions,3
cfar_lane,hold_slack_ns,0.007848
cfar_lane,period_ns,0.937
cfar_lane,power_mw,45.1578
cfar_lane,setup_slack_ns,0.091746
cfar_lane,synth_cells,12402
cfar_lane,timed_endpoints,23316
cfar_lane,wire_length_um,195544
cfar_lane_1200,bench_tile_cycles,6171
cfar_lane_1200,cell_area_um2,2652.82
cfar_lane_1200,core_area_um2,16793.8
cfar_lane_1200,die_area_um2,17358.8
cfar_lane_1200,excepted_endpoints,40
cfar_lane_1200,exceptions,3
cfar_lane_1200,hold_slack_ns,0.007848
cfar_lane_1200,period_ns,0.833
cfar_lane_1200,power_mw,47.2602
cfar_lane_1200,setup_slack_ns,0.046549
cfar_lane_1200,synth_cells,12402
cfar_lane_1200,timed_endpoints,23316
cfar_lane_1200,wire_length_um,195544
cfar_top,bench_tile_cycles,6171
cfar_top,cell_area_um2,2279.83
cfar_top,core_area_um2,97085.9
cfar_top,die_area_um2,97361.2
cfar_top,excepted_endpoints,128
cfar_top,exceptions,7
cfar_top,hold_slack_ns,0.008599
cfar_top,max_delays_ns,0.937
cfar_top,period_ns,0.937
cfar_top,power_mw,199.477
cfar_top,setup_slack_ns,0.157257
cfar_top,synth_cells,7905
cfar_top,timed_endpoints,21678
cfar_top,wire_length_um,223953
cfar_top_1200,bench_tile_cycles,6171
cfar_top_1200,cell_area_um2,2279.83
cfar_top_1200,core_area_um2,97085.9
cfar_top_1200,die_area_um2,97361.2
cfar_top_1200,excepted_endpoints,128
cfar_top_1200,exceptions,7
cfar_top_1200,hold_slack_ns,0.008599
cfar_top_1200,max_delays_ns,1.77
cfar_top_1200,period_ns,0.833
cfar_top_1200,power_mw,210.029
cfar_top_1200,setup_slack_ns,0.053257
cfar_top_1200,synth_cells,7905
cfar_top_1200,timed_endpoints,21678
cfar_top_1200,wire_length_um,223953
cfar_top_eco2,bench_tile_cycles,6171
cfar_top_eco2,cell_area_um2,2253.41
cfar_top_eco2,core_area_um2,97085.9
cfar_top_eco2,die_area_um2,97361.2
cfar_top_eco2,excepted_endpoints,128
cfar_top_eco2,exceptions,7
cfar_top_eco2,hold_slack_ns,0.008097
cfar_top_eco2,max_delays_ns,0.937
cfar_top_eco2,period_ns,0.937
cfar_top_eco2,power_mw,199.007
cfar_top_eco2,setup_slack_ns,0.035199
cfar_top_eco2,synth_cells,7722
cfar_top_eco2,timed_endpoints,21428
cfar_top_eco2,wire_length_um,221677

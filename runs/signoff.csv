name,figure,value
cfar_angle,bench_tile_cycles,6171
cfar_angle,cell_area_um2,5294.49
cfar_angle,core_area_um2,10527
cfar_angle,die_area_um2,10989.2
cfar_angle,excepted_endpoints,40
cfar_angle,exceptions,3
cfar_angle,hold_slack_ns,0.009299
cfar_angle,period_ns,0.937
cfar_angle,power_mw,11.5813
cfar_angle,setup_slack_ns,0.025941
cfar_angle,synth_cells,28437
cfar_angle,timed_endpoints,38386
cfar_angle,wire_length_um,181408
cfar_lane,bench_tile_cycles,6171
cfar_lane,cell_area_um2,2572.98
cfar_lane,core_area_um2,17866.9
cfar_lane,die_area_um2,18450.6
cfar_lane,excepted_endpoints,40
cfar_lane,exceptions,3
cfar_lane,hold_slack_ns,0.008285
cfar_lane,period_ns,0.937
cfar_lane,power_mw,70.3694
cfar_lane,setup_slack_ns,0.043007
cfar_lane,synth_cells,12163
cfar_lane,timed_endpoints,23030
cfar_lane,wire_length_um,194817
cfar_top,bench_tile_cycles,6171
cfar_top,cell_area_um2,2135.27
cfar_top,core_area_um2,102152
cfar_top,die_area_um2,102442
cfar_top,excepted_endpoints,128
cfar_top,exceptions,7
cfar_top,hold_slack_ns,0.007829
cfar_top,max_delays_ns,0.937
cfar_top,period_ns,0.937
cfar_top,power_mw,305.326
cfar_top,setup_slack_ns,0.014174
cfar_top,synth_cells,7732
cfar_top,timed_endpoints,21128
cfar_top,wire_length_um,220650

name,figure,value
warp_lane,bench_pixels_per_cycle,0.8016
warp_lane,cell_area_um2,244519
warp_lane,core_area_um2,775099
warp_lane,die_area_um2,790206
warp_lane,excepted_endpoints,0
warp_lane,exceptions,2
warp_lane,hold_slack_ns,0.069602
warp_lane,period_ns,7.2727
warp_lane,power_mw,16.03
warp_lane,setup_slack_ns,0.581897
warp_lane,synth_cells,12526
warp_lane,timed_endpoints,8932
warp_lane,wire_length_um,1.0387e+06
warp_lane_148mhz,bench_pixels_per_cycle,0.8016
warp_lane_148mhz,cell_area_um2,250224
warp_lane_148mhz,core_area_um2,775099
warp_lane_148mhz,die_area_um2,790206
warp_lane_148mhz,excepted_endpoints,0
warp_lane_148mhz,exceptions,2
warp_lane_148mhz,hold_slack_ns,0.090252
warp_lane_148mhz,period_ns,6.734
warp_lane_148mhz,power_mw,17.0267
warp_lane_148mhz,setup_slack_ns,0.082853
warp_lane_148mhz,synth_cells,12670
warp_lane_148mhz,timed_endpoints,8932
warp_lane_148mhz,wire_length_um,1.08346e+06
warp_top,bench_pixels_per_cycle,0.8016
warp_top,cell_area_um2,1.56664e+06
warp_top,core_area_um2,2.70579e+06
warp_top,die_area_um2,6.01149e+06
warp_top,die_aspect_ratio,2.50283
warp_top,excepted_endpoints,23644
warp_top,exceptions,24
warp_top,hold_slack_ns,0.122967
warp_top,max_delays_ns,7
warp_top,period_ns,7.2727
warp_top,power_mw,131.564
warp_top,setup_slack_ns,0.98362
warp_top,synth_cells,54427
warp_top,timed_endpoints,73147
warp_top,wire_length_um,5.20689e+06
warp_top_148mhz,bench_pixels_per_cycle,0.8016
warp_top_148mhz,cell_area_um2,1.56692e+06
warp_top_148mhz,core_area_um2,2.70579e+06
warp_top_148mhz,die_area_um2,6.01149e+06
warp_top_148mhz,die_aspect_ratio,2.50283
warp_top_148mhz,excepted_endpoints,23644
warp_top_148mhz,exceptions,24
warp_top_148mhz,hold_slack_ns,0.094331
warp_top_148mhz,max_delays_ns,6.5
warp_top_148mhz,period_ns,6.734
warp_top_148mhz,power_mw,139.206
warp_top_148mhz,setup_slack_ns,0.52948
warp_top_148mhz,synth_cells,54163
warp_top_148mhz,timed_endpoints,73147
warp_top_148mhz,wire_length_um,5.13607e+06
warp_top_eco1,bench_pixels_per_cycle,0.8016
warp_top_eco1,cell_area_um2,1.57512e+06
warp_top_eco1,core_area_um2,2.70579e+06
warp_top_eco1,die_area_um2,6.01149e+06
warp_top_eco1,die_aspect_ratio,2.50283
warp_top_eco1,excepted_endpoints,23638
warp_top_eco1,exceptions,24
warp_top_eco1,hold_slack_ns,0.099608
warp_top_eco1,max_delays_ns,7
warp_top_eco1,period_ns,7.2727
warp_top_eco1,power_mw,131.312
warp_top_eco1,setup_slack_ns,0.912909
warp_top_eco1,synth_cells,54167
warp_top_eco1,timed_endpoints,73224
warp_top_eco1,wire_length_um,5.19021e+06

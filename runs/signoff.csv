name,figure,value
warp_lane,bench_pixels_per_cycle,0.8016
warp_lane,cell_area_um2,231467
warp_lane,core_area_um2,680444
warp_lane,die_area_um2,792911
warp_lane,excepted_endpoints,0
warp_lane,exceptions,2
warp_lane,hold_slack_ns,0.047744
warp_lane,period_ns,7.2727
warp_lane,power_mw,15.1216
warp_lane,setup_slack_ns,0.360521
warp_lane,synth_cells,12526
warp_lane,timed_endpoints,8888
warp_lane,wire_length_um,943865

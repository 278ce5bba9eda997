name,figure,value
pcl_lane,bench_cycles_per_header,2
pcl_lane,bench_cycles_per_header_after_power_up,2
pcl_lane,bench_cycles_per_header_after_stall,2
pcl_lane,bench_cycles_per_header_two_lanes,4
pcl_lane,cell_area_um2,4105.84
pcl_lane,core_area_um2,17512.8
pcl_lane,die_area_um2,18826.6
pcl_lane,excepted_endpoints,0
pcl_lane,exceptions,5
pcl_lane,hold_slack_ns,0.010369
pcl_lane,period_ns,1
pcl_lane,power_mw,28.5938
pcl_lane,setup_slack_ns,0.027857
pcl_lane,synth_cells,24206
pcl_lane,timed_endpoints,36256
pcl_lane,wire_length_um,180907
pcl_top,bench_cycles_per_header,2
pcl_top,bench_cycles_per_header_after_power_up,2
pcl_top,bench_cycles_per_header_after_stall,2
pcl_top,bench_cycles_per_header_two_lanes,4
pcl_top,cell_area_um2,4363.46
pcl_top,core_area_um2,157766
pcl_top,die_area_um2,161232
pcl_top,excepted_endpoints,1434
pcl_top,exceptions,16
pcl_top,hold_slack_ns,0.009335
pcl_top,max_delays_ns,11
pcl_top,period_ns,1
pcl_top,power_mw,127.339
pcl_top,setup_slack_ns,0.048899
pcl_top,synth_cells,19112
pcl_top,timed_endpoints,42663
pcl_top,wire_length_um,282560

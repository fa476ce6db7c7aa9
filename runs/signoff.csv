name,figure,value
lane_partition,bench_blocks_per_cycle,0.874
lane_partition,cell_area_um2,9750.81
lane_partition,core_area_um2,19008.8
lane_partition,die_area_um2,19656.2
lane_partition,excepted_endpoints,758
lane_partition,exceptions,14
lane_partition,hold_slack_ns,0.00337
lane_partition,max_delays_ns,2
lane_partition,period_ns,1
lane_partition,power_mw,28.4994
lane_partition,setup_slack_ns,0.026985
lane_partition,synth_cells,63596
lane_partition,timed_endpoints,52324
lane_partition,wire_length_um,423048

name,figure,value
lane_partition,bench_blocks_per_cycle,0.874
lane_partition,cell_area_um2,9944.08
lane_partition,core_area_um2,19008.8
lane_partition,die_area_um2,19656.2
lane_partition,excepted_endpoints,758
lane_partition,exceptions,14
lane_partition,hold_slack_ns,0.005152
lane_partition,max_delays_ns,2
lane_partition,period_ns,1
lane_partition,power_mw,29.3988
lane_partition,setup_slack_ns,0.039979
lane_partition,synth_cells,63596
lane_partition,timed_endpoints,52324
lane_partition,wire_length_um,417194

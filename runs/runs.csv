run,level,commit,stage,setup_wns_ps_core,setup_wns_ps_lane,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,note
lane_partition_place,lane_partition,4fb7dec,5_place,-67.3,749.1,-2787.5,11.8,,,62225,9476,63.2,rx_pop with 600 ps outside delay fails into the lane heads
lane_partition_place,lane_partition,e97df92,5_place,90.2,885.8,0.0,12.0,,,62392,9489,63.2,rx_pop from a top register with 350 ps; views written with ideal clocks

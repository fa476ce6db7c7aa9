run,level,commit,stage,setup_wns_ps_core,setup_wns_ps_lane,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,note
lane_partition_place,lane_partition,4fb7dec,5_place,-67.3,749.1,-2787.5,11.8,,,62225,9476,63.2,rx_pop with 600 ps outside delay fails into the lane heads
lane_partition_place,lane_partition,e97df92,5_place,90.2,885.8,0.0,12.0,,,62392,9489,63.2,rx_pop from a top register with 350 ps; views written with ideal clocks
lane_partition_cts,lane_partition,00ed43a,6_cts,75.0,709.5,0.0,7.5,,,64842,9784,65.2,core_clk root at its pin and memory clock pins on own leaf buffers; core_clk 163 to 216 ps at SS with 34 ps spread without derates; 2128 hold buffers
lane_partition_grt,lane_partition,00ed43a,7_grt,,,,,4653,,,,,global route at 0.25 on M2 to M5 overflowed within 25 um of the memory; tree with clusters of 30
lane_partition_grt,lane_partition,00ed43a,7_grt,,,,,490,,,,,0.2 on M2 and M3 and 0.1 on M4 and M5; overflow still around the memory
marlin_xc_place_650x205,marlin_xc,,5_place,-632.1,,,,,,164139,23163,53.1,70 x 125 um partition stand-in on a 650 x 205 um die; no timing repair; no scan chains
marlin_xc_place,marlin_xc,e97df92,5_place,-69.8,927.8,-6078.4,11.7,,,163944,23237,31.8,853.8 x 250 um die with the partition views; setup repair and Vt recovery (SLVT 3.8%); rx_rst_n7 to partition 7 -525.5 ps
lane_partition_place,lane_partition,4099de5,5_place,69.5,784.2,0.0,7.5,,,,9477,63.2,memory flush in the north-east corner with no pins above it; routability-driven global placement
lane_partition_cts,lane_partition,4099de5,6_cts,44.5,658.6,0.0,7.8,,,,10305,66,1937 hold buffers; hold at FF after repair
lane_partition_grt,lane_partition,4099de5,7_grt,48.1,649.7,0.0,1.7,0,,,10333,66,0.15 on M2 and M3 and no region adjustment over the memory; 375 hold buffers with global-route parasitics
lane_partition_route,lane_partition,4099de5,8_route,,,,,,6660,,,,stopped in the fourth pass; 32428 9774 8250 violations after passes one to three
marlin_xc_place,marlin_xc,4099de5,5_place,-160.1,,,,,,,,,slot copy and a 150 um wire limit; stopped in the second setup repair at partition 0 cfg_marker_spacing
marlin_xc_place,marlin_xc,309852f,5_place,-255.6,,,,,,,,,configuration copies and a 150 um wire limit; stopped in the second setup repair at the classifier
marlin_xc_place,marlin_xc,feabc6c,5_place,-227.1,928.0,-12781.3,11.5,,,179822,,,320 ps transition limit for the whole top; every bound across the partition edge met
marlin_xc_place,marlin_xc,9d3671f,5_place,23.0,928.0,0.0,11.7,,,179412,,,scheduler configuration copy and three client copies for the classifier; SLVT 2.4%; every bound across the partition edge met
lane_partition_grt,lane_partition,93b08b0,7_grt,50.2,649.7,0.0,-1.0,0,,,10336,66,0.5 on M2 and 0.3 on M3; M2 63% and M3 69% of their derated tracks
lane_partition_route,lane_partition,93b08b0,8_route,,,,,,16055,,,,stopped in the second pass; 25684 after the first; 780966 vias
lane_partition_grt,lane_partition,2cdf1c3,7_grt,29.8,668.7,0.0,-6.1,0,,,10316,54,resized core at 45.5% synthesized; hold left to the routed database (42 FF endpoints)
lane_partition_route,lane_partition,2cdf1c3,8_route,9.0,,,-11.6,,0,,10316,54,14 passes in 1 h 47 min at eight threads (19897 3545 2696 466 129 ... 0); extracted parasitics
lane_partition_eco,lane_partition,d4ad637,8_eco,9.0,,,-8.4,,0,,,,524 threshold-voltage swaps; 21 FF hold endpoints left on tx_block inputs against min input delay 0 at the mean arrival
marlin_xc_place,marlin_xc,2cdf1c3,5_place,-135.3,,-1849.3,,,,154819,,,taller 288 um die and resized partition views; egress departure stamp path through five long-wire repeaters
marlin_xc_cts,marlin_xc,020a7d1,6_cts,-141.1,474.1,-4810.9,1.7,,,,189304,78,register tree 447 to 601 ps (3102 sinks behind 27 repair_clock_nets buffers); two delay buffers on the register tree; 8914 hold buffers; scan_clk setup -166.0
marlin_xc_grt,marlin_xc,020a7d1,7_grt,,,,,674305,,,,,probe with two congestion passes; mostly horizontal on M2 M4 M6 in the logic band; the flow's run stopped in its eighth overflow pass
lane_partition_rebuild_cts,lane_partition,b3b313d,6_cts,29.4,670.8,0.0,7.7,,,,,,clusters of 30 (427 leaf buffers); 1950 hold cells in flow mode and 1189 in the shift-mode session; no shift hold miss left
lane_partition_rebuild_grt,lane_partition,b3b313d,7_grt,20.5,661.3,0.0,6.7,1,,,,,50 congestion passes end one M3 track over at the north edge; left to the detailed router
lane_partition_rebuild_route,lane_partition,b3b313d,8_route,,,,,,883,,,,stopped after pass 8 (23372 5683 4973 2193 1708 1543 1224 1011 883) for the top's memory
lane_partition_eco,lane_partition,9d0ce37,8_eco,,,,-8.4,,0,,,,524 threshold-voltage swaps applied to the routed database as read; the router's 110819 patches kept
lane_partition_signoff,lane_partition,152767a,signoff,17.1,,,-140.9,,0,63596,9698,,SIGNOFF OPEN 24 passed; open rtl (tool fault) slack (shift hold) clocks (slew 68.4 ps at TT); drc lvs routing mutants pass
marlin_xc_place,marlin_xc,0a137b5,5_place,-61.4,,-61.4,,,,186144,,,360 um die at density 0.50; 1.6% SLVT
marlin_xc_cts,marlin_xc,0a137b5,6_cts,-85.3,474.4,-444.4,5.9,,,,188933,62,clusters of 30 within 60 um; top registers 571 to 631 ps after six delay buffers; 6545 hold buffers
marlin_xc_grt,marlin_xc,e6de194,7_grt,-272.9,,-98596.4,-194.1,27267,,,,,five congestion passes; overflow horizontal beside the memories at the foot of the band (x 300 to 400 um)
marlin_xc_route,marlin_xc,9eb5565,8_route,,,,,,86713,,,,first pass stopped at 20% after 28 min (86713 violations so far)
marlin_xc_grt_probe,marlin_xc,0a137b5,5_place,,,,,26378,,,,,grt_probe.tcl without the tree; memories at the foot of the band
marlin_xc_grt_probe,marlin_xc,668e1d0,5_1_global_place,,,,,741,,,,,grt_probe.tcl without the tree; memories at the top of the band
marlin_xc_place,marlin_xc,668e1d0,5_place,-15.5,,-15.5,,,,185871,188120,62,memories at the top of the band; 1.0% SLVT
lane_partition_eco,lane_partition,5d9b112,9_final,27.0,,0.0,3.4,,0,64877,9751,54.5,20 clock leaf copies and 472 HB4 delay cells routed incrementally (0 violations after 8 passes); shift hold +25.9 ps SS; clock slew 46.4 ps TT; whole sign-off run FAIL only on the stale slack row
marlin_xc_cts,marlin_xc,c5dbf31,6_cts,-49.4,,-57.8,1.6,,,,188886,62,moved floorplan; 920 clock buffers; 7080 hold buffers; top registers 502.5 to 638.5 ps at SS
marlin_xc_grt,marlin_xc,c5dbf31,7_grt,-383.2,,-148780.3,-140.4,362,,,,,five congestion passes; global-route parasitics
marlin_xc_route,marlin_xc,28225d2,8_route,-177.7,,,10.4,,186321,169473,188886,62,one detailed-route pass at eleven threads (1 h 48 min); slack from sign-off's unfinished func run
marlin_xc_signoff,marlin_xc,1595a70,signoff,-553.9,,,-123.2,,186321,139560,,,whole signoff run on the 28225d2 databases cut off in its DRC by a machine shutdown: 15 checks passed; slack 29 of 42; electrical 0 of 13; lvs 4794 shorts; rtl out of memory beside other runs
lane_partition_signoff,lane_partition,1595a70,signoff,27.0,,,3.4,,0,,,54.5,whole signoff run on the 5d9b112 databases: SIGNOFF OPEN 26 passed; open rtl (tool row)
lane_partition_grt,lane_partition,f5ff91d,7_grt,20.5,661.3,0.0,7.5,,,,10454,55,rebuild on a new machine; same figures as the earlier build
lane_partition_route,lane_partition,f5ff91d,8_route,,,,,,8,,,,stopped after 3 h 6 min in pass 46 at seven threads; 8 violations from pass 39 under the crowded north pins; no routed database
marlin_xc_place,marlin_xc,f5ff91d,5_place,0.0,,0.0,,,,187177,188437,62,density 0.35; 2.0% SLVT
marlin_xc_cts,marlin_xc,f5ff91d,6_cts,-21.2,,-21.6,6.6,,,,189028,62,pin buffers and transmit trees; clock nets estimated on M6; 954 clock buffers; 4542 hold buffers; tx_clk_a skew 51.2 ps
marlin_xc_grt,marlin_xc,f5ff91d,7_grt,-315.1,,-128219.1,-51.9,236,,,,,before the repair at global route; clock nets above the leaves on M6 and M7; 2159 pins over the slew limit
marlin_xc_grt_repaired,marlin_xc,f5ff91d,7_grt,-169.0,,-21213.2,-46.2,386,,,189480,62,repair at global route then routed again from scratch; 311 pins over the slew limit; top registers up to 649.4 ps at SS
lane_partition_route,lane_partition,2fd816e,8_route,,,,,,8,,10454,55,ends after pass 42 at seven threads in 2 h 4 min (peak 23.0 GB); the 8 markers (signal against supply via stacks under the north pins) cleared by removing 8 of 26217 stacks
lane_partition_signoff,lane_partition,2fd816e,signoff,15.2,,,10.0,,0,,9839,55,whole signoff run: SIGNOFF FAIL 25 passed; electrical 3 pins over the slew limit (341 ps at SS); open rtl (tool row)
lane_partition_signoff,lane_partition,afb1148,signoff,15.2,,,10.0,,0,,9839,55,whole signoff run after the eco's slew swaps (2 drivers to SLVT): SIGNOFF OPEN 26 passed; open rtl (tool row)
marlin_xc_route,marlin_xc,afb1148,8_route,,,,,,120525,,189480,62,one detailed-route pass at eight threads in 47 min (peak 32.1 GB) on the f5ff91d global route; 186321 on the dense placement
marlin_xc_signoff_layout,marlin_xc,afb1148,signoff,-373.2,,,-91.0,,,139560,,,signoff --only layout and timing checks stopped for time: slack 30 of 42; electrical 6 of 13 (2933 slew pins at SS); crossings 14 of 16; routing lvs clocks not reported
lane_partition_final,lane_partition,9e6ac58,9_final,,,,10.0,,0,,,,eco and final rebuilt by the committed flow after the eco's stamp changed; the same design as afb1148 (2 hold swaps in the last round; no pin over the slew limit)
lane_partition_memory_east,lane_partition,f5236b1,7_grt,40.8,,0.0,21.8,0,,,,45.5,memory against the east edge with its top at 0.75 of the core height; the built north-east memory gives +20.5 ps and 1 track; 0.85 gave +26.0 ps and 7 tracks
marlin_xc_probe_memory_east,marlin_xc,f5236b1,5_place,-21.2,,,,81,,187067,188406,62,placed against the east-memory partition views and routed globally without the tree; the built top's placement gives -31.8 ps and 110 tracks (layer table)
marlin_xc_route4,marlin_xc,9e6ac58,8_route,,,,,,3734,,189480,62,four detailed-route passes at eight threads in 2 h 58 min (peak 32.9 GB): 120525 39310 32657 3734 violations; f5ff91d global route
marlin_xc_signoff_layout4,marlin_xc,9e6ac58,signoff,-362.6,,-148900,-77.7,,,139560,,,signoff --only layout and timing checks (no drc rtl bench coverage mutants gatesim levels): slack 30 of 42; electrical 6 of 13 (3032 slew pins at SS); lvs 231 shorts; crossings every entry passes; flat setup -370.8 ps at SS
lane_partition_memory_east_final,lane_partition,fad0376,8_route,33.8,,0.0,10.2,0,0,,,,memory on the east edge and 30 fF core-side loads: detailed route converged in seven passes and 34 min 17 s at seven threads (19013 2473 1722 41 1 1 0 violations); figures before it are at global route; 2 h 4 min and a stall at 8 markers with the memory in the north-east corner
lane_partition_memory_east_eco,lane_partition,fad0376,8_eco,43.5,,0.0,7.9,,0,,,,ECO: 165 swaps; 59 delay cells and 2 leaf splits routed incrementally, first try stopped with DRT-1231 on receive.demux.hold[154]/SE, second try with the nets within 2 um of it routed again passed with 0 violations; 7 more swaps
marlin_xc_partition_trunk,marlin_xc,fad0376,7_grt,-245.3,,-61611.9,-86.3,0,,,,,partition tree with a buffer every 60 um at 58 um above the band foot against the rebuilt partition's views: pins at 391.2 to 392.6 ps with routed parasitics; top registers 566.6 to 743.0 ps; setup before the repair (f5ff91d: -315.1 ps and 236 tracks); the stage stopped in repair_design with EST-0104 after the balance
marlin_xc_median_balance_cts,marlin_xc,d23e08c,6_cts,-92.9,,-2995.8,6.6,,,,,,tree balance on the median of the top registers: 9 delay buffers in front of the register tree (7 on fad0376); after the tree's repair (5512 hold cells) setup -92.9 ps at SS (43 endpoints; -129.5 on fad0376)
marlin_xc_median_balance_grt,marlin_xc,638b329,7_grt,-179.0,,-23288.4,-31.5,290,,,189499,62,global route not timing-driven and repair against the routed estimate read back from SPEF: before the repair -171.9 ps at SS and no overflow (fad0376: -245.3); repair 1446 electrical 18 setup 2229 hold cells; the stage took 36 min; route from scratch after legalization 290 tracks in the layer table; hold +7.3 SS -31.5 FF (29); 155 slew pins; worst partition 7 rx_lane_locked[4] into u_status_b
lane_partition_rebuild_26fb793,lane_partition,26fb793,9_final,40.0,,0.0,5.2,0,0,67208,9944,55.6,rebuilt on an empty build folder from the committed flow: every stage repeats the fad0376 figures; whole signoff run SIGNOFF OPEN 27 passed; open rtl (tool row; 1298 of 12577)
marlin_xc_route12,marlin_xc,26fb793,8_route,-310.3,,-113577.0,-77.3,,1940,172840,189499,62,first detailed route of the 638b329 global route: four passes at twelve threads in 2 h 6 min (peak 35.2 GB): 114543 34464 27735 1940 violations; slack from make flat-timing (hold at FF)
lane_partition_rebuild_069f184,lane_partition,069f184,9_final,40.0,,0.0,5.2,0,0,67208,9944,55.6,rebuilt on an empty build folder; partition RTL and flow unchanged; route 19013 ... 0 in seven passes; whole signoff run SIGNOFF OPEN 27 passed; open rtl (tool row; 1298 of 12577); core_clk_tree 24.6 ps at SS
marlin_xc_copies_grt,marlin_xc,069f184,7_grt,-97.1,,-7147.7,-28.6,458,,172276,189465,62,register copies of 069f184: tree after repair -5.4 ps (26fb793 -92.9); global route before repair -173.5; repaired -17.1; from scratch after legalisation -97.1 (269) hold FF -28.6 (51) 102 slew pins; first route 537 tracks stopped the 500-track guard (M6 366 M7 167; max 2 per gcell); guard raised to 1000 for the top
marlin_xc_copies_route9,marlin_xc,b89c821,8_route,,,,,,161,,189465,62,detailed route of the 069f184 global route: nine passes at twelve threads in 2 h 32 min (peak 35.8 GB): 122719 38415 31415 3146 939 463 274 188 161 violations; final database and GDS written; no timing or signoff check run on it
marlin_xc_copies_flat,marlin_xc,b89c821,9_final,-256.8,,-56218.5,-12.4,,161,,189465,62,flat sta func at SS on the nine-pass route (make flat-timing-func-slow); hold at SS; flat-clocks core_clk 494.4 to 740.7 ps skew 237.1 ps with derates; FF shift gray not run
lane_partition_rebuild_2200c8a,lane_partition,2200c8a,9_final,40.0,,0.0,5.2,0,0,67208,9944,55.6,rebuilt on an empty build folder; partition RTL and flow unchanged; route 19013 2473 ... 0; whole signoff run SIGNOFF OPEN 27 passed; open rtl (tool row; 1298 of 12577); core_clk_tree 24.6 ps at SS
marlin_xc_capture_grt,marlin_xc,2200c8a,7_grt,-130.5,,-14760.5,-94.3,406,,,189729,63,RTL 29dbbcc and scan_clk timed into functional D pins: tree scan_clk hold -427.6 SS (724) -300.1 FF; tree repair 1688 buffers left -289.5 (134) at RSZ-0064; setup after tree repair +8.6; global route repair with HB delay cells: setup -7.1 (8) all hold met; from scratch after legalisation -130.5 (734) FF hold -94.3 (72) scan_clk FF hold -94.3 (73) 144 slew pins 406 tracks; worst setup core reset synchroniser into time_gray; apb->core bound -37.1 after the capture hold chains
marlin_xc_capture_route9,marlin_xc,2200c8a,8_route,,,,,,54,174988,,,detailed route of the 2200c8a global route: nine passes at twelve threads in 2 h 34 min (peak 34.4 GB): 117672 34755 28046 1897 333 95 58 54 violations; final database GDS SPEF and netlist written
marlin_xc_capture_flat,marlin_xc,2200c8a,9_final,-267.5,,-108439.2,-141.3,,54,174988,,,flat sta: func setup SS -267.5 (2168) FF +28.6; bounded APB->core -41.2 (9); hold SS -92.0 (31) FF -141.3 (134); shift hold SS -405.3 (2649) FF -314.8 (2883) inside the partitions; flat-clocks core_clk 516.3 to 821.8 ps skew 295.4 with derates; flat-gray 40 of 112 over 250 ps worst 435.6; scan shift 80 chains pass; SLVT chip 2.5%
lane_partition_signoff_retimed,lane_partition,3f5ef1e,9_final,40.0,,0.0,5.2,,0,,9944,55.6,whole signoff run on the 2200c8a databases with the merged RTL registers under [[retimed]]: SIGNOFF PASS 28 passed; rtl 7 of 7 (8 of 38545 compare points on random cycles)
marlin_xc_signoff_2200c8a,marlin_xc,3f5ef1e,9_final,-267.5,,,-135.5,,54,174988,,,whole signoff run on the 2200c8a layout with the partition's final views: slack 29/42 (setup SS -267.5 on 2091; TT -58.6; hold FF -135.5; shift output hold SS -676.3; pulse width SS -42.6); electrical 0/13 (1130 slew pins SS); clocks 11/13 (clock-pin slew TT 468.7 ps); lvs 16 shorts; drc 9 markers on 620 of 3096 windows; macros 14/15; rtl stopped by hand for memory; see runs/marlin_xc_signoff_2200c8a.rst
marlin_xc_reset_copies_grt,marlin_xc,28b6be9,7_grt,-91.1,,-3383.5,-10.1,481,,,189865,63,RTL ac6ce48 (core reset copies beside each unit) and the final partition's views; 15 wide clock leaves cut; tree repair 27 setup and 8049 hold cells; global route repair 1366 electrical 11 setup 2552 hold cells; worst u_ingress/take_client into first_kind
marlin_xc_reset_copies_route,marlin_xc,28b6be9,8_route,,,,,,65,,,,nine passes at twelve threads in 2 h 12 min (peak 35.7 GB): 115378 34486 28128 1853 422 205 109 65 65; 37 markers in u_ingress/g_decode[1].u_decode
marlin_xc_reset_copies_flat,marlin_xc,28b6be9,9_final,-279.1,,-71818.1,13.3,,65,,,,flat sta func SS: setup -279.1 (1448) from u_reorder_a/otn_output into ready_held; hold +13.3; APB to core_clk bound -19.7 (31)
marlin_xc_band_registers_grt,marlin_xc,de01cf7,7_grt,-129.8,,-11460.6,-16.6,239,,,189930,63,RTL 838f7af (departure pairs registered in the band; reorder mode copies); tree repair 37 setup and 2417 hold buffers; global route repair 1598 electrical 4 setup 1473 hold buffers; worst partition 0 into u_control/u_status_a/gather
marlin_xc_band_registers_route,marlin_xc,de01cf7,8_route,,,,,,881,,,,nine passes at twelve threads in 2 h 24 min (peak 35.8 GB): 105606 42575 37666 5855 3002 2130 1466 1102 881; 830 markers in one window above partitions 3 and 4 (u_egress/distributor)
marlin_xc_band_registers_flat,marlin_xc,de01cf7,9_final,-151.7,,-5881.2,-11.8,,881,,,,ECO 975 threshold-voltage swaps; flat sta func SS: setup -151.7 (350) from a partition's fifo fill into u_egress/scheduler/pace_held; hold -11.8 (4); APB to core_clk bound +0.1
marlin_xc_shift_clock_grt,marlin_xc,3618ab1,7_grt,-80.1,,-3500.8,-16.2,0,,,190083,63,partition scan_clk pins on the core tree; SerDes port buffers; placement blockage x 300-380 um at the band's foot; global route from scratch; scan_clk hold in the flow's mode -35.3 SS and -158.3 FF (204); APB to core_clk bound -52.0; not routed

Departure pairs registered in the band, mode copies in the reorder, and the swap ECO
====================================================================================

Run of commit de01cf7 (RTL of 838f7af, constraints of 6def024) from synthesis, on the build folder of the
28b6be9 run, whose partition databases and views were kept. The stages up to the detailed route ran on 7d55ac5,
whose flow scripts for them are those of de01cf7. The top's stages ran at eight threads and its
detailed route at twelve, as the Makefile sets them. The partition did not change.

Reason for the change
---------------------

Flat in sta on the 28b6be9 layout (``marlin_xc_reset_copies.rst``), the worst failing setup groups at SS were::

    -279.1     12  u_reorder_a/otn_output[*]$_DFF_P_ -> u_reorder_a/ready_held[*]$_SDFF_PP0_
    -246.1     73  g_partition[*].u_partition/transmit.depart_return.depart_lane[*]$_SDFFE_PP0P_ -> u_egress/departure/pair_index[*][*]$_DFFE_PP_
    -245.1    197  g_partition[*].u_partition/transmit.depart_return.depart_lane[*]$_SDFFE_PP0P_ -> u_egress/departure/pair_time[*][*]$_DFFE_PP_
    -175.6    100  u_reorder_a/otn_output[*]$_DFF_P_ -> u_reorder_a/group_data[*]$_DFFE_PP_

Synthesis had merged reorder A's read-plan mode register with the fourth output copy, which the placer put
beside its quarter of the output. The lane judgement's ready flags were then reached through six wire buffers
that ran 260 um east and back (``wire1866`` at x = 254 um, ``wire1864`` at 443 um, ``wire1761`` at 267 um).

The same path was -74.5 ps at global route (``estimate_parasitics -global_routing`` on the 28b6be9
``7_grt.odb``) and -279.1 ps extracted. Stage by stage its long wires took 30 to 46% more delay once routed
(``wire1865``: 81.7 ps at global route, 119.6 ps extracted; ``wire1864``: 99.1 and 130.1 ps). The 93 um net
between them was routed 137 um long with 76 vias (M4 68.8 um, M5 20.4, M6 17.2, M7 12.1, M3 10.5, M2 7.8),
3,726 ohm in the SPEF. The platform's layer resistances equal or exceed those of the extraction rules (M4 20.3
against 18.0 ohm/um), so the difference comes from the detailed router's detours and vias, and the global
route's repair cannot see it.

Changes
-------

- RTL (838f7af): ``lane_reorder`` keeps its own mode registers for the read plan, the lane judgement and the
  group stamp, and eight output copies; ``egress_departure`` registers the partitions' departure pairs and
  usable state once in the band, so a pair is used one cycle later. Checks in ``rtl_freeze.rst``.
- SDC (6def024): in the flow's own mode the framer inputs also get the shift mode's minimum input delay against
  the mean scan_clk arrival, so that the flow repairs the hold that sign-off's shift mode failed (-47.6 ps).
- ECO stage (0ae9be0, 7d55ac5): the routed top is timed with its extracted SPEF and repaired by
  threshold-voltage swaps alone, which keep every wire (the kit's L, R and SL views differ only in their
  implant layers): setup with faster flavours (``repair_timing -sequence vt_swap``, no pin swaps, sizing or
  buffers, the hold buffers held), then hold with slower flavours and slew with faster drivers as in the
  partition's ECO. The form that inserts buffers and routes their nets again still stops on DRT-1231 (below).

Stages
------

.. list-table:: Top slack by stage (ps, SS unless named)
   :header-rows: 1

   * - Stage
     - de01cf7
     - 28b6be9
   * - tree, before its repair
     - setup -228.8 (367 endpoints), FF hold -59.1; scan_clk hold -399.3 (1,102)
     - setup -222.6 (321), FF hold -56.6; scan_clk hold -409.7 (433)
   * - tree, after its repair
     - setup -8.4 (12), hold +22.5, FF hold +7.4; scan_clk hold -265.4 (132)
     - setup +6.1, hold +24.9, FF hold -4.9 (4); scan_clk hold -267.0 (134)
   * - global route, repaired
     - setup -32.5 (3), hold +28.7, FF hold +10.0; scan_clk hold -4.9 (2)
     - setup +3.9, hold +28.0, FF hold +10.0; scan_clk met
   * - global route from scratch after legalisation
     - setup -129.8 (285), FF hold -16.6 (26), 239 tracks of overflow in the layer table
     - setup -91.1 (152), FF hold -10.1 (20), 481 tracks
   * - detailed route, nine passes
     - 881 violations, 2 h 24 min, peak 35.8 GB
     - 65 violations, 2 h 12 min, peak 35.7 GB

The tree's repair added 37 setup buffers, 581 resized cells and 2,417 hold buffers, the global route's 1,598
electrical buffers, 4 setup buffers, 596 resized cells and 1,473 hold buffers; the area after the global route
is 189,930 um2 (63%). The worst path of the global route from scratch runs from partition 0 into the lane
status gather of client A (``u_control/u_status_a/gather[19]``). ``top_leaf_split.tcl`` cut 7 wide leaves.
``check_floorplan.tcl`` on the new placement passes every rule (22,790 scan flops on 16 top chains).

Detailed route
--------------

Nine passes at twelve threads::

    105606 42575 37666 5855 3002 2130 1466 1102 881

against ``115378 34486 28128 1853 422 205 109 65 65`` on 28b6be9. 830 of the 881 markers lie in one 60 by
40 um window at (320 to 380, 220 to 260) um, just above partitions 3 and 4 where the egress distributor's
lane blocks leave the band (920 of the markers' net names are in ``u_egress/distributor``, 133 are
``rx_head_data`` into reorder A). By type: end-of-line keep-out 387, shorts 185, metal spacing 158,
end-of-line spacing 99, cut spacing 42, cut shorts 10; by layer M2 315, M3 263, M4 146.

.. image:: marlin_xc_band_registers_route.png

ECO
---

``top_eco_route.tcl`` with ``ECO_ROUTE_SWAPS_ONLY=1`` on the route, at twelve threads, in the flow's own mode
(scan_clk capture paths included, the setup of scan_en and test_mode left out)::

    top_eco_route: before repair, 1533 pins over their slew limit, 0 over their capacitance limit
    worst slack max -442.5
    worst slack min -31.9
    [INFO RSZ-0094] Found 1095 endpoints with setup violations.
        final |       0 |     975 |        0 |      0 |     0 |    +0.0% | -148.353 |     -153.2 |    -1754.2 |    102 | u_egress/scheduler/pace_held\[0\]$_DFF_P_/D
    top_eco_route: 975 threshold-voltage swaps written to 8_eco_swaps.tcl
    top_eco_apply: 975 swaps, signal nets without wires 0 before and 0 after

The first database of this stage had been saved from the repair session itself. Its flat timing stopped::

    FAIL flat_timing: 2605 drivers with loads have no parasitics, so a SPEF does not belong to its netlist

With the incremental global route open, the resizer marks the nets of every swapped cell for routing again,
and 2,605 of them had lost their wires in the saved database; without the incremental route the swaps stop
the session (a segmentation fault in ``grt::GlobalRouter::addDirtyNet``). The repair session now writes the
swaps and saves nothing, and ``top_eco_apply.tcl`` makes them on ``8_route.odb`` in a session of its own and
stops if a routed net loses its wires.

The hold and slew swap rounds, which the partition's ECO uses, are kept behind ``ECO_ROUTE_SWAP_HOLD`` and are
off. On a scratch copy of the 28b6be9 route the repair session's timer printed -5,351.8 ps of setup after
them (1,360 hold and 573 slew swaps), for a database, those swaps included, that timed at -100.1 ps when read
back with the route's SPEF, so their rounds would choose on wrong figures.

On that scratch copy the setup swaps took the route from -279.1 ps on 1,424 endpoints to -100.1 ps on 326
(1,136 swaps). A first form with the default moves reached -79.2 ps, but it swapped pins on 36 cells, upsized
17 and turned a hold buffer (``HB4xp67``) into a plain buffer with another input pin shape, none of which the
wires follow, so those moves are off and the hold buffers are held.

The form that also inserts buffers and routes their nets again was tried on the scratch copy once more,
with one free site beside each new cell. Its repair took hold in the flow's mode to -40.6 ps and the slew
pins from 1,358 to 336; its incremental detailed route stopped 4 minutes into the first pass at 40.4 GB::

    [ERROR DRT-1231] Pin u_ingress/first_stamp\[17\]$_DFF_P_/SE does not have access point

Pin access had found an access point for every pin (``#stdCellPinNoAp = 0``). The held scan enable nets and
the resume from ``8_eco_placed.odb`` were written afterwards and have not been run; that form was not run on
this route, since it and the route do not fit the machine side by side.

Flat timing of the final databases
----------------------------------

``make flat-timing-func-slow`` on the final databases (this top and the partition of 2200c8a)::

    FAIL setup_core_clk_func_slow: WNS -151.7 ps, TNS -5881.2 ps, 350 failing endpoints
    PASS setup_path_delay_func_slow: WNS 0.1 ps, TNS 0.0 ps, 0 failing endpoints
    FAIL hold_core_clk_func_slow: WNS -11.8 ps, TNS -25.0 ps, 4 failing endpoints

against -279.1 ps on 1,448 endpoints (TNS -71,818.1 ps), -19.7 ps on 31 and +13.3 ps on 28b6be9.
``make flat-groups``::

    -151.7      1  g_partition[*].u_partition/transmit.lanes[*].fifo.fill[*]$_SDFF_PP0_ -> u_egress/scheduler/pace_held[*]$_DFF_P_
     -58.1     33  u_egress/distributor/block[*][*]$_DFFE_PP_ -> g_partition[*].u_partition/transmit.lanes[*].fifo.input_block[*]$_DFF_P_
     -47.9      4  u_ingress/third_client$_DFF_P_ -> u_ingress/u_stamp/first_data[*]$_DFF_P_
     -44.6     20  g_partition[*].u_partition/receive.rx_lane_locked[*]$_SDFF_PP0_ -> u_reorder_a/select_first[*]$_DFFE_PP_
     -42.8     87  u_reorder_a/pop[*]$_SDFF_PP0_ -> g_partition[*].u_partition/receive.deskew.lanes[*].lane_head.head[*]$_SDFFE_PP0P_
     -34.6     19  g_partition[*].u_partition/receive.rx_lane_locked[*]$_SDFF_PP0_ -> u_reorder_a/select_second[*]$_DFFE_PP_
     -33.5    111  u_reorder_a/pop[*]$_SDFF_PP0_ -> g_partition[*].u_partition/receive.deskew.lanes[*].lane_head.next[*]$_DFFE_PP_

No failing endpoint is left in the two groups that the RTL change addressed, but reorder A's mode register
``otn`` into ``group_valid`` (-18.4 ps, one endpoint). The other checks on the final databases: ``make
vt-share`` passes (top 4.2% SLVT, chip 2.5%), ``make -f tests/checks.mk scan-shift-final`` passes through all 8
chains of the partition and all 80 of the top with its partitions, and ``make views-marlin_xc`` rebuilt the
top's Liberty and LEF.

At FF (``make flat-timing-func-fast``) setup is met (+182.6 ps) and hold misses by 31.9 ps on 67 endpoints,
against -11.4 ps on 69 on 28b6be9: the swaps to faster flavours took hold slack, and no hold repair follows the
route.

Sign-off checks on the de01cf7 top
----------------------------------

``signoff run signoff/marlin_xc.toml --only slack,electrical,lvs -j 4``, started at 00:13 on the final
databases, 46 minutes::

    OPEN  lvs          6 of 7 items passed, 2032 s
            fail shorts: 88 shorts: VDD to net6338 to net6528 to net6943, VSS to rx_head_stamp[292] to
              u_egress/distributor/_00427_, net6464 to partition_spacing[55], ... and 83 more
    OPEN  electrical   6 of 13 items passed, 2352 s
            fail slew/func/SS: 1438 pins over; worst u_egress/scheduler/_4352_/A1 0.6668 ns (at most 0.32)
            fail port_buffers: 1024 ports meet logic with no buffer or pad between: serdes_rx_data0[0], ...
    OPEN  slack        32 of 42 items passed, 2353 s
            fail setup/func/SS: -0.14835 ns, g_partition[3].u_partition/tx_fill[19] to
              u_egress/scheduler/pace_held[0]$_DFF_P_/D; 102 of 50350 endpoints miss, by 1.754 ns in all
            fail hold/func/FF: -0.031883 ns, u_control/u_time_base/time_gray[61]$_DFF_P_/QN to
              u_egress/distributor/block[0][58]$_DFFE_PP_/SI; 54 of 49933 endpoints miss
            fail output_hold/shift/SS: -0.63182 ns, g_partition[6].u_partition/serdes_tx_data[26] to
              serdes_tx_data6[26]; 532 of 1188 endpoints miss
    figures: period_ns=1 setup_slack_ns=-0.14835 hold_slack_ns=-0.63182

.. list-table:: Sign-off figures of the top (ps unless named)
   :header-rows: 1

   * - Item
     - de01cf7
     - 28b6be9
   * - func setup, SS
     - -148.4 (102 endpoints)
     - -279.1 (1,424)
   * - func setup, TT
     - met
     - -54.0 (14)
   * - func hold, SS / TT / FF
     - -11.8 / -24.2 / -31.9
     - met / met / -10.8
   * - shift hold, SS
     - -12.1 (8)
     - -47.6 (109)
   * - shift output hold at the SerDes, SS
     - -631.8
     - -640.2
   * - slew pins at SS
     - 1,438
     - 1,358
   * - drivers over their capacitance limit
     - 0
     - 1
   * - LVS shorts
     - 88
     - 12

The hold misses now start at the time base's Gray registers into the scan input of the distributor's block
registers: the swaps made that path faster and no hold repair follows the route. The shift hold at the framer
inputs is down to 12.1 ps from 47.6 ps with the new flow-mode reference.

Not run on this layout: sign-off's routing, clocks, DRC, macros and the rest of a whole run, flat timing in
shift mode, and the flat clock and Gray-bus checks. Sign-off's rtl check was not tried again, because it
needs the whole machine and the layout runs held it.

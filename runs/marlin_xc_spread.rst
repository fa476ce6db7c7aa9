Top spread over its band, with clock trees above the leaves and repair at global route
=====================================================================================

The top's first routed database (``marlin_xc_first_route.rst``) left 186,321 violations after one pass of
detailed routing, most of them where its cells stood densest, and its sign-off run found 5,854 pins over the
slew limit and setup at -553.9 ps (``marlin_xc_signoff.rst``). This run rebuilt the top from synthesis on
commit f5ff91d, on a new machine with an empty build folder, at eight threads, against the views of the
globally routed partition of the same build (``views``). Its figures are from the flow's own reports; no
sign-off run was made on it.

What changed
------------

Placement density
~~~~~~~~~~~~~~~~~

The global placer reports the room that the top's cells have::

    [INFO GPL-1002] Placed Cell Area            23313.8924
    [INFO GPL-1003] Available Free Area         124533.2912
    [INFO GPL-1004] Minimum Feasible Density        0.1900 (cell_area / free_area)
    [INFO GPL-1009]     - For 50% usage of free space: 0.3744

At the target density of 0.50 the cells filled about a third of the band between x = 230 and 600 um and left
its west and east ends empty (picture in ``marlin_xc_route.rst``), and the first detailed route left most of
its violations in that block. The target is now 0.35, which spreads the cells over about half of the band.

Clock wires on M6
~~~~~~~~~~~~~~~~~

The tree's wires were estimated on M5, while global route kept its clock nets on M4 and above. The partition
trunk then cost about 45 ps of wire a stage at SS. Clock nets above the leaves now route on M6 and M7
(``MIN_CLOCK_ROUTING_LAYER``), and the tree is estimated on M6 (``CTS_CLOCK_LAYER``), whose resistance is 0.61
times that of M5 for about the same capacitance in the platform's figures.

Buffers at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition core_clk pin has a BUFx12 of its own 2 um north of it (``top_cts.tcl``). The pair buffers above
the pins then drive only buffers, and the slew at each pin no longer depends on 53 um of the row's wire.

Transmit clock trees
~~~~~~~~~~~~~~~~~~~~

The tree builder had given the four tx_clk pins of each client 145.5 to 228.1 ps from the port, 82.6 ps apart.
Each transmit clock now has a tree built in the rows between the die's south edge and the partitions: one
buffer at the middle of its four pins, one over each pair and one under each pin (``top_cts.tcl``)::

    transmit tree: tx_clk_a from x 219.08 um at y 3.10 um
    transmit tree: tx_clk_b from x 639.20 um at y 3.10 um

Repair at global route
~~~~~~~~~~~~~~~~~~~~~~

The top had been repaired only after the tree, with placement parasitics. Global route now repairs slew,
setup and hold with its own parasitics (``top_global_route.tcl``), and the repaired, legalized placement is
routed again from scratch in a second session (``top_global_route_final.tcl``). The first try routed the
cells that legalization had moved incrementally and stopped::

    [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 10%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

although the call carried ``-allow_congestion``.

Results
-------

.. list-table:: Top before and after, core_clk, flow mode (ps)
   :header-rows: 1

   * - Stage and figure
     - c5dbf31 (density 0.50, M5)
     - f5ff91d
   * - Placement: cells, SLVT, setup WNS at SS
     - 185,871, 1.0%, -15.5
     - 187,177, 2.0%, 0.0
   * - Tree: top registers at SS before padding
     - 449.5 to 519.6
     - 467.2 to 513.2
   * - Tree: partition pins at SS
     - 405.0 to 407.5
     - 389.7 to 390.8
   * - Tree: delay buffers in front of the register tree
     - 6
     - 5
   * - Tree: tx_clk_a pins at SS (first column: the tree builder's, on this build before the transmit trees)
     - 145.5 to 228.1
     - 122.8 to 140.5
   * - Tree: tx_clk_a skew at SS with the partitions' trees (same)
     - 116.1
     - 51.2
   * - After the tree's repair: setup WNS SS, hold WNS SS and FF
     - -49.4, +24.5, +1.6
     - -21.2, +24.6, +6.6
   * - Hold buffers at the tree's repair
     - 7,080
     - 4,542
   * - Global route: total overflow (congestion table)
     - 369
     - 236
   * - Global route, before repair: setup WNS SS and FF
     - -383.2, -19.8
     - -315.1, -70.3
   * - Global route, before repair: hold WNS SS and FF
     - -100.9, -140.4
     - -15.1, -51.9
   * - Global route, before repair: pins over the slew limit
     - not counted
     - 2,159

The first column's figures are those of ``marlin_xc_first_route.rst`` and ``marlin_xc_route.rst``; the 2,159
pins are counted by ``sta::max_slew_violation_count`` at the flow's slew limits, which are the SDC's.

Global route layer use, before repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2572095        769159           29.90%             1 /  0 /  2
    M3             4402153       1103545           25.07%             0 /  0 /  0
    M4             5040471       1560891           30.97%             1 /  0 /  3
    M5             4782480        644573           13.48%             0 /  0 /  0
    M6             3645824        850770           23.34%             1 /  1 / 111
    M7             3632118        136516            3.76%             0 /  2 / 120
    Total         24075141       5065454           21.04%             3 /  3 / 236

The overflow left is on M6 and M7, where the clock nets now route; where it lies was not looked at.

The repair with global-route parasitics::

    [INFO RSZ-0034] Found 695 slew violations.
    [INFO RSZ-0038] Inserted 1182 buffers in 695 nets.
    global_route: 1 pins over their slew limit, 0 over their capacitance limit after repair_design

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -260.245 |    -4750.9 |  -106858.3 |   2831
        final |       0 |    1634 |       66 |      7 |    51 |    +0.0% | -132.662 |     -829.1 |   -12022.2 |    624
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1515 endpoints with hold violations.

The worst setup endpoints after repair are in client A's lane reorder (``u_reorder_a/behind[15]``).

.. image:: marlin_xc_spread.png

The picture shows the top after its clock tree (``6_cts.odb`` of this build, ``flow/scripts/save_image.tcl``):
the cells now cover the band from about x = 90 to 640 um, thinner toward its ends, where before they stood in
one block between x = 230 and 600 um.

Hold repair and the second global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair at global route took about 65 minutes in one thread::

    [INFO RSZ-0046] Found 1515 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -47.702 | -7629.832 | u_reorder_a/judged_valid[0]$_DFF_P_/SI
    final |       0 |      52 |            0 |    +0.1% |   9.896 |   0.000 | g_partition[4].u_partition/tx_block[100]
    [INFO RSZ-0032] Inserted 52 hold buffers.
    global_route repair: electrical cells 1182, setup cells 73, hold cells 2256

The session's own count of new instances across the hold call (2,256) does not match the resizer's 52 hold
buffers; the difference was not analysed.

.. list-table:: Top at global route on f5ff91d, core_clk, global-route parasitics (ps)
   :header-rows: 1

   * - Point
     - Setup WNS SS (failing)
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF (failing)
     - Pins over the slew limit
   * - Before repair
     - -315.1 (2,279)
     - -15.1
     - -70.3
     - -51.9 (673)
     - 2,159
   * - After repair, same routes
     - -132.7 (303)
     - +26.7
     - +113.6
     - +9.9
     - 1
   * - Routed again from scratch
     - -169.0 (372)
     - -12.8
     - +124.8
     - -46.2 (379)
     - 311

The second route overflows 386 tracks in its congestion table, 370 of them on M6 and M7, where the clock nets
above the leaves run::

    M6             3645824        917305           25.16%             1 /  1 / 196
    M7             3632118        145008            3.99%             1 /  2 / 174
    Total         24075198       5028783           20.89%             4 /  5 / 386

Routing again moved the repaired nets, so part of the repair was lost: setup fell back by 36 ps and hold at FF
by 56 ps. The worst setup path starts at partition 3's ``rx_head_more[0]``, 541.4 ps after its core_clk pin
in the partition's slow view, and passes seven gates of client A's lane reorder::

    468.0  468.0   clock network delay (propagated)
    541.4 1009.4 ^ g_partition[3].u_partition/rx_head_more[0] (lane_partition)
    107.2 1116.6 ^ u_reorder_a/_06826_/Y (OA21x2_ASAP7_75t_SL)
    ...
      0.2 1634.5 ^ u_reorder_a/pop[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    508.9 1508.9   clock network delay (propagated)
                 -169.0   slack (VIOLATED)

With the routed clock wires the top's registers reach up to 649.4 ps at SS with derates (618.5 ps without),
over the 595 ps insertion, and the partition pins 383.8 ps; tx_clk_a reaches its four pins within 16.4 ps.

Not done
--------

- The top was not routed in detail: setup at global route is 169 ps short and hold at FF 46 ps, where the
  flow's rule is to start detailed routing only with timing nearly met, and a pass would not have ended in
  the time left. Its routability at density 0.35 is therefore not known.
- No sign-off run, flat timing or own clock script was run on this build; the figures above are the flow's.
- The repair at global route should keep its routes: either route incrementally once the overflow on M6 and
  M7 is gone (the incremental route refused to go on with overflow), or repair once more after the second
  route.
- The partition outputs into the lane reorder (``rx_head_*``) arrive 541 ps after the partition pin in the
  slow view, which leaves the reorder about 456 ps; the partition's output timing or the reorder's first
  stage is where the worst setup path is to be mended.
- The top registers' latency after global route (649.4 ps) is over 595 ps; the partitions' own trees (197.1
  to 227.8 ps from the pin) are above the plan's 150 ps, so the top cannot be balanced lower without them.

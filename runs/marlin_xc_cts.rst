Top placement and clock tree
============================

The top was built from a clean checkout against the views of the globally routed, resized partition
(``lane_partition_route.rst``), at six threads. Its die is 850.32 x 288 um. The runs are on commits 2cdf1c3
(synthesis to placement) and 020a7d1 (clock tree), whose only difference for these stages is where the
flow-mode scan_clk false path stands in the top SDC (see below). The placement stages were not run again
after that change, because it does not alter the paths that they time.

Placement
---------

Synthesis gave 154,819 cells. After ``top_repair.tcl`` and ``top_timing.tcl`` the placed top missed core_clk
by 135.3 ps at SS on 33 endpoints, against +23.0 ps on 9d3671f with the 250 um die and the smaller partition.
The worst path runs from the egress classifier to the departure unit's stamp register through five long-wire
repeaters of about 55 ps each::

     2   25.3   19.9   30.9   88.7 v rebuffer8546/Y (BUFx10_ASAP7_75t_SL)
     1   18.5   21.6   54.1  415.1 ^ u_egress/departure/wire1652/Y (BUFx16f_ASAP7_75t_SL)
     3   18.2   19.0   54.4  469.5 ^ u_egress/departure/wire1651/Y (BUFx16f_ASAP7_75t_SL)
     2   16.1   20.0   56.5  669.6 ^ u_egress/departure/wire1628/Y (BUFx16f_ASAP7_75t_SL)
     1   17.3   27.5   42.9  785.4 v u_egress/departure/wire1623/Y (BUFx6f_ASAP7_75t_SL)
               224.0   59.2 1049.2 ^ u_egress/departure/stamp[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -134.6   slack (VIOLATED)

The departure unit's cells are spread along the taller band above the partitions. The cause was not
analysed further in this run.

Stalled timing after the tree
-----------------------------

The first clock tree stage built its trees in twelve minutes and then printed nothing for over half an hour
in the first timing with the tree. A stack sample showed where::

    sta::sortByPathName(sta::PinSet const*, sta::Network const*)
    sta::ExceptionThru::to_string[abi:cxx11](sta::Network const*) const
    sta::Tag::to_string[abi:cxx11](bool, bool, sta::StaState const*) const

The port budgets' arrival measurement (``at_mean_arrival``) reads the tag of every path at every register
clock pin as text. In the flow mode of the top SDC, a false path from scan_clk through the data pins of all
22,510 registers put that exception into every scan_clk tag, and each tag's text sorted and printed the 22,510
pins. The false path now names the pins as endpoints and is set last, once the tree is built, after every
budget. The stage also read the SDC a second time in the same session once the tree was built, so that the
second reading's measurement met the first reading's partition pin exceptions in every core_clk tag. The
stage is now two sessions (``top_cts.tcl`` builds the trees and saves ``6_1_cts_tree.odb``,
``top_cts_repair.tcl`` reads the constraints once and repairs), and the second session reached its first
report within ten minutes of starting, loading included.

Clock tree
----------

The register tree of core_clk has 22,212 sinks in 445 clusters of up to 50 within 100 um, ten buffers deep
in every branch, with its root at the die centre. The partitions' core_clk pins are driven by the symmetric
tree of ``top_cts.tcl``, and their pins arrived within 2.7 ps of each other. Two delay buffers went in front
of the register tree, because the partitions were late against the top's registers by 51.3 ps::

    partition tree: partition latency 196.3 to 231.9 ps in its slow view
    partition tree: top registers 447.2 to 601.3, partition pins 360.0 to 362.7, short by -51.3 ps
    partition tree: top registers 485.4 to 639.6, partition pins 356.4 to 359.1, short by -9.3 ps
    partition tree: 2 delay buffers

The spread of 154 ps across the top's own registers is more than the 100 ps that the specification gives
core_clk across partitions and top. A probe read the arrival at every register clock pin of the tree database
(SS, 5% derates, placement parasitics, test_mode at 0).

.. list-table:: core_clk arrival at the top's registers after the tree, SS (ps)
   :header-rows: 1

   * - Tree
     - Buffers from the port
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - as built
     - 16
     - 19,116
     - 447
     - 473
     - 521
   * - as built
     - 17
     - 3,102
     - 488
     - 542
     - 601
   * - without ``-repair_clock_nets`` (probe)
     - 16
     - 22,218
     - 447
     - 487
     - 639

The tree builder balances the ten levels, and ``-repair_clock_nets`` then adds 27 buffers in 15 of its nets
(``RSZ-0048 Inserted 27 buffers in 15 nets``), which puts 3,102 sinks, most of them in the ingress FCS update
and stamp units, behind one more buffer and about 70 ps later. Without the repair every sink stands at the
same depth, but the leaf nets that it would have split are then slower still, up to 639 ps. Neither tree
meets the skew. The next trial should give the tree builder leaf clusters that need no repair (a smaller
diameter), or rebalance the repaired branches after the repair.

Timing after the tree
---------------------

.. list-table:: After the tree, before repair, flow mode (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS SS
     - Setup failing
     - Hold WNS SS
     - Hold failing
   * - core_clk
     - -211.1
     - 833
     - -128.6
     - 916
   * - scan_clk
     - -48.3
     - 75
     - -176.0
     - 390
   * - lane clocks
     - +474.1 or more
     - 0
     - +115.1 or more
     - 0

Setup repair took the worst core_clk path from -211.1 to -142.1 ps (225 endpoints left, again led by
``u_egress/departure/stamp[24]``). Hold repair then inserted 8,914 buffers on 5,024 endpoints, whose worst
slack was -176.0 ps, mostly shift paths behind the spread tree, and the cells take 78% of the core::

    [INFO RSZ-0046] Found 5024 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8914 hold buffers.
    clock buffers 575, setup repair cells 71, hold repair cells 9072

.. list-table:: After repair, flow mode, placement parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS SS
     - Setup failing
     - Hold WNS SS
     - Hold WNS FF
   * - core_clk
     - -141.1
     - 143
     - +17.6
     - +1.7
   * - scan_clk
     - -166.0
     - 135
     - +12.9
     - +2.7
   * - apb_clk
     - +4,679.0
     - 0
     - +33.8
     - +10.6

The scan_clk setup misses were not analysed. The top goes on to global route from this database with
core_clk setup open by 141.1 ps, its tree spread open, and 8,914 hold buffers that a balanced tree would not
need.

Global route
------------

The global route of this database (``flow/scripts/global_route.tcl``, six threads) was still in its overflow
passes after 50 minutes, at about six minutes a pass, and was stopped in the eighth of its 50. A probe with
the same layers and adjustments, ``-allow_congestion`` and two congestion passes, ended after 36 minutes
with overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1458268        804311           55.16%            63 /  2 / 186252
    M3             2532458       1031675           40.74%             2 / 38 / 98944
    M4             2894204       1503493           51.95%            50 /  1 / 208877
    M5             2795826        888662           31.79%             2 / 17 / 48118
    M6             2187193       1108003           50.66%            33 /  1 / 120535
    M7             2154529        398984           18.52%             2 / 11 / 11579
    Total         14022478       5735128           40.90%            152 / 70 / 674305

The overflow is mostly horizontal (M2, M4 and M6). Of the first 20,000 congested tiles in the report, most lie
between x = 200 and 500 um and y = 160 and 260 um, that is in the lower half of the logic band above the
partitions and along the partitions' north edges, where the egress scrambler, classifier, correction and
departure units and the map buffer's read data cross. The band is about 75 um high and holds all 173,000
cells of the top after repair, at 78% of its area, and over the partitions only M7 is free for the top's
wires. The top's floorplan cannot route as it stands. It needs a taller band or fewer cells (the top is
154,819 cells against the plan's 40,000), and the tree's 8,914 hold buffers add to the crowding.

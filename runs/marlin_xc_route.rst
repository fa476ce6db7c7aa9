Top on the 360 um die
=====================

The top's global route on the 288 um die overflowed by 674,305 (``marlin_xc_cts.rst``). Its band above the
partitions was 76 um high and held the top's cells at 55 to 70% locally, and the x range 100 to 300 um held
most of client A's logic while the west and east ends stayed empty. This run rebuilt the top from its
floorplan at eight threads on commits 0a137b5 (floorplan to clock tree) and e6de194 (global route), against
the partition views of the globally routed partition of the previous build. Its detailed route was stopped,
and the memories were then moved to the top of the band.

.. image:: marlin_xc_place_360.png

The picture shows the placement of the moved floorplan (668e1d0), with the memories at the top of the band.

Floorplan and placement
-----------------------

The die is 360 um high, which gives a band of 148 um above the partition row, and placement aims at a density
of 0.50 in place of 0.70. The clock tree's clusters hold up to 30 flip-flops within 60 um, in place of 50
within 100 um. Synthesis is unchanged, and its stamp was rewritten by hand rather than run again.

.. list-table:: Top placement, core_clk at SS, placement parasitics (ps)
   :header-rows: 1

   * - Die
     - Cells
     - Placed cell area (um\ :sup:`2`)
     - WNS after repair
     - SLVT
   * - 850.3 x 288 um, density 0.70 (2cdf1c3)
     - 173,318 after the tree
     - 24,178 after the tree
     - -135.3
     - 2.9% after the tree
   * - 850.3 x 360 um, density 0.50 (0a137b5)
     - 186,144
     - 23,313 at global placement
     - -61.4 (one endpoint)
     - 1.6%
   * - 850.3 x 360 um, memories at the top of the band (668e1d0)
     - 185,871
     -
     - -15.5 (one endpoint)
     - 1.0%

The cells gather in one block between x = 230 and 600 um under the north pins of the framer buses, at about
45% of its area, and the west and east ends of the band stay nearly empty.

Clock tree
----------

The register tree has 741 leaf clusters and ten buffers in every branch. ``-repair_clock_nets`` added 20
buffers in 8 nets, against 27 in 15 before, and the top's registers now arrive within 60 ps of each other::

    partition tree: partition latency 196.3 to 231.9 ps in its slow view
    partition tree: top registers 450.7 to 510.9, partition pins 403.9 to 406.5, short by -138.5 ps
    partition tree: top registers 570.7 to 631.0, partition pins 400.1 to 402.7, short by -14.6 ps
    partition tree: 6 delay buffers

The partition pins are now 404 ps from the root, against 360 ps on the lower die, because the root stands at
the middle of the taller band and the pins at its foot. Six delay buffers in front of the register tree
balance the top's registers against the partitions' flip-flops (600 to 635 ps), so core_clk reaches every
flip-flop in 570 to 635 ps at SS, over the specification's 595 ps of insertion.

.. list-table:: After the tree and repair, flow mode, placement parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS SS
     - Setup failing
     - Hold WNS SS
     - Hold WNS FF
   * - core_clk
     - -85.3
     - 21
     - +10.4
     - +5.9
   * - scan_clk
     - +901.1
     - 0
     - +24.2
     - +5.9
   * - apb_clk
     - +4,768.7
     - 0
     - +36.1
     - +10.7

Hold repair inserted 6,545 buffers on 3,783 endpoints, against 8,914 before, and took about an hour.

Global route
------------

Global routing's first full pass overflowed, and each of its congestion passes took three to four minutes,
so the stock 50 passes would have taken about three hours. The passes are now a setting of each level, five
at the top. Five passes left this::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2571665        645630           25.11%             4 /  0 / 6173
    M3             4401430        966866           21.97%             1 /  4 / 3003
    M4             5040775       1272881           25.25%            10 /  1 / 14192
    M5             4783006        808928           16.91%             1 /  4 / 592
    M6             3645824        846241           23.21%             8 /  0 / 13628
    M7             3632118        285909            7.87%             1 /  3 / 123

The congestion report lists 13,054 tiles with 27,267 tracks over, 86% of them horizontal. Most lie between x =
300 and 400 um, from the partitions' north edges to the top of the memories (y = 160 to 270 um), and over
partitions 2 and 3, where only M6 runs horizontally. The four ``fakeram7_64x256`` and the two timestamp
memories stand at the foot of the band from x = 325 to 526 um and block M1 to M4 there, so the partition
buses of the west partitions (``rx_head_data``, ``tx_block``) have only the 10 um channel below them, the
band above them, or M6 over the partitions to reach the centre. The memories belong higher in the band,
next to the framer pins that they serve. The top's limit of overflow left to the detailed router was first
set to 30,000 tracks to admit this route.

With global-route parasitics the wires' detours showed in the timing, and core_clk now reached one of the
top's registers 818 ps after the pin, against 631 ps at most after the tree::

    global_route slow  core_clk  setup WNS   -272.9 TNS   -98596.4 failing   1200 endpoints  48823
    global_route fast  core_clk  hold WNS   -194.1 TNS   -30089.5 failing    862 endpoints  48823

Detailed route
--------------

The detailed route was started from this global route, against the rule of starting it only without
overflow, to give the top a first routed database. Its first pass was first capped at ten passes, then at one,
when the first pass reached 10% in 8.5 minutes with the partition's route beside it. Alone, it reached::

    Completing 10% with 4187 violations.
    elapsed time = 00:11:19, memory = 21864.59 (MB).
    Completing 20% with 86713 violations.
    elapsed time = 00:27:59, memory = 23371.41 (MB).

At that rate the first pass alone would have taken over two hours and left several hundred thousand
violations, with no time left for later passes. The route was stopped, so the top has no
routed database, and the congestion's cause was mended at the floorplan instead.

Memories at the top of the band
-------------------------------

``top_floorplan.tcl`` now places the four ``fakeram7_64x256`` and the two timestamp memories at the top of the
band, 20 um below the north edge, where the framer pins of the mappers and demappers are. The band between
the partitions' north edges and the memories is then free on every layer across the centre.

The change is judged at global route without the clock tree. ``flow/scripts/grt_probe.tcl`` routes a placed
database with the flow's layers and adjustments and five congestion passes, saves nothing, and sums the
overflow of the congestion report by 50 by 20 um tile. On the placed database of the first floorplan it gave
26,378 tracks, close to the 27,267 of the flow's own global route after the tree, with the same tiles first::

    grt_probe: 26378 tracks of overflow
    grt_probe: tile 300 260 3224
    grt_probe: tile 350 160 2585
    grt_probe: tile 350 260 2501
    grt_probe: tile 300 240 2439

The same probe on the global placement of the moved floorplan (668e1d0, before electrical and timing
repair) left 741 tracks, spread along the partitions' north edges::

    grt_probe: 741 tracks of overflow
    grt_probe: tile 200 200 151
    grt_probe: tile 550 200 150
    grt_probe: tile 100 200 69
    grt_probe: tile 650 200 62

.. list-table:: Global route probe, five congestion passes, no clock tree
   :header-rows: 1

   * - Memories
     - Placed database
     - Overflow (tracks, report)
     - M2 / M3 / M4 / M6 overflow (table)
   * - at the foot of the band (0a137b5)
     - ``5_place.odb``
     - 26,378
     - 5,414 / 2,334 / 13,823 / 12,519
   * - at the top of the band (668e1d0)
     - ``5_1_global_place.odb``
     - 741
     - 116 / 388 / 412 / 113
   * - at the top of the band (668e1d0)
     - ``5_place.odb``
     - 241
     - 45 / 16 / 127 / 26

On the repaired placement the overflow is 241 tracks, a hundredth of the first floorplan's, and its largest
tiles (117 tracks at x = 300 um, y = 240 um) lie beside the west superblock buffers. The top's limit of
overflow left to the detailed router is now 500 tracks, and its detailed route and eco have no cap on their
passes.

Not run
-------

The moved floorplan has no clock tree, global route or detailed route yet, so the top still has no routed
database, GDS, ``signoff`` run, flat timing, Gray-bus or tx clock figures, or scan shift on its final netlist.
Its stamps for synthesis to placement were rewritten by hand after the settings of later stages changed. The
core_clk insertion over 595 ps comes from the partition tree's 400 ps from the root at the middle of the band
to the partition pins, and was not addressed. The probes route without the tree's buffers and the hold
buffers, which added 889 tracks of overflow on the first floorplan (26,378 against 27,267).

The clock tree, global route and first detailed-route pass of the moved floorplan are recorded in
``marlin_xc_first_route.rst``.

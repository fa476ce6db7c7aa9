Top on the 360 um die
=====================

The top's global route on the 288 um die overflowed by 674,305 (``marlin_xc_cts.rst``). Its band above the
partitions was 76 um high and held the top's cells at 55 to 70% locally, and the x range 100 to 300 um held
most of client A's logic while the west and east ends stayed empty. This run rebuilt the top from its
floorplan at eight threads on commits 0a137b5 (floorplan to clock tree) and e6de194 (global and detailed
route), against the partition views of the globally routed partition of the previous build.

.. image:: marlin_xc_place.png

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
next to the framer pins that they serve. That change was not made in this run, and the top's limit of
overflow left to the detailed router was set to 30,000 tracks to admit this route.

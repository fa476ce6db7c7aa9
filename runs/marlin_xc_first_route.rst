Top: clock tree, global route and first detailed route of the moved floorplan
=============================================================================

This run takes the top's moved floorplan (memories at the top of the band, 668e1d0, ``marlin_xc_route.rst``)
from its placement through the clock tree, global route, one pass of detailed route and the final database
with its GDS, and runs ``signoff`` on it. The scripts of the clock tree and global route are those of c5dbf31
(unchanged since 668e1d0); the detailed route and final stage are those of 5d9b112 and later, named below. The
partition views of the top's layout are those of the globally routed partition (``views``); sign-off reads
the final partition's (``views_final``) after its ECO (``lane_partition_eco.rst``).

Clock tree
----------

Eight threads, 45 minutes, one session for the tree and one for its repair (``top_cts.tcl``,
``top_cts_repair.tcl``)::

    partition tree: partition latency 196.3 to 231.9 ps in its slow view
    partition tree: top registers 449.5 to 519.6, partition pins 405.0 to 407.5, short by -135.8 ps
    partition tree: delay in front of clkbuf_0_clk
    partition tree: top registers 467.1 to 537.2, partition pins 401.5 to 404.0, short by -114.7 ps
    partition tree: top registers 569.5 to 639.6, partition pins 401.5 to 404.0, short by -12.3 ps
    partition tree: 6 delay buffers
    clock buffers 920, setup repair cells 37, hold repair cells 7080

.. list-table:: After the tree and repair, flow mode, placement parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS SS (failing)
     - Hold WNS SS
     - Hold WNS FF
   * - core_clk, before repair
     - -170.9 (514)
     - -72.6
     - -55.3 (1,544)
   * - core_clk
     - -49.4 (3)
     - +24.5
     - +1.6
   * - scan_clk
     - +314.1
     - +24.5
     - +1.6
   * - apb_clk
     - +4,922.3
     - +37.7
     - +13.2

core_clk reaches the top's registers at SS in 502.5 to 638.5 ps (136.0 ps of spread), and the partitions'
flip-flops at their pins' 401.5 to 404.0 ps plus their own 196.3 to 231.9 ps. The design area is 188,886
um\ :sup:`2` (62% of the core).

The partition pins are 405 ps from the core_clk port. The trunk that ``top_cts.tcl`` builds to them runs about
430 um from the root at the middle of the band through five BUFx24 and BUFx12 stages, with about 100 um of M5
between stages, and each stage costs about 40 ps of cell and 45 ps of wire at SS. The register tree's own
branches are ten buffers deep (449.5 ps to the first register before the padding). Both together put every
flip-flop over the specification's 595 ps of insertion; a trunk on M6 and M7 and a shallower register tree
are the next floorplan's work.

In the same session, ``report_clock_latency -scenes fast -include_internal_latency`` gives the partition pins
231.9 ps of internal latency, the slow view's figure, while the fast view written in its own session carries
155.0 ps. This was noticed and not analysed; sign-off reads one corner at a time.

Global route
------------

Eight threads, 21 minutes, five congestion passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2571841        684397           26.61%             2 /  0 / 53
    M3             4402153        968683           22.00%             0 /  2 / 23
    M4             5040471       1348309           26.75%             5 /  0 / 197
    M5             4782480        692909           14.49%             1 /  2 / 12
    M6             3645824        731718           20.07%             3 /  0 / 74
    M7             3632118        171020            4.71%             0 /  1 / 10
    Total         24074887       4597036           19.09%            11 /  5 / 369
    global_route: 362 tracks of overflow

The overflow is 362 tracks against 27,267 on the first floorplan, under the top's limit of 500. With
global-route parasitics the timing is far from met::

    global_route slow  core_clk  setup WNS   -383.2 TNS  -148780.3 failing   2164 endpoints  48823
    global_route slow  core_clk  hold WNS   -100.9 TNS   -15056.5 failing    584 endpoints  48823
    global_route fast  core_clk  setup WNS    -19.8 TNS      -19.8 failing      1 endpoints  48823
    global_route fast  core_clk  hold WNS   -140.4 TNS   -76956.0 failing   1832 endpoints  48823

Without derates core_clk now spreads 467.6 to 749.9 ps at SS, and its latest register is a Gray copy of the
time base (``u_control/u_time_base/time_gray[45]``), against 638.5 ps at most with placement parasitics.
The clock nets' global-route wires are longer than the tree's estimate on M5, so the skew and both setup and
hold moved; no repair was run at global route.

Detailed route
--------------

The detailed route was started from this global route although its timing was not near met, to give the
top its first routed database and GDS in this pass, as the first full pass asks. A first start at eight
threads reached 10% of its first pass in 10 minutes (4,725 violations) and was stopped for one at eleven
threads with two passes; that too was stopped after 10% of its first pass, when the pass was seen to take
over an hour beside the partition's sign-off run. The route that stands runs one pass at eleven threads
(``marlin_xc_ROUTE_FLAGS = DETAILED_ROUTE_END_ITERATION=0``) and goes on to the GDS with the violations that
are left. The top's threshold-voltage swaps are skipped (``marlin_xc_ECO_SKIP``), so its final database is the
routed one.

Its one pass took 1 h 48 min at eleven threads, with a peak of 35.0 GB, and left::

    [INFO DRT-0199]   Number of violations = 186321.
    Design area 188886 um^2 62% utilization.

The router's report lists at most 10,000 markers of each kind (shorts, metal spacing, end-of-line spacing
and keep-out, cut spacing, rechecks), 61,656 in all. Of those, 17,026 lie on M2, 14,612 on M3, 12,792 on
M4, 5,540 on V3, 4,403 on V4 and 4,310 on M5, and most stand in the band between x = 200 and 400 um and
y = 180 and 300 um, from the partitions' north edges up into the logic west of the memories, where the
picture below shows the densest wiring. Later passes were not run.

.. image:: marlin_xc_route_pass0.png

The picture shows the top's final database (``make image-stage-marlin_xc IMAGE_STAGE=9_final``): the eight
partitions along the south, the band above them with the logic gathered west of centre and the memories at
the top of the band.

Final database and GDS
----------------------

``make final-marlin_xc`` on 28225d2 wrote ``9_final.odb``, its netlist and SPEF, and a GDS of 540 MB that
merges the final partition's GDS (``marlin_xc_FINAL_EXTRA``); the memories stay empty cells, as in the
partition. ``make vt-share`` on these final databases::

    PASS slvt_lane_partition: 1315 of 64877 cells SLVT (2.0%), limit 25%
    PASS slvt_marlin_xc: 4253 of 169473 cells SLVT (2.5%), limit 25%
    PASS slvt_chip: 14773 of 688489 cells SLVT (2.1%), limit 25%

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

Checks on the first routed top
------------------------------

Flat, in sta, with the top's and the partition's final netlists and one stitched SPEF (``make flat-clocks``
and ``make flat-gray`` on 28225d2, slow corner, func)::

    FAIL core_clk_insertion: 912.3 ps at most from the core_clk pin (g_partition[3].u_partition/receive.elastic.read_select[10]$_SDFFE_PP0P_/CLK), earliest 487.5 ps, 86548 registers, limit 595 ps
    FAIL tx_clk_a_skew: 101.6 ps over 6040 registers in 4 partitions (latest 372.9 ps, earliest 264.9 ps, shared path 6.5 ps), limit 80 ps
    FAIL tx_clk_b_skew: 95.1 ps over 6040 registers in 4 partitions (latest 369.1 ps, earliest 267.4 ps, shared path 6.5 ps), limit 80 ps
    FAIL core_clk_tree_p3: 27.1 ps of spread from the partition pin (pin at 612.9 ps, registers at 228.9 to 256.0 ps), share 20 ps
    FAIL core_clk_top_matching: 328.9 ps over the eight partition tree centres and 22212 top registers (partition pins spread 145.4 ps, top registers 230.7 ps), share 30 ps
    FAIL core_clk_skew: 411.7 ps with derates across partitions and top (latest 912.3 ps, earliest 487.5 ps), -311.7 ps left of 100 ps
    check_gray_skew slow func: 60 rules failed

Every lane clock meets its 80 ps of skew and 350 ps of insertion from its partition pin (rx 38.3 and 215.8 ps,
tx 39.6 and 206.7 ps). Of the 112 Gray buses, 60 are over 250 ps of bit-to-bit skew (worst 638.4 ps) and every
data path is within 1.5 ns (longest 878.3 ps). The routed clock nets reach the partition pins at 467.5 to
612.9 ps, 65 to 210 ps later than the tree's estimate of 402 to 404 ps, which is where most of the skew comes
from. Flat setup and hold (``make flat-timing``) were started and stopped unfinished.

The scan shift on both final netlists passes::

    SCAN PASS: 80 chains, 1640 shifts, longest chain 1608

with 124,144 flip-flops on the chains.

Sign-off, two ``--only`` runs on 28225d2, both stopped unfinished after 50 minutes to land this pass:

- ``--only lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 3``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 8 s
      OPEN  size         1 of 2 items passed, 94 s
      N/A   antenna      the kit has no antenna rules
      PASS  structure    6 of 6 items passed, 187 s
      PASS  grid         7 of 7 items passed, 2061 s
      FAIL  crossings    3 of 5 items passed, 2295 s
              fail unlisted/func: 5380 crossings with no [[crossing]] entry: g_partition[7].u_partition.scan_out[7] (tx_clk_b) to scan_out[63] (core_clk), partition_otn[0] (core_clk) to g_partition[0].u_partition.cfg_otn (core_clk+rx_clk0+tx_clk_a), ...
              fail reset/core_rst_n: core_rst_n reaches g_partition[0].u_partition.core_rst_n, which is no flip-flop, ...

  Its timing sessions had written their worst paths before the stop, without a verdict: func SS -177.7 ps
  of setup (``u_control/u_time_base/time_gray[27]`` into partition 1, a bounded Gray-bus path) and +35.2 ps of
  hold; func FF +155.6 ps and +10.4 ps. The routed, extracted top is thus about 200 ps better than the
  global-route estimate.
- ``--only drc,lvs -j 1``: stopped inside DRC, no result.

Bench, coverage and mutants were left out of these runs: they judge the RTL, which is unchanged, and their
last runs are recorded (``mutant_survivors.rst``, ``rtl_freeze.rst``). Gatesim, equiv, rtl, power and ir were
left out for time. The top therefore has no complete ``signoff`` verdict yet.

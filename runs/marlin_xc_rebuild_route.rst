Both levels rebuilt from the committed flow, and the top routed in detail
========================================================================

Every database of both levels was built again from the committed files of 26fb793 on an empty build folder,
with the Makefile's targets and thread counts: the partition at four threads (seven for its routes, eight for
its ECO's own sessions), the top at eight and its detailed route at twelve, alone on the machine. The top's
placement, tree and global route are those of ``marlin_xc_median_balance.rst`` (638b329 flow); this is its
first detailed route, final database and GDS.

Reproduction
------------

Each stage that an earlier record gives repeated its figures exactly:

.. list-table:: Figures of the rebuild against the earlier builds
   :header-rows: 1

   * - Stage
     - This build
     - Earlier record
   * - partition global route
     - core_clk setup +33.8 ps, hold +10.2 ps at SS, no overflow
     - the same (``lane_partition_memory_east_final.rst``)
   * - partition detailed route, seven threads
     - 19,013 2,473 1,722 41 1 1 0 violations
     - the same
   * - partition ECO
     - hold +7.9 ps after its last round
     - the same (``lane_partition_memory_east_eco`` in ``runs.csv``)
   * - top tree after its repair
     - setup -92.9 ps at SS (43 endpoints), hold +11.5 ps
     - the same (``marlin_xc_median_balance.rst``)
   * - top global route, routed again after its repair
     - setup -179.0 ps at SS (774), hold -31.5 ps at FF (29), 290 tracks of overflow, 155 slew pins
     - the same

The partition's synthesis took 1 minute and its flow to global route 15 minutes. The top's synthesis started
beside it, and its global-route stage ended 96 minutes later.

Partition sign-off
------------------

``make signoff-lane_partition SIGNOFF_JOBS=3`` on the rebuilt partition, beside the top's detailed route::

    OPEN  rtl          5 of 6 items passed, 2710 s
            fail registers: 1298 of 12577 registers' next states differ from the RTL: receive.deskew.pending[0], ...
    PASS  mutants      3 of 3 items passed, 2895 s
    SIGNOFF OPEN lane_partition (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack from its figures: setup +40.0 ps at SS (output_setup, rx_lane_locked[3]), hold +5.2 ps at FF, shift
hold +6.7 ps at SS. The rtl row is the ``tool:`` row of ``signoff/pending``, tried again here with the same
count. The project's clock check that follows it fails at SS only::

    FAIL core_clk_tree: 24.6 ps of spread without derates, against the partition tree's 20 ps share
    PASS core_clk_tree: 11.6 ps of spread without derates, against the partition tree's 20 ps share   (FF)

Top detailed route
------------------

Four passes at twelve threads (``marlin_xc_ROUTE_THREADS``, ``DETAILED_ROUTE_END_ITERATION=3``), 2 h 6 min
from the start of the stage, nothing else running beside it but sign-off checks of the partition at three
jobs. From its log::

    [INFO DRT-0199]   Number of violations = 114543.
    [INFO DRT-0267] cpu time = 06:17:04, elapsed time = 00:35:38, memory = 28722.42 (MB), peak = 33852.59 (MB)
    [INFO DRT-0199]   Number of violations = 34464.
    [INFO DRT-0267] cpu time = 06:51:18, elapsed time = 00:38:22, memory = 29046.57 (MB), peak = 35167.14 (MB)
    [INFO DRT-0199]   Number of violations = 27735.
    [INFO DRT-0267] cpu time = 05:12:00, elapsed time = 00:29:19, memory = 27718.93 (MB), peak = 35167.14 (MB)
    [INFO DRT-0199]   Number of violations = 1940.
    [INFO DRT-0267] cpu time = 02:49:36, elapsed time = 00:17:21, memory = 27415.62 (MB), peak = 35167.14 (MB)

At eight threads the route of the f5ff91d placement took 49, 58, 47 and 25 minutes and left 3,734
(``marlin_xc_route_passes.rst``). The passes took 30 to 40% less time at twelve threads, and every count is
lower at each pass. The 1,940 markers, from ``8_route_drc.rpt``::

    M2 860   M3 665   M4 265   V3 65   M5 52   M6 14   V2 10   V4 8   M1 1
    Lef58EolKeepOut 758   Metal Spacing 419   Short 393   Lef58SpacingEndOfLine 160   Recheck 127
    Lef58CutSpacingTable 71   Cut Short 12

They lie in the band above the partitions, y = 200 to 280 um, without a hot spot: the densest 40 um squares
hold 225 (x = 680 um), 206 (x = 280 um) and 157 markers. The earlier route had 1,609 of its 3,734 in one
square. The route still falls by a factor of 14 in its last pass, so it is stopped by the setting, not by a
stall. The final stage (extraction, SPEF, GDS with the partition's) took 16 minutes.

.. image:: marlin_xc_rebuild_route.png

The picture is of 9_final.odb of this build (``make image-stage-marlin_xc IMAGE_STAGE=9_final``).

Flat timing
-----------

``make flat-checks`` on the final netlists and the stitched SPEF of this build (each sta session about ten
minutes; the stitch joined 8,872 partition pins on 8,866 top nets, and ``parasitics_boundary`` passes):

.. list-table:: Flat timing, core_clk and scan_clk (ps)
   :header-rows: 1

   * - Check
     - This build
     - 9e6ac58 (``marlin_xc_route_passes.rst``)
   * - func setup at SS
     - -310.3 (1,998 endpoints)
     - -370.8 (1,963)
   * - func setup at FF
     - -36.6 (6)
     - -105.6 (18)
   * - func hold at SS
     - -19.3 (3)
     - -16.5 (80)
   * - func hold at FF
     - -77.3 (349)
     - -88.8 (1,100)
   * - shift hold at SS
     - -433.6 (2,741)
     - -489.4 (2,486)
   * - shift hold at FF
     - -312.7 (3,755)
     - -421.3 (4,132)

The lane clocks, apb_clk and the bounded paths meet (rx clocks +797 ps setup and +31.6 ps hold at SS, tx
clocks +661 ps and +29.4 ps, the bounded paths +160.6 ps).

The routed setup is 131 ps worse than the global route's estimate (-179.0 ps). The worst path is not a crossing
of the band but ``u_reorder_a/otn``, the reorder's OTN mode register, into ``group_data[127]``: its one flip-flop
drives the muxes of 252 failing endpoints through fourteen wire and slew buffers (1,160 ps of its 1,230 ps)::

    590.8  592.9 ^ u_reorder_a/otn$_DFF_P_/CLK
     70.2  663.1 v u_reorder_a/otn$_DFF_P_/QN (SDFHx1)
    130.6  863.1 v u_reorder_a/wire2420/Y (BUFx16f)
    129.6  992.7 v u_reorder_a/wire2419/Y (BUFx16f)
     ... eleven more buffers ...
     72.5 1715.6 v u_reorder_a/wire1938/Y (BUFx16f)
     25.7 1822.5 v u_reorder_a/_10027_/Y (OA21x2)
    527.0 1527.0   clock network delay of the capture flip-flop
   -310.3          slack (VIOLATED)

``scripts/flat_groups.tcl`` (``make flat-groups``) grouped the 1,998 failing endpoints on the same flat load by
start and end register, with bit indices and partition copies folded, and listed the 60 worst groups. Among
them:

.. list-table:: Failing setup endpoints at SS by start and end register
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - From
     - To
   * - -310.3
     - 252
     - ``u_reorder_a/otn``
     - ``u_reorder_a/group_data``
   * - -266.7
     - 2
     - ``u_egress/scheduler/otn_held``
     - ``u_egress/scheduler/pace_held``
   * - -221.8
     - 33
     - ``u_egress/distributor/block``
     - the partitions' ``transmit.lanes[*].fifo.input_block``
   * - -205.5
     - 40
     - the partitions' ``receive.rx_lane_locked``
     - ``u_control/u_status_b``
   * - -192.9
     - 56
     - ``u_core_reset_sync/stage``
     - ``u_control/u_time_base/time_gray``
   * - -140.0
     - 240
     - ``u_egress/scheduler/pace_held``
     - ``u_egress/scheduler/lane_count``
   * - -133.4
     - 50
     - ``u_egress/scheduler/issue_client``
     - ``u_egress/departure/latest``
   * - -110.4
     - 44
     - ``u_demap_buffer_b`` read data
     - ``u_egress/transcoder``
   * - -96.5
     - 54
     - the partitions' ``depart_strobe``
     - ``u_egress/departure/pair_time``
   * - -86.7
     - 111
     - the partitions' ``depart_lane``
     - ``u_egress/departure/pair_time``

The worst groups start at one register each and fan out wide: the reorder's mode register, the scheduler's
pace and client registers, the ingress's ``take_client`` and the last stage of the core reset synchroniser.
Neither the tree nor the repair can shorten such a net; each needs copies of its register near its loads,
which in this flow means copies in the RTL (synthesis would merge equal registers otherwise, and sign-off's
rtl check pairs netlist registers with RTL ones). The crossings of the band, from and into the partitions,
come next, at -222 to -75 ps.

Clock trees across the hierarchy
--------------------------------

``make flat-clocks`` on the same load, at SS with the derates::

    FAIL core_clk_insertion: 763.4 ps at most from the core_clk pin (u_reorder_a/u_select_second/half_held[0][41]$_DFF_P_/CLK), earliest 497.8 ps, 86548 registers, limit 595 ps
    FAIL core_clk_tree_p0: 38.7 ps of spread from the partition pin (pin at 371.7 ps, registers at 190.4 to 229.1 ps), share 20 ps
    FAIL core_clk_top_matching: 188.7 ps over the eight partition tree centres and 22212 top registers (partition pins spread 46.7 ps, top registers 188.7 ps), share 30 ps
    PASS core_clk_ocv: 34.5 ps of derate on the unshared paths (skew 223.3 ps with derates, 188.7 ps without, shared path 42.4 ps), share 35 ps
    FAIL core_clk_skew: 223.3 ps with derates across partitions and top (latest 763.4 ps, earliest 497.8 ps), -123.3 ps left of 100 ps
    PASS tx_clk_a_skew: 63.5 ps over 6040 registers in 4 partitions (latest 319.1 ps, earliest 248.9 ps, shared path 6.7 ps), limit 80 ps
    PASS tx_clk_b_skew: 63.8 ps over 6040 registers in 4 partitions (latest 319.4 ps, earliest 248.9 ps, shared path 6.6 ps), limit 80 ps

The eight partition trees fail alike (38.7 ps each). Every lane clock meets its limits: rx at most 31.6 ps
of skew and 218.9 ps of insertion from the pin, tx 39.7 ps and 199.4 ps. On 9e6ac58 core_clk spanned 462.7
to 774.7 ps (301.4 ps of skew). The top registers' own spread of 188.7 ps is the tail of leaf clusters that
``marlin_xc_median_balance.rst`` found at global route; the latest flip-flop is in the reorder's second-half
select.

Gray buses
----------

``make flat-gray`` on the same load: 38 of the 112 buses are over 250 ps of bit-to-bit skew at SS (34 on
9e6ac58). All sixteen time-of-day buses, which start at the top's time base and cross the band into each
partition's receive and transmit clocks, fail (worst 471.2 ps, partition 1's receive copy), and 22 transmit
FIFO write pointers of lanes 2 to 4 stand just over the limit (251.3 to 265.8 ps). Every crossing data path is
within 1.5 ns, the longest 685.4 ps::

    FAIL gray_skew_time_rx_p1: 471.2 ps over 16 bits, core_clk to rx_clk1 (latest bit 0, earliest bit 13), limit 250 ps
    FAIL gray_skew_tx2_write_p0: 251.3 ps over 5 bits, core_clk to tx_clk_a (latest bit 2, earliest bit 0), limit 250 ps
    check_gray_skew slow func: 38 rules failed

SLVT share and scan shift
-------------------------

``make vt-share``::

    PASS slvt_lane_partition: 1321 of 67208 cells SLVT (2.0%), limit 25%
    PASS slvt_marlin_xc: 7267 of 172840 cells SLVT (4.2%), limit 25%
    PASS slvt_chip: 17835 of 710504 cells SLVT (2.5%), limit 25%

``make -f tests/checks.mk scan-shift`` with the arguments of ``scan-shift-final`` for each level::

    SCAN PASS: 8 chains, 1640 shifts, longest chain 1608          (lane_partition alone)
    SCAN PASS: 80 chains, 1640 shifts, longest chain 1608         (marlin_xc with its eight partitions)

Top sign-off checks
-------------------

``signoff run signoff/marlin_xc.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/top_bench``,
beside the route::

    PASS  bench        23 of 23 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 330 s
    OPEN  mutants      5 of 6 items passed, 872 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Coverage is 98.6% of lines and 97.9% of branches; the six surviving mutants are those of
``mutant_survivors.rst``.

``signoff run signoff/marlin_xc.toml --only lock,design,size,structure,equiv,gatesim,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 8 --out build/signoff/top_layout``
on the final database, with the partition's final views and GDS. drc and rtl were left out: drc takes most of
a top's run and rtl needs the machine to itself. What had reported when the run was stopped, 94 minutes
after its start, to hand in between runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  gatesim      16 of 16 items passed, 577 s
    PASS  crossings    16 of 16 items passed, 1427 s
    OPEN  lvs          6 of 7 items passed, 2625 s
    OPEN  electrical   0 of 13 items passed, 3620 s
    PASS  parasitics   3 of 3 items passed, 3624 s
    OPEN  slack        30 of 42 items passed, 3626 s
    PASS  corners      11 of 11 items passed, 3627 s
    PASS  placement    4 of 4 items passed, 3716 s

Routing, grid, power, ir, macros, clocks, sdc, constrained, exceptions, antenna and levels had not reported: the routing check was still in its
strips and the last timing session (shift at SS) was running. They have no result on this build.

The slack items, from the run's summary::

    fail setup/func/SS: -0.31027 ns, u_reorder_a/otn$_DFF_P_/QN to u_reorder_a/group_data[127]$_DFFE_PP_/D; 1884 of 49778 endpoints miss
    fail hold/func/SS: -0.007288 ns, g_partition[6].u_partition/rx_head_stamp[65] to u_reorder_b/u_select_first/half_held[0][162]$_DFF_P_/D; 1 of 49361 endpoints miss
    fail setup/func/TT: -0.1342 ns; 14 endpoints.   fail hold/func/TT: -0.047225 ns; 16 endpoints
    fail setup/func/FF: -0.036588 ns; 6 endpoints.  fail hold/func/FF: -0.071554 ns; 326 endpoints
    fail output_hold/shift/SS: -0.65689 ns, g_partition[6].u_partition/serdes_tx_data[26] to serdes_tx_data6[26]; 530 of 1188 endpoints miss
    fail hold/shift/SS: -0.43282 ns, u_control/u_apb_regs/marker_spacing[6]$_SDFFE_PP0P_/QN to u_control/u_configuration_sync/stage1[6]$_DFF_P_/D; 318 of 49754 endpoints miss
    fail output_hold/shift/TT: -0.54778 ns; 537.   fail hold/shift/TT: -0.35193 ns; 608
    fail output_hold/shift/FF: -0.49316 ns; 545.   fail hold/shift/FF: -0.31192 ns; 1549

The electrical items: 1,341 pins over the 0.32 ns slew limit at SS (worst
``u_reorder_b/u_select_first/_1780_/A``, 0.734 ns), 344 at TT and 292 at FF, the same in shift, and two
drivers in ``u_egress/correction`` over their capacitance limit (25.2 fF against 23.04 fF at SS). After the
repair at global route 155 pins were over with the routed estimate: the extracted wires of the long nets are
slower than that estimate. LVS: 156 shorts (231 on 9e6ac58), VDD and VSS to memory read-data nets and
partition configuration nets among them, left by the route's 1,940 violations.

Not done in this run
--------------------

The top has no whole ``signoff`` run on this build: drc and rtl were not run, and the checks listed above as
not reported have no result. The 1,940 router markers were not repaired: the flow has no stage that routes a
routed database again. The register copies that the widest setup groups call for were not made.

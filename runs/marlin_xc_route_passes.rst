Top routed in four passes on the spread placement
=================================================

The top of ``marlin_xc_route_spread.rst`` stopped its detailed route after the first pass with 120,525
violations. The flow now lets the top's router run four passes (``DETAILED_ROUTE_END_ITERATION=3``, 9e6ac58),
and the route and eco stamps hold their Makefile settings, so that the changed setting reran the stage. The
global route, placement and tree are those of f5ff91d, unchanged; the partition's final database and GDS
were rebuilt from the committed flow (its eco had been left undone) and are the same design as afb1148
(hold +10.0 ps, no pin over the slew limit after the eco).

Detailed route
--------------

The router ran at eight threads with nothing else beside it but small experiments. From its log::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 120525.
    [INFO DRT-0267] cpu time = 06:06:00, elapsed time = 00:48:47, memory = 28881.97 (MB), peak = 32084.92 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 39310.
    [INFO DRT-0267] cpu time = 07:12:22, elapsed time = 00:57:50, memory = 28266.38 (MB), peak = 32943.40 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 32657.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 3734.
    [INFO DRT-0267] cpu time = 21:54:24, elapsed time = 02:58:24, memory = 26824.98 (MB), peak = 32943.40 (MB)

The first pass repeats the earlier run exactly (the same 120,525 at the same thread count). The fourth pass,
25 minutes long, took the count from 32,657 to 3,734, so the route converges; it was stopped there by the
setting, not by a stall. The final stage then took 7 minutes.

The 3,734 markers that remain, by layer and by kind, from ``8_route_drc.rpt``::

    M3 1,328   M2 1,096   M4 727   M5 236   V3 187   V4 60   M6 38   V2 25   M7 18   V6 10
    Lef58EolKeepOut 1,453   Short 889   Metal Spacing 662   Lef58SpacingEndOfLine 318
    Lef58CutSpacingTable 253   Recheck 121   Cut Short 38

They lie along the band just above the partitions, y = 200 to 240 um. The densest 40 um square, at x = 560 um,
holds 1,609 of them; the next are at x = 160 um (385) and 120 um (249).

.. image:: marlin_xc_route_passes.png

Timing
------

Flat timing in sta (``make flat-timing``, both final netlists, the stitched SPEF) on this database:

.. list-table:: Flat timing, core_clk and scan_clk
   :header-rows: 1

   * - Check
     - One pass (28225d2 databases, dense placement)
     - Four passes (this build)
   * - func setup at SS
     - -553.9 ps, 3,971 endpoints
     - -370.8 ps, 1,963 endpoints
   * - func setup at FF
     - -164.0 ps, 63 endpoints
     - -105.6 ps, 18 endpoints
   * - func hold at SS
     - -123.1 ps, 1,049 endpoints
     - -16.5 ps, 80 endpoints
   * - func hold at FF
     - -193.7 ps, 3,895 endpoints
     - -88.8 ps, 1,100 endpoints
   * - shift hold at SS
     - -528.6 ps, 3,007 endpoints
     - -489.4 ps, 2,486 endpoints
   * - shift hold at FF
     - -467.7 ps, 5,748 endpoints
     - -421.3 ps, 4,132 endpoints

The lane clocks, apb_clk and every bounded path meet. Setup is now as it was on the one-pass route of the
same placement (-373.2 ps in sign-off's slack), so that figure was not an artefact of the unfinished route.
The worst path, from the flat report::

    g_partition[3].u_partition/clkbuf_leaf_140_core_clk/Y     756.6   (partition flip-flop clock)
    .../lane_head.head_more$_SDFF_PP0_/QN                      840.0
    g_partition[3].u_partition/_062103_/Y (INVx1)              939.2   slew 184.5
    g_partition[3].u_partition/output6019/Y (BUFx2, 31.7 fF)  1075.0   slew 212.0
    u_reorder_a/_06826_/Y (OA21x2)                            1225.3
    u_reorder_a/pop[10]$_SDFF_PP0_/D                          1836.4
    u_reorder_a/pop[10]$_SDFF_PP0_/CLK                        1511.8   (top flip-flop clock, 511.8)
    slack                                                     -370.8

Three causes add up. The partition's core_clk pin is reached at 547.9 ps through five trunk buffers of the
top (``clkbuf_partition_0_1`` alone takes 147 ps into 62 fF), against 390 ps after the tree with placement
parasitics, so the partition's flip-flops clock at 757 ps while the top's reorder registers clock at 512 ps:
246 ps of the miss is skew. The partition drives its port through a BUFx2 into 31.7 fF of band wire, where
its SDC assumes 5 fF (``set_load 5``), and the edge arrives with 212 ps of slew. The top's pop decision then
takes 611 ps of logic and wire.

Sign-off's layout and timing checks
-----------------------------------

``signoff run signoff/marlin_xc.toml --only lock,design,size,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,structure,equiv,crossings,lvs,power,ir -j 7 --out build/signoff/marlin_xc_layout4``
on this final database, with the final views and GDS of the rebuilt partition. drc, rtl, bench, coverage, mutants, gatesim and levels were left out: drc takes most of a top's run,
rtl needs the machine to itself, and the RTL and bench are those of the last runs of the other checks. What
had reported when the run was stopped::

    PASS  lock, design, structure, equiv, grid, power, parasitics, corners, placement, ir
    OPEN  size         1 of 2 items passed (139,560 cells against 60,000, the pending row)
    OPEN  lvs          6 of 7 items passed
        fail shorts: 231 shorts: VDD to VSS to _011_ to a_group_data[109], ... and 226 more
    FAIL  crossings    16 of 17 items passed
        fail pending/*: nothing fails under the pending row marlin_xc:crossings: remove the row
    OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 3032 pins over; worst u_egress/scheduler/_4594_/A1 0.6035 ns (at most 0.32)
        fail slew/func/TT: 375 pins over; fail slew/func/FF: 251 pins over (the same in shift)
        fail port_buffers: 1024 ports meet logic with no buffer or pad between
    OPEN  slack        30 of 42 items passed
        fail setup/func/SS: -0.36263 ns, g_partition[3].u_partition/rx_head_more[0] to
             u_reorder_a/pop[10]$_SDFF_PP0_/D; 1943 of 49778 endpoints miss
        fail hold/func/SS: -0.009264 ns; 6 endpoints
        fail setup/func/TT: -0.19685 ns; fail setup/func/FF: -0.10557 ns, 18 endpoints
        fail hold/func/TT: -0.046095 ns; fail hold/func/FF: -0.077705 ns, 660 endpoints
        fail output_hold/shift/SS: -0.55371 ns, serdes_tx_data3[43], 529 of 1188 endpoints
        fail hold/shift/SS: -0.38567 ns, u_apb_regs/marker_spacing[9] to u_configuration_sync/stage1[9]

The crossing from the last APB register of chain 79 to scan_out[79] is now covered by the widened entry, and
every crossing passes, so the crossings row was removed from ``signoff/pending`` (the check fails only on that
row). LVS went from 4,794 shorts on the one-pass route of the dense placement to 231.

The run was stopped after 90 minutes, to hand in between runs. routing, macros, clocks, sdc, constrained and
exceptions had given no result: the routing check had been through six of its strips, one after the other,
and the other five checks had not reported. They have no result on this build.

Own checks
----------

``make -f tests/checks.mk scan-shift-final`` shifts a pattern through every chain of the final netlists and
passes at both levels::

    SCAN PASS: 8 chains, 1640 shifts, longest chain 1608          (lane_partition alone)
    SCAN PASS: 80 chains, 1640 shifts, longest chain 1608         (marlin_xc with its eight partitions)

``make vt-share``::

    PASS slvt_lane_partition: 1320 of 65845 cells SLVT (2.0%), limit 25%
    PASS slvt_marlin_xc: 6887 of 171785 cells SLVT (4.0%), limit 25%
    PASS slvt_chip: 17447 of 698545 cells SLVT (2.5%), limit 25%

``make flat-clocks`` (started on its own, since ``make flat-checks`` stopped at the failing flat timing; the
target now runs all three checks and fails afterwards)::

    FAIL core_clk_insertion: 774.7 ps at most from the core_clk pin, earliest 462.7 ps, 86548 registers, limit 595 ps
    PASS tx_clk_a_skew: 65.5 ps over 6040 registers in 4 partitions, limit 80 ps
    PASS tx_clk_b_skew: 65.2 ps over 6040 registers in 4 partitions, limit 80 ps
    FAIL core_clk_tree_p3: 20.5 ps of spread from the partition pin (pin at 522.4 ps), share 20 ps
    FAIL core_clk_top_matching: 227.5 ps over the eight partition tree centres and 22212 top registers, share 30 ps
    FAIL core_clk_skew: 301.4 ps with derates across partitions and top (latest 774.7 ps, earliest 462.7 ps)

Every lane clock meets 80 ps of skew and 350 ps of insertion from its pin (rx 43.2 and 220.9 ps, tx 35.3 and
195.4 ps). The transmit clocks, whose trees were built by hand under the partitions, now meet their 80 ps
(101.6 and 95.1 ps on the first routed top). The partition pins are reached at 415.8 to 522.4 ps, and the
partitions' flip-flops about 200 ps later, so core_clk stays over its insertion limit.

``make flat-gray``: 34 of the 112 Gray buses of the eight partitions are over 250 ps of bit-to-bit skew at SS
(60 on the first routed top), the worst 380.7 ps (638.4 ps before); every crossing data path is within
1.5 ns, the longest 727.1 ps (878.3 ps before)::

    check_gray_skew slow func: 34 rules failed

Not done
--------

The top's whole ``signoff`` run, its drc and rtl checks, and a slew or hold repair on the routed database were
not run on this build; its eco stage still copies the routed database. The route was not let run past its
fourth pass.

Lane partition rebuilt from its clock tree
==========================================

The whole sign-off run of the partition on d4ad637 (``lane_partition_signoff.rst``) left four faults that the
layout could mend: hold in shift at the input ports, clock slew at TT, the DRC and routing-deck markers, and
the M2 shapes missing from the GDS. The partition was rebuilt from its clock tree on commit b3b313d, in a
separate checkout with its own build folder, from the placed database of the earlier build, at four threads
and seven for the detailed route. Synthesis to placement were not run again, because none of their inputs
changed except the clock tree's settings in ``config.mk``, and their stamps were rewritten by hand.

Causes and fixes
----------------

Shift hold at the ports
~~~~~~~~~~~~~~~~~~~~~~~

In shift, the lane trees take scan_clk through the scan clock gate, two buffers and the test clock mux, and
reach their flip-flops about 200 ps after the core tree, whose mean arrival the shift port budgets count
from::

    clkbuf_leaf_138_core_clk/Y                      0.1951     core tree, the reference pin
    _112783_/Y (AO21x1_ASAP7_75t_R)                 0.2444     test clock mux of the receive side
    receive.config_sync.stage1[7]$_DFF_P_/CLK       0.4085     lane tree
                                                   -0.1408     slack (VIOLATED)

The flow's own mode times the same inputs only against core_clk, whose paths into the lane domains are
crossings without a hold check, so no stage repaired them. The clock tree stage now ends with a session of
its own (``flow/scripts/cts_shift_hold.tcl``) that reads the SDC in mode shift and repairs hold at both
corners::

    before slow  shift hold WNS   -137.0 failing     85
    before fast  shift hold WNS    -74.1 failing    171
    shift hold repair cells 1189
    after slow  shift hold WNS        - failing      0
    after fast  shift hold WNS        - failing      0

Clock slew
~~~~~~~~~~

The 61 clock pins over the 60 ps slew limit at TT sat on leaf buffers that drove 50 flip-flops each. The
clusters now hold up to 30, which gives 427 leaf buffers in place of 258.

Patches lost in the eco
~~~~~~~~~~~~~~~~~~~~~~~

``eco.tcl`` extracted the routed database to time it and then saved it. Extraction rebuilds every wire in the
session and leaves out the detailed router's patch rectangles: ``8_route.odb`` held 110,819 of them (M2
76,566, M3 27,107, M4 6,953, M5 193), and ``8_eco.odb`` and ``9_final.odb`` none. Every marker of the four
DRC rules beyond a stock block's (V1.M2.EN.2 11,095, M3.S.6 800, M2.S.6 123, V1.S.3 4) and every routing-deck
marker lay within 30 nm of a dropped patch. For example, net5958 has a VIA12 and VIA23 stack at (61.461,
201.105) um. The router's patch extended its M2 to 37 nm, and without it 5 nm of M2 stood past the via, which
V1.M2.EN.2 fails. The 11 M2 shapes missing from the GDS were 3 nm stubs that the rebuilt wires appended to a
path end, which KLayout's DEF reader then shortened (11 "short-edged" warnings in the GDS merge log). The eco
now writes its threshold-voltage swaps out, and a session of its own (``flow/scripts/eco_apply.tcl``) applies
them to ``8_route.odb`` as read and saves that. A probe that applied the swaps to a fresh copy of the earlier
routed database kept all 110,819 patches, and two 8 x 8 um clips of its GDS had no marker of the four rules
under the kit's deck. A second database read in the eco session itself, after extraction, stopped with
wrong arguments to ``odb::read_db`` in the flow's run, which is why the swaps are applied in a second
session.

Global route
~~~~~~~~~~~~

With the 1,189 shift hold buffers along the north edge, the global route ended its 50 congestion passes one
M3 track over capacity in one tile at (28.5, 202.35) um, which stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.

A global route with up to 20 tracks of overflow (a setting of each level) is now left to the detailed router.

.. list-table:: Partition after the tree and after global route, flow mode (ps)
   :header-rows: 1

   * - Stage
     - core_clk setup SS
     - core_clk hold SS
     - hold FF, worst clock
     - Overflow
   * - tree, 50 flip-flops a leaf (2cdf1c3)
     - +48.1 at global route
     -
     - +1.7
     - 0
   * - tree and repair, 30 a leaf, shift hold (b3b313d)
     - +29.4
     - +21.5
     - +7.7
     -
   * - global route (b3b313d)
     - +20.5
     - +20.0
     - +6.7
     - 1

Detailed route
--------------

The detailed route converged more slowly than the earlier one, whose passes ran at eight threads on an
otherwise idle machine and ended with 0 violations in 14 passes:

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - earlier route (2cdf1c3)
     - 19,897
     - 3,545
     - 2,696
     - 466
     - 129
     - 86
     - 41
     - 13
     - 9
   * - rebuild (b3b313d)
     - 23,372
     - 5,683
     - 4,973
     - 2,193
     - 1,708
     - 1,543
     - 1,224
     - 1,011
     - 883

It was stopped after its ninth pass, 2 h 40 min in, with 20.8 GB in use, because the top's first detailed
route needed the memory (``marlin_xc_route.rst``). The rebuild therefore has no routed database, and the
shift hold repair and the smaller clusters are not in the partition's final database.

Final database
--------------

The partition's final database is the earlier converged route (``8_route.odb`` of 2cdf1c3) with the eco run
again on 9d0ce37, which applies the swaps in a session of their own (``make eco-lane_partition`` with the
routed database held by ``-o``). Its final stage, GDS and views
followed. A clean build from the committed files gives the rebuilt partition instead, with the tree and
shift hold settings above, which has not been routed.

Sign-off of the final partition
-------------------------------

``signoff run signoff/lane_partition.toml --record -j 6`` on that database (working tree of 152767a) ended
open, with 24 checks passed against 20 before::

    SIGNOFF OPEN lane_partition (not signed off): 24 passed; open: rtl, slack, clocks; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

.. list-table:: Whole sign-off runs of the partition
   :header-rows: 1

   * - Check
     - d4ad637
     - 9d0ce37
   * - drc
     - V1.M2.EN.2 11,095, M3.S.6 800, M2.S.6 123, V1.S.3 4
     - pass
   * - routing
     - Min_Area M2 19,057, Corner_Spacing 6,116
     - pass
   * - lvs
     - 11 M2 shapes missing from the GDS
     - pass (no "short-edged" warning in the GDS merge)
   * - mutants
     - 23 of 30
     - 26 of 30, control 16 of 20 (bench checks of d22519e)
   * - rtl
     - 1,298 of 12,577 next states differ
     - the same, listed as a fault of the check (``signoff/pending``)
   * - slack
     - shift hold -140.9 ps SS, func hold -2.8 ps FF, setup +17.1 ps
     - the same
   * - clocks
     - slew 68.4 ps at TT on 61 pins
     - the same

The rtl check pairs no RTL register with the registers that Yosys merged or renamed (``pending[5]`` of
``rx_deskew`` widened into one word, the top bits of the Gray codes merged into the binary counts, two bits of
``check_block`` merged into ``check_llm_lane``, ``write_address`` kept under its child's name), and every
next state that reads one of them then fails. Every output is proved equal to the RTL, the final netlist is
proved equal to the synthesized one, and the gate-level bench passes, so the miss is listed as a fault of the
check. The same trace of the netlist found about 129 flip-flops in words 5 to 7 of two five-entry arrays in
``rx_lock`` and ``rx_window``, which synthesis builds with eight words for their three-bit lane index. The
index counts 0 to 4, so those words are not written or read in operation. This was read from the netlist and
not checked in simulation. The flip-flops were left in, since the RTL is frozen, and are listed in the README.

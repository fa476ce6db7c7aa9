Core reset copies, wide clock leaves cut, and the top laid out against the final partition
=========================================================================================

Run of commit 28b6be9 (RTL of ac6ce48) from synthesis, on the build folder of the 2200c8a run, whose
partition databases and views were kept. The top's stages ran at eight threads and its detailed route at
twelve, as the Makefile sets them. The partition did not change.

Reason for the change
---------------------

In the top's whole ``signoff`` run on the 2200c8a layout (``marlin_xc_signoff_2200c8a.rst``), 1,262 of the
2,092 setup endpoints that failed at SS started at the core reset synchroniser, the worst at -267.5 ps::

    0.6253 ^ u_core_reset_sync/stage[1]$_DFF_PN0_/CLK
    0.7416 v wire5185/Y (BUFx16f_ASAP7_75t_SL)
    0.9069 v wire5182/Y (BUFx16f_ASAP7_75t_SL)
    1.0266 v wire5176/Y (BUFx16f_ASAP7_75t_SL)
    1.8184 ^ u_control/u_time_base/time_gray[6]$_DFF_P_/D
                                        -0.2675   slack (VIOLATED)

The failing endpoints of that start were in the egress pipeline (547: scheduler 320, departure 98, correction
90), mapper A (515), the control unit (78), demap buffer A (70), reorder A (37) and demapper A (15). One
register cannot reach every unit of the band within the cycle, so each unit gets its own copy.

The same run had its worst hold endpoint, its pulse-width misses and its worst clock-pin slew on one clock
leaf, ``clknet_leaf_708_clk``, whose 30 flip-flops spread over 154 um, and LVS shorts and the macros miss
where the top had been laid out against the globally routed partition's abstract.

Changes
-------

- RTL (ac6ce48): ``reset_copies`` takes the synchronised core reset into a kept register for each top unit
  and for each of the egress pipeline's eight sub-units, twenty in all. The core logic leaves reset one
  core_clk edge later, as the interface manual now says. A first form with copies of the synchroniser's
  second stage kept the first working edge, but sign-off's crossings check failed it::

      fail reset/core_rst_n: core_rst_n to u_core_reset_sync.first: stage 1 of 2 (u_core_reset_sync.first)
        must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.second[0], ...

  With the register copies, ``signoff run --only crossings`` on the placed top passes 16 of 16. The top bench's
  resets test failed on the change (``framer_map offset 234 at a row start, the block stream stands at bit
  77``) until it gave its row start at the new first working edge; the bench then passes 23 of 23, coverage 3
  of 3, and ``xcheck`` passes (364 s). ``signoff run --only lock,design,mutants -j 3`` on ac6ce48 (757 s)
  catches 25 of 30 over all modules and 16 of 20 in control logic, with the same survivors as before
  (``mutant_survivors.rst``); survivor 96 now names the demapper's reset copy, ``u_core_reset_copies.reset[9]``.
- Flow: the top's layout stages read ``views_final``, the final partition's abstract and timing views.
- Flow: ``top_leaf_split.tcl`` cuts every clock leaf whose loads spread over 70 um (``CTS_LEAF_SPREAD``) after
  the tree is balanced. On the 2200c8a tree it would have cut 17 leaves; on this tree it cut 15, the widest
  ``clknet_leaf_558_clk`` at 131.8 um::

      top_leaf_split: clknet_leaf_285_clk over 94.8 um, clkbuf_leaf_split_6 takes 18 of 30 loads
      top_leaf_split: clknet_leaf_558_clk over 131.8 um, clkbuf_leaf_split_11 takes 1 of 30 loads
      top_leaf_split: 15 leaf buffers added

Stages
------

.. list-table:: Top slack by stage (ps, SS unless named)
   :header-rows: 1

   * - Stage
     - 28b6be9
     - 2200c8a
   * - tree, before its repair
     - setup -222.6 (321 endpoints), FF hold -56.6; scan_clk hold -409.7 (433), FF -288.1
     - setup -257.6 (556), FF hold -60.9; scan_clk hold -427.6 (724), FF -300.1
   * - tree, after its repair
     - setup +6.1, hold +24.9, FF hold -4.9 (4); scan_clk hold -267.0 (134), FF -222.4 (150)
     - setup +8.6, hold +9.6, FF hold -0.6 (1); scan_clk hold -289.5 (134), FF -234.2 (144)
   * - global route, before its repair (routed parasitics)
     - setup -201.1 (664), FF hold -24.2 (246); 1,498 slew pins
     - setup -206.1 (795), FF hold -107.2 (172); 1,604 slew pins
   * - global route, repaired
     - setup +3.9, hold +28.0, FF hold +10.0; scan_clk met at both corners; 117 slew pins
     - setup -7.1 (8); every hold endpoint met; 52 slew pins
   * - global route from scratch after legalisation
     - setup -91.1 (152), FF hold -10.1 (20), 155 slew pins, 481 tracks of overflow
     - setup -130.5 (734), FF hold -94.3 (72), 144 slew pins, 406 tracks

The tree's repair added 27 setup and 8,049 hold cells, the global route's 1,366 electrical, 11 setup and 2,552
hold cells. The area after the global route is 189,865 um2 (63%).

The worst setup path after the route from scratch no longer starts at the reset. It runs from the ingress
group select, whose clock comes 85 ps after the capture clock::

    Startpoint: u_ingress/take_client$_DFF_P_ (clock network delay 629.0)
    Endpoint: u_ingress/first_kind[7]$_DFF_P_ (clock network delay 544.5)
                             -91.1   slack (VIOLATED)

The flow's own mode, with scan_en free, also reports scan_clk setup at -292.3 ps on 194 endpoints: the scan
enable reaches the flip-flops through a string of about 50 slew buffers of 50 to 70 loads each (5.8 ns after
the port's 4 ns). No sign-off mode times it, since scan_en is held by case analysis in both, but the string is
a weakness of the electrical repair on that net.

ECO stage on a copy of the 2200c8a route
----------------------------------------

``top_eco_route.tcl`` (274aad8) was tried on a copy of the 2200c8a route, alone on the machine but for the
flow, at eight threads. With ``ECO_ROUTE_REPAIR=1`` it read the parasitics that ``top_eco_extract.tcl`` wrote
from the route and timed the top as sign-off had::

    top_eco_route: before repair, 1130 pins over their slew limit, 2 over their capacitance limit
    worst slack max -267.5
    worst slack min -135.5
    top_eco_route: after repair_design, 279 pins over their slew limit, 2 over their capacitance limit
    [INFO RSZ-0032] Inserted 1116 hold buffers.
    worst slack min 1.1
    top_eco_route: 2898 new or resized cells, 5999 of their nets routed again
    top_eco_route: 93 net names on markers, 7842 pins of cells within 1.0 um, 6651 nets; 265 nets of those cells over 30.0 um kept

The incremental detailed route then stopped 3 minutes into its first pass, at 37.7 GB::

    Completing 10% with 1688 violations.
    [ERROR DRT-1231] Pin u_egress/distributor/block\[0\]\[133\]$_DFFE_PP_/SE does not have access point

This is the pin that stopped the first marker-only try, and its scan enable net was among those kept whole,
so the wide nets were not the cause. The stage stays off for the top (``marlin_xc_ECO_SKIP``). A try with that
pin's own net routed again had stopped on the next scan enable pin (``u_ingress/hold_data[0][110]/SE``) in
the earlier session.

rtl check of the top alone
--------------------------

``signoff run signoff/marlin_xc.toml --only rtl -j 2`` on 1589b5d, with nothing else running but the top's
synthesis (1 GB): its Yosys read of the RTL (``read_slang``, then ``flatten``, ``memory_map`` and ``techmap``
to gates with no optimization) grew to 46.8 GB in 8 minutes and left the machine no free memory, so it was
stopped. The top's rtl item is a ``tool:`` row in ``signoff/pending``.

In its place the project's own check, ``make -f tests/checks.mk rtl-equiv`` (7442246), proves each module of
the top's hierarchical synthesized netlist equal to its RTL in Yosys, one module at a time. On the netlist of
ac6ce48 it took 26 min 28 s at four jobs beside the layout run, with at most 461 MB a process::

    rtl-equiv: 87 of 89 modules proved

The two instances of ``egress_crc_multiply`` (``u_egress.end_multiply``, ``u_egress.fcs_update.carry_to_end``),
a 32 by 32 carry-less multiply reduced by the CRC polynomial, were not proved within 1,200 s each, so the
check fails. Each output bit is an XOR of about 500 AND terms, arranged differently in the netlist, which SAT
proves slowly; a separate ABC ``cec`` trial gave no result in 10 minutes either. ``rtl-equiv-selftest``
inverts the data input of one synchroniser register and sees its module fail.

Detailed route and final stage
------------------------------

Nine passes at twelve threads in 2 h 11 min 52 s, peak 35.7 GB, against 2 h 29 min and 54 violations on
2200c8a::

    115378 34486 28128 1853 422 205 109 65 65

37 of the 65 markers lie in one 20 um square at (560 to 580, 240 to 260) um, 13 at (320, 260) and 12 at
(160, 200): end-of-line keep-out on M2 (15) and M3 (9), shorts on M2 (10), M4 (4) and M3 (3), metal spacing
on M3 (7) and M2 (3). The square at (560, 240) is the ingress block decoder of lane 1
(``u_ingress/g_decode[1].u_decode``, 55 of the markers' nets there). The final stage wrote the database, GDS,
SPEF and netlist at 17:21.

.. image:: marlin_xc_reset_copies_route.png

Flat timing of the final databases
----------------------------------

``make flat-timing-func-slow`` on the final databases (this top and the partition of 2200c8a)::

    FAIL setup_core_clk_func_slow: WNS -279.1 ps, TNS -71818.1 ps, 1448 failing endpoints
    FAIL setup_path_delay_func_slow: WNS -19.7 ps, TNS -417.5 ps, 31 failing endpoints
    PASS hold_core_clk_func_slow: WNS 13.3 ps, TNS 0.0 ps, 0 failing endpoints

against -267.5 ps on 2,168 endpoints, -41.2 ps on 9 and -92.0 ps on 2200c8a. At FF
(``make flat-timing-func-fast``) setup is met (+89.0 ps) and hold misses by 11.4 ps on 69 endpoints, against
-141.3 ps on 134 on 2200c8a. In shift at SS (``make flat-timing-shift-slow``) hold still misses by 412.5 ps on
2,518 endpoints inside the partitions (-405.3 ps on 2,649 on 2200c8a): the top's scan_clk still reaches the
partitions' own test clock multiplexers about 500 ps before the core tree, which this run did not change. No failing endpoint starts at
the core reset any more. ``make flat-groups`` groups the failing endpoints by start and end register::

    -279.1     12  u_reorder_a/otn_output[*]$_DFF_P_ -> u_reorder_a/ready_held[*]$_SDFF_PP0_
    -246.1     73  g_partition[*].u_partition/transmit.depart_return.depart_lane[*]$_SDFFE_PP0P_ -> u_egress/departure/pair_index[*][*]$_DFFE_PP_
    -245.1    197  g_partition[*].u_partition/transmit.depart_return.depart_lane[*]$_SDFFE_PP0P_ -> u_egress/departure/pair_time[*][*]$_DFFE_PP_
    -175.6    100  u_reorder_a/otn_output[*]$_DFF_P_ -> u_reorder_a/group_data[*]$_DFFE_PP_
    -165.1      7  g_partition[*].u_partition/receive.deskew.lanes[*].lane_head.head[*]$_SDFFE_PP0P_ -> u_reorder_a/behind[*]$_DFF_P_
    -139.3     37  u_egress/scheduler/issue_client_copy[*]$_DFF_P_ -> u_egress/departure/latest[*][*]$_DFF_P_

The worst path crosses reorder A in six wire buffers (1,100 ps from ``otn_output[3]`` to ``ready_held[14]``).
The departure pairs from the partitions' transmit sides reach the egress departure unit in the band through
about 250 ps too much wire. Both need the register placed nearer its loads, or one more register on the way,
which is an RTL change.

Sign-off checks on the 28b6be9 top
----------------------------------

``signoff run signoff/marlin_xc.toml --only macros,lvs,routing,slack,electrical,clocks -j 4``, started at 17:26
on the final databases::

    OPEN  lvs          6 of 7 items passed, 1284 s
            fail shorts: 12 shorts: VDD to u_reorder_a/u_select_second/_0090_, rx_head_data[336] to
              u_reorder_a/u_select_second/_0784_, u_ingress/take_plain[68] to u_ingress/take_plain[72],
              u_ingress/take_plain[71] to u_ingress/take_plain[83], u_ingress/g_decode[1].u_decode/_079_ to
              u_ingress/take_plain[73] and 7 more
    FAIL  macros       15 of 16 items passed, 2379 s
            fail pending/*: nothing fails under the pending row marlin_xc:macros: remove the row

The partition abstract that the top was laid out with now equals the final one, so the macros row is removed
from ``signoff/pending``. No short runs into a partition among those named (16 shorts on 2200c8a, among them
four into partitions 0, 1, 4 and 5).

Later in the same run::

    OPEN  electrical   0 of 13 items passed, 3398 s
            fail slew/func/SS: 1358 pins over; worst wire3616/A 0.5545 ns (at most 0.32), wire5255/A 0.5375 ns
            fail capacitance/func/SS: 1 pins over; worst u_mapper_b/u_shifter/_10517_/Y 23.17 fF (at most 23.04)
            fail slew/func/TT: 270 pins over; ...  fail slew/func/FF: 235 pins over; ...
    OPEN  slack        33 of 42 items passed, 3400 s
            fail setup/func/SS: -0.27907 ns (at least 0), u_reorder_a/otn_output[3]$_DFF_P_/QN to
              u_reorder_a/ready_held[14]$_SDFF_PP0_/D; 1424 of 49858 endpoints miss, by 69.57 ns in all
            fail setup/func/TT: -0.053955 ns; 14 of 49858 endpoints miss
            fail hold/func/FF: -0.010816 ns, u_egress/scrambler/history[0][51]$_SDFFCE_PN0P_/QN to
              u_egress/scrambler/history[0][52]$_SDFFCE_PN0P_/SI; 56 of 49441 endpoints miss
            fail output_hold/shift/SS: -0.64021 ns, g_partition[6].u_partition/serdes_tx_data[26] to
              serdes_tx_data6[26]; 531 of 1188 endpoints miss
            fail hold/shift/SS: -0.047554 ns, framer_demap_b_data[105] to u_demapper_b/data[105]$_DFF_P_/D;
              109 of 49814 endpoints miss
            (output_hold/shift at TT -0.533 and FF -0.480 ns; hold/shift at TT -0.046 ns on 455 and FF -0.048 ns
             on 640 endpoints)

.. list-table:: Sign-off's slack and electrical items on the two tops
   :header-rows: 1

   * - Item
     - 28b6be9
     - 2200c8a
   * - slack items passed
     - 33 of 42
     - 29 of 42
   * - func setup SS, TT
     - -279.1 ps (1,424), -54.0 ps (14)
     - -267.5 ps (2,091), -58.6 ps (19)
   * - func hold SS, TT, FF
     - met, met, -10.8 ps (56)
     - -80.6, -110.5, -135.5 ps
   * - shift hold SS (functional ports and registers)
     - -47.6 ps (109), at the framer's demap inputs of client B
     - -80.6 ps
   * - shift output hold at the SerDes outputs, SS
     - -640.2 ps (531 of 1,188)
     - -676.3 ps (540)
   * - pulse width SS
     - met
     - -42.6 ps (24 clock pins)
   * - slew pins over 0.32 ns at SS, TT, FF
     - 1,358, 270, 235
     - 1,130, 251, 216
   * - drivers over their capacitance limit
     - 1
     - 2

The pulse-width misses and the func hold misses at SS and TT, which sat on ``clknet_leaf_708_clk`` on 2200c8a,
are gone with the cut leaves. The shift-mode hold at the framer's demap inputs is new: the flow times those
inputs against core_clk and the shift mode against the mean scan_clk arrival. The clocks and routing checks
had not reported when the run was stopped to hand in.

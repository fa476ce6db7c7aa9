Register copies for the widest setup groups, and the top built again
=====================================================================

Run of commit 069f184 (RTL) with the flow of the commit that adds this record, on an empty build folder. Both
levels were built from the committed files with the Makefile's targets and thread counts: the partition at four
threads (seven for its routes), the top at eight, its detailed route at twelve.

Reason for the change
---------------------

The flat timing of the routed top of 26fb793 (``marlin_xc_rebuild_route.rst``, ``make flat-groups``) started
its worst setup groups at single flip-flops that fan out across their units: ``u_reorder_a/otn`` into 252
output bits (-310.3 ps, 1,160 ps of the path in fourteen wire and slew buffers), the egress scheduler's
``pace_held`` into the forty lane counts (-140.0 ps, 240 endpoints), its ``otn_held`` into ``pace_held``
(-266.7 ps) and its ``issue_client`` into the departure unit (-133.4 ps, 50 endpoints). 069f184 gives each of
them copies beside their loads (``rtl_freeze.rst``, changes after the freeze):

- ``lane_reorder``: four copies of the mode register, one for each quarter of the output register;
- ``egress_scheduler``: each fill compared with both marks and the mode applied last; the lane counts count
  one cycle later from registered copies of the decision; four copies of the issue client for the departure
  unit;
- ``ingress_pipeline``: four copies of ``take_client`` for the 264-bit group select.

A ``keep`` on a variable, or on one process that writes several equal bits, did not stop Yosys from merging
equal flip-flops (a four-bit register of equal bits came out as one flip-flop), so each copy is a process of
its own with ``keep``; the time base's eight Gray registers are written so already and stayed 128 flip-flops.

Checks on the RTL: the unit benches of the reorder, ingress and egress pass; ``signoff run
signoff/marlin_xc.toml --only lock,design,bench,coverage,mutants``: bench 23 of 23, coverage 3 of 3 (lines
98.622%, 2,934 of 2,975; branches 97.9%, 1,119 of 1,143), mutants 25 of 30 (bar 26). The scheduler's survivor of 26fb793 (``egress_scheduler:96``, the OTN mark of one lane)
is gone with the rewritten comparison; the other five are those of ``mutant_survivors.rst``.

Synthesis gave 155,581 cells (154,819 on 2cdf1c3).

Partition
---------

The partition's RTL and flow did not change. Its rebuild repeated the earlier figures: detailed route 19,013,
2,473, ... to 0 violations in seven passes; ``make signoff-lane_partition SIGNOFF_JOBS=3``::

    OPEN  rtl          5 of 6 items passed, 2909 s
            fail registers: 1298 of 12577 registers' next states differ from the RTL: receive.deskew.pending[0], ...
    SIGNOFF OPEN lane_partition (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL core_clk_tree: 24.6 ps of spread without derates, against the partition tree's 20 ps share

with setup +40.0 ps at SS and hold +5.2 ps (``setup_slack_ns=0.039979``, ``hold_slack_ns=0.005152``). The rtl
row is the ``tool:`` row of ``signoff/pending``, tried again here with signoff 1.6d and the same count.

Top: tree and global route
--------------------------

The stage summaries at SS, against the same stages of 26fb793 (``marlin_xc_median_balance.rst``):

.. list-table:: Top core_clk slack by stage (ps, SS unless named)
   :header-rows: 1

   * - Stage
     - 069f184
     - 26fb793
   * - tree, before its repair
     - setup -262.6 (578 endpoints), hold -82.1
     - not in the record
   * - tree, after its repair
     - setup -5.4 (2), hold +24.0, FF hold +7.6
     - setup -92.9 (43), hold +11.5
   * - global route, before its repair
     - setup -173.5 (1,505), FF hold -53.7 (167), 1,817 slew pins
     - setup -171.9
   * - global route, repaired with the routed parasitics
     - setup -17.1 (16)
     - not in the record
   * - global route from scratch after legalisation
     - setup -97.1 (269), SS hold +8.4, FF hold -28.6 (51), 102 slew pins, 458 tracks
     - setup -179.0 (774), FF hold -31.5 (29), 155 slew pins, 290 tracks

The first global route stopped on the flow's own overflow guard::

    global_route: 537 tracks of overflow in the layer table, 6 in the congestion report
    Error: top_global_route.tcl, 40 global_route: 537 tracks of overflow

    M4   ... 1 /  0 /   4
    M6   ... 2 /  1 / 366
    M7   ... 0 /  1 / 167

The overflow is thin: at most two tracks over in any gcell, in the band at x = 330 to 353 um and y = 230 to
242 um, under the partitions' receive heads, the egress distributor and the reorder's select. The guard's 500
tracks were set against a column of 176 tracks a gcell (d23e08c) that stalled the resizer's incremental
routes; the repair now reads the routed parasitics back from SPEF and routes nothing incrementally. The Makefile
raises the guard to 1,000 tracks for the top (``marlin_xc_GRT_FLAGS``), and the stage ran again from the same
6_cts.odb. The repair added 1,381 electrical, 26 setup and 1,332 hold cells; 172,276 cells, 189,465 um2, 62%.

The worst path after the last global route is a partition crossing, no longer a fan-out::

    394.9  394.9   clock network delay (propagated)
    573.4  968.4 ^ g_partition[3].u_partition/rx_lane_locked[4] (lane_partition)   38.9 fF
    171.8 1140.2 ^ u_reorder_a/_07004_/Y (AND4x1_ASAP7_75t_SL)
     ... eight more cells ...
      6.3 1577.0 v u_reorder_a/pop[13]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
    538.9 1538.9   clock network delay of the capture flip-flop
    -97.1          slack (VIOLATED)

The partition drives ``rx_lane_locked`` with 38.9 fF of band wire and pins, where its views were written with
30 fF. The partition's clock-to-pin arc of 573.4 ps holds its own tree and output stage; the top's trunk
reaches the partition pin at 394.9 ps and the reorder's flip-flop at 538.9 ps.

.. image:: marlin_xc_register_copies_grt.png

The picture is of 7_grt.odb of this build (``make image-stage-marlin_xc IMAGE_STAGE=7_grt``).

Top: detailed route and final database
--------------------------------------

Nine passes at twelve threads (``DETAILED_ROUTE_END_ITERATION=8``), 2 h 32 min, peak 35.8 GB. From its log::

    [INFO DRT-0199]   Number of violations = 122719.   elapsed 00:37:31
    [INFO DRT-0199]   Number of violations = 38415.    elapsed 00:46:37
    [INFO DRT-0199]   Number of violations = 31415.    elapsed 00:33:04
    [INFO DRT-0199]   Number of violations = 3146.     elapsed 00:18:56
    [INFO DRT-0199]   Number of violations = 939.      elapsed 00:05:30
    [INFO DRT-0199]   Number of violations = 463.      elapsed 00:03:02
    [INFO DRT-0199]   Number of violations = 274.      elapsed 00:02:22
    [INFO DRT-0199]   Number of violations = 188.      elapsed 00:02:05
    [INFO DRT-0199]   Number of violations = 161.      elapsed 00:02:34

The 161 markers left, by layer and type::

    CutSpcTbl       V3 1   V4 3
    EOL             M2 11  M3 2   M4 2
    Metal Spacing   M1 1   M2 4   M3 24  M4 4   M5 1   M6 2
    Short           M2 14  V2 2   M3 11  M4 4   M5 6   M6 3   V6 1  M7 1
    eolKeepOut      M2 36  M3 13  M4 9   M5 6

The four-pass route of 26fb793 left 1,940. The five passes after the fourth took 15.5 minutes, and the count
still fell by 14% in the last one. The final stage (extraction, SPEF, GDS with the partition's) then ran and
wrote 9_final.odb, .spef, .v and .gds.

Flat timing and clocks
----------------------

``make flat-timing-func-slow flat-clocks`` on the final netlists and the stitched SPEF of this build::

    FAIL setup_core_clk_func_slow: WNS -256.8 ps, TNS -56218.5 ps, 1573 failing endpoints
    FAIL hold_core_clk_func_slow: WNS -12.4 ps, TNS -40.4 ps, 7 failing endpoints
    PASS parasitics_boundary: 0 nets across partition pins have no wire delay to their loads beyond the pin
    FAIL core_clk_insertion: 740.7 ps at most from the core_clk pin (partition_spacing[65]$_DFF_P_/CLK), earliest 494.4 ps, 86567 registers, limit 595 ps
    FAIL core_clk_top_matching: 148.8 ps over the eight partition tree centres and 22231 top registers (partition pins spread 42.8 ps, top registers 145.7 ps), share 30 ps
    FAIL core_clk_ocv: 69.0 ps of derate on the unshared paths (skew 237.1 ps with derates, 168.1 ps without, shared path 9.2 ps), share 35 ps
    FAIL core_clk_skew: 237.1 ps with derates across partitions and top (latest 740.7 ps, earliest 494.4 ps), -137.1 ps left of 100 ps
    PASS tx_clk_a_skew: 59.0 ps over 6040 registers in 4 partitions ... limit 80 ps
    PASS tx_clk_b_skew: 63.8 ps over 6040 registers in 4 partitions ... limit 80 ps

Func setup at SS went from -310.3 ps on 1,998 endpoints (26fb793) to -256.8 ps on 1,573. Every lane clock,
apb_clk and bounded path meets. Each partition tree spreads 38.7 ps, as before. The routed setup is 160 ps
worse than the global route's estimate (-97.1 ps); on 26fb793 it was 131 ps worse.

Not run on this database: flat timing at FF and in shift, the Gray-bus check, flat-groups, scan shift, the
SLVT share and any ``signoff`` check. The session ended before them. The hold, shift, slew and Gray figures of
the routed top in the README and in ``signoff/pending`` stay those of 26fb793 (``marlin_xc_rebuild_route.rst``).

.. image:: marlin_xc_register_copies_route.png

The picture is of 9_final.odb of this build (``make image-stage-marlin_xc IMAGE_STAGE=9_final``).

Partition ECO on the routed database
====================================

The partition's final database of 9d0ce37 (the route of 2cdf1c3 with the hold swaps of ``eco.tcl``) missed
two limits in its whole sign-off run: hold in shift at 86 input-port endpoints (-140.9 ps at SS) and at four
tx_block inputs in func (-2.8 ps at FF), and clock-pin slew at TT (68.4 ps against 60 ps on 61 pins). The
rebuild that mends both in the clock tree stage (``lane_partition_rebuild.rst``) did not finish its detailed
route. This run mends them on the routed database instead, with the scripts of a493cc3 and 5d9b112, at four
threads for the analysis and seven for the incremental route.

.. image:: lane_partition_eco.png

The picture shows the final database after the ECO (``make image-stage-lane_partition IMAGE_STAGE=9_final``).

Method
------

``flow/scripts/eco_buffers.tcl`` reads ``8_eco.odb`` with the three sign-off corners, extracts it and reads
the SPEF at each corner, with the SDC in one mode (``ECO_MODE``). It saves no database, since extraction drops
the detailed router's patches from the wires in memory. It writes its edits as lines of a Tcl file, which
``flow/scripts/eco_buffers_apply.tcl`` replays on ``8_eco.odb`` as read. The shift mode is decided first, and
the func mode with the shift edits in place.

1. Every leaf buffer that has a clock pin over 56 ps of slew at any corner gets a copy beside the half of
   its loads that lies farther from it, along the longer side of the loads' box, and the copy drives that
   half. A BUFx24 in place of the BUFx12 left the worst pin at 65.7 ps at SS and was dropped.
2. Every endpoint under the 10 ps hold margin at any corner gets an HB4xp67 (RVT) in front of it, one per
   round, as long as the endpoint keeps 30 ps of setup in that mode.
3. The apply session removes the fill, starts an incremental global route, replays the edits, legalizes only
   the new cells with every other cell locked, destroys the wires of the nets that the edits touched, ends
   the incremental global route and runs the detailed router, then fills again.
4. A last round of threshold-voltage swaps (``eco.tcl`` with ``ECO_SOURCE=8_eco``) takes back hold that the
   new wires moved.

Figures
-------

Extracted parasitics, 5% OCV, the SDC's uncertainties, this run's own sessions (not sign-off's):

.. list-table:: Decisions (ps)
   :header-rows: 1

   * - Step
     - Shift hold SS / TT / FF
     - Func hold SS / TT / FF
     - Worst clock-pin slew (any corner)
   * - before
     - -156.1 / -105.3 / -81.4 (86, 85, 91 endpoints)
     - met
     - 75.0 ps, 461 pins over 56 ps
   * - 20 leaf copies (19 shift, 1 func)
     - -155.4 / -105.3 / -81.2
     - -0.5 at TT, -6.9 at FF
     - 55.7 ps, before the copies' wires
   * - 472 delay cells (413 shift in three rounds, 59 func)
     - met at every corner
     - met at every corner
     -

The incremental detailed route took 44 min (peak 22.7 GB), with 492 new or moved cells and the wires of 383
nets destroyed::

    [INFO DRT-0199]   Number of violations = 3743.
    [INFO DRT-0199]   Number of violations = 309.
    [INFO DRT-0199]   Number of violations = 257.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Design area 10369 um^2 55% utilization.

The same analysis on the routed result (one session a mode, the three corners, ``9_final.spef``)::

    func  slow max 18.3   min 12.2
    func  typical max 132.6   min 6.2
    func  fast max 190.2   min -2.5 (2 endpoints, transmit.lanes[0].fifo.input_block[35] and one more)
    shift slow max 306.5   min 17.6
    shift typical min 10.1
    shift fast min 0.8
    clock pin slew, worst over the corners: 56.0 ps, none over 60 ps

The copies' new wires took 9 ps of hold from two tx_block inputs, whose paths hold only the input buffer and
HB4 cells, already the slowest flavour, so the last swap round (104 cells) left them at -2.5 ps.

Sign-off
--------

See the section below, written from the whole run's report.

Whole sign-off run on the ECO'd partition
-----------------------------------------

``signoff run signoff/lane_partition.toml --record -j 4`` on 5d9b112 (its stamps, and the database of this
run) took 74 minutes beside the top's detailed route. It ended::

    SIGNOFF FAIL lane_partition (not signed off): 25 passed; failed: slack; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  slack        42 of 43 items passed, 1883 s
            fail pending/*: nothing fails under the pending row lane_partition:slack: remove the row

Every slack item passed, and the only failure is the pending row that still listed the hold misses. The row
was removed after the run, and ``signoff run --only slack`` on the same database is recorded below. Its
figures (``runs/signoff.csv``):

.. list-table:: Sign-off figures before and after the ECO
   :header-rows: 1

   * - Figure
     - 9d0ce37 (before)
     - 5d9b112 (after)
   * - setup, func, SS
     - +17.1 ps
     - +27.0 ps
   * - hold, func, FF
     - -2.8 ps (4 endpoints)
     - +3.4 ps
   * - hold, shift, SS / FF
     - -140.9 / -67.6 ps (84 to 86 endpoints)
     - +25.9 / +8.4 ps
   * - clock-pin slew at TT
     - 68.4 ps (61 pins over 60)
     - 46.4 ps
   * - DRC, LVS, routing deck
     - pass
     - pass (0 DRC violations, 0 router violations)
   * - mutants
     - 26 of 30
     - 26 of 30 (86.7%), control 80%
   * - utilization
     - 54%
     - 54.5%
   * - IR drop
     - pass
     - 3.5 mV (0.51%)

The rtl check stays open on the tool's pairing of merged registers (1,298 of 12,573 next states). The
scan shift on the new final netlist passes (``make -f tests/checks.mk scan-shift
NETLIST=build/flow/lane_partition/9_final.v CHAINS=8 SCAN_TOP=lane_partition SCAN_CLOCKS=core_clk``)::

    SCAN PASS: 8 chains, 1640 shifts, longest chain 1608

with 12,705 flip-flops on the chains.

Not done
--------

The committed tree stage (30-flop clusters and ``cts_shift_hold.tcl``) still differs from the tree of this
database, which was built with clusters of 50 on 2cdf1c3; a clean build takes the committed tree stage and
then the same ECO rule, which would decide other edits. That rebuild has not been routed.

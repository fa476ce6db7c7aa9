Top: crossing entries, whole sign-off run, flat timing and a clock-tree trial
============================================================================

This record covers the first complete checks of the top's first routed database (the clock tree and global
route of c5dbf31, one detailed-route pass and the final database of 28225d2, ``marlin_xc_first_route.rst``):
its ``[[crossing]]`` entries, a whole ``signoff`` run, flat setup and hold across the hierarchy in both modes
and at both corners, and a trial of the partition clock trunk judged at global route. No layout was changed;
every figure below is on that database unless it names the trial.

Crossing entries
----------------

The first ``signoff run --only crossings`` on the top found 5,380 crossings without an entry. Grouped by
source and destination register names, they were:

* the partitions' pins: ``time_gray`` (core_clk into each partition's rx and tx clocks), the lane
  configuration ``partition_otn`` and ``partition_spacing``, the lane and core resets, and ``scan_in`` and
  ``scan_out`` in func. The partition is a hardened block, so each crossing ends at its pin and the
  synchronisers behind it are the partition's; the check took the reset pins for "no flip-flop";
* the APB four-phase handshake: ``request`` and ``acknowledge`` into two-flop synchronisers, the request
  fields (``request_write``, ``request_index``, ``request_data``) into the counters, ``read_data`` and the
  command, the time-of-day operands (``set_sec``, ``set_ns``, ``adjust_ns``) into the time of day, and
  ``read_data`` and the snapshot back into apb_clk;
* the configuration and increment registers, each bit into a two-flop synchroniser.

The entries in ``signoff/marlin_xc.toml`` (commits 7246c42 and 1595a70) list the partition-pin crossings
as ``other``, with the reason that the partition's own crossings check proves the synchronisers behind the
pins, the handshake's two synchronisers as ``synchroniser`` and the fields that they qualify as
``qualified``. ``signoff run --only crossings --out build/signoff/top_crossings`` on 7246c42::

    OPEN  crossings    15 of 16 items passed, 535 s
            fail reset/core_rst_n: rx_rst_n*, tx_rst_n_a, tx_rst_n_b: matches no crossing that an earlier
            entry has not taken

The lane resets reach only the partitions, so the reset entry now names only ``core_rst_n`` and
``apb_rst_n`` (1595a70). The three ``qualified`` entries pass, so the check found each field's capture
register enabled from the synchronised request or acknowledge of its own domain, as the scheme asks.

Flat timing
-----------

``make flat-timing`` reads the top's and the partition's final netlists and one stitched SPEF in sta, one
session per mode and corner. Its first sessions read the SDC before the clocks were propagated, so
``at_mean_arrival`` gave each port budget its clock alone and no reference pin: the budgets counted from the
clock source while the registers took the whole tree, and every port path carried the insertion. The worst
hold paths were then input ports (func SS -481.7 ps from ``framer_map_a_count[3]``, shift SS -1,203.1 ps from
``scan_in[8]``). ``scripts/flat_load.tcl`` now sets ``::clock_tree_built`` before reading the SDC, as
sign-off does (bd54d66), and the four sessions were run again on that commit. ``make flat-timing-selftest``
on bd54d66 still fails as it must ("the slowed crossing failed").

.. list-table:: Flat timing on the first routed top, bd54d66 (ps)
   :header-rows: 1

   * - Mode and corner
     - core_clk setup WNS (failing)
     - core_clk hold WNS (failing)
     - other clocks
   * - func SS
     - -553.9 (3,971)
     - -123.1 (1,049)
     - lane clocks, apb_clk and the bounded crossings met (hold +29.6 rx, +30.3 tx, +35.2 apb)
   * - func FF
     - -164.0 (63)
     - -193.7 (3,895)
     - met (hold +10.1 rx, +10.0 tx, +10.4 apb)
   * - shift SS
     - scan_clk setup +3,892.5
     - scan_clk hold -528.6 (3,007)
     -
   * - shift FF
     - scan_clk setup +4,384.2
     - scan_clk hold -467.7 (5,748)
     -

The worst paths, from the logs in ``build/flat``:

* func setup, SS and FF: ``u_core_reset_sync/stage[1]`` to ``u_control/u_time_base/time_gray[114]``, the
  synchronous reset of the time base. Its data path has five wire buffers whose stages take 122 to 259 ps
  each: the nets detour round the unrouted congestion of the single detailed-route pass. Its launch clock
  reaches the register at 679.2 ps, behind six delay buffers that the tree put in front of the register tree
  to match the partitions.
* func hold, SS: ``time_gray[32]`` to ``time_gray[35]`` in the time base; FF:
  ``u_egress/distributor/block[0][181]`` into ``g_partition[3]``'s transmit FIFO. Both are clock skew: the
  routed partition pins arrive 467.5 to 612.9 ps, and the top registers spread 230.7 ps
  (``marlin_xc_first_route.rst``).
* shift hold, SS and FF: inside partition 2, ``transmit.lanes[*].fifo.read_count`` or ``read_gray`` (tx
  clock branch) to ``read_gray_sync.stage1`` (core_clk branch). In shift both branches carry scan_clk: it
  reaches the partition's tx_clk pin through the top's tx clock mux at about 510 ps and its core_clk pin
  through the core clock mux and the partition trunk at about 1,140 ps. Sign-off at the top does not see
  these paths, since the partition's views are written in func; the partition alone meets them (+25.9 ps
  at SS), because there its clock pins are timed from their own ports.

Clock-tree trial: a buffer beside each partition pin
----------------------------------------------------

On the first routed top the pair nets of the partition trunk (each driving two partition pins) took 50 um
of M2 and 47 um of M3 (read from ``8_route.odb``), while the trunk nets that drive only buffers stayed on
M4 to M7, as did the other nets of the register tree that drive only buffers, while the leaf nets used
M2 and M3 too. So global route appears to keep only clock nets without sink pins on the clock layers (from
``MIN_CLOCK_ROUTING_LAYER``, M4). The trial
added a BUFx12 beside each partition pin, so that every trunk net drives buffers, and ran the committed
tree, repair and global-route scripts on a copy of the placed top (eight threads; scratch folder, not in the
repository). Arrivals at SS from a probe with test_mode at 0:

.. list-table:: Partition trunk with and without pin buffers (ps, SS)
   :header-rows: 1

   * - Measure
     - First routed top (c5dbf31 tree)
     - Trial
   * - partition pins after the tree, placement parasitics
     - 401.5 to 404.0
     - 423.7 to 425.8
   * - delay buffers in front of the register tree
     - 6
     - 7
   * - top registers after the tree, placement parasitics
     - 502.5 to 638.5
     - 588.7 to 658.9
   * - partition pins, global-route parasitics
     - not probed (routed: 467.5 to 612.9)
     - 449.9 to 559.6 (partitions 2 and 3 latest)
   * - top registers, global-route parasitics
     - 467.6 to 749.9
     - 599.6 to 770.3
   * - global-route overflow
     - 362 tracks
     - 381 tracks
   * - core_clk setup WNS, global route, SS
     - -383.2
     - -326.0
   * - core_clk hold WNS, global route, SS / FF
     - -100.9 / -140.4
     - -75.6 / -106.2

The pin buffers take about a quarter off the pins' spread and add a stage to every partition path, which
the register tree then matches with one more delay buffer, so insertion grows. The pins of partitions 2 and
3, under the congested band, stay 100 ps later than those of partitions 6 and 7: the trunk still crosses
that band on M4 and M5. The change is not committed. What the trial points to is a trunk that stays above
the band's congestion (clock layers from M6, with the tree's wire estimate on the same layers) and a
shallower register tree; both change the stage scripts and are the next work on the top.

Whole sign-off run
------------------

``signoff run signoff/marlin_xc.toml -j 4 --record`` on 1595a70, started beside the flat sessions, the trial
and a ``make ci`` rehearsal.
The machine was shut down while the run was in its DRC, so it gave no verdict, and its records and reports
went with the machine's build folder. The checks that had ended, with the figures of their reports:

.. list-table:: Whole sign-off run on the first routed top, 1595a70, stopped before its verdict
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, structure, equiv, coverage, placement, grid, power, parasitics, corners
     - PASS
     -
   * - bench / gatesim
     - PASS
     - 23 of 23 / 16 of 16
   * - ir
     - PASS
     - 2 of 2
   * - size
     - OPEN (pending)
     - 139,560 cells against 60,000
   * - mutants
     - OPEN (pending)
     - 5 of 6
   * - lvs
     - OPEN (pending)
     - 6 of 7 items; 4,794 shorts, VDD to VSS among them
   * - electrical
     - FAIL (no pending row then)
     - 0 of 13: slew over 0.32 ns on 5,854 pins at SS (worst u_apb_clock_mux/_4_/A2, 1.422 ns), 2,164 at
       TT, 1,285 at FF; capacitance over 46.08 fF on 26 to 27 pins (worst u_egress/scrambler/_05247_/Y,
       66.8 fF)
   * - slack
     - OPEN
     - 29 of 42, below
   * - rtl
     - ERROR
     - Yosys's read_slang was stopped by the kernel at 22 GB for want of memory beside the other runs
   * - drc, routing, clocks, sdc, constrained, exceptions, levels, goals, crossings
     - not reached
     - (crossings passed 15 of 16 in its own run on 7246c42, the reset entry that 1595a70 mends aside)

.. list-table:: Slack items that failed (ps; endpoints)
   :header-rows: 1

   * - Mode, corner, check
     - Worst slack
     - Worst path
   * - func SS setup
     - -553.93 (3,896 of 49,778)
     - u_core_reset_sync/stage[1] to u_control/u_time_base/time_gray[114]
   * - func SS hold
     - -123.15 (630)
     - time_gray[32] to time_gray[35]
   * - func TT setup / hold
     - -306.0 / -141.9
     -
   * - func FF setup / hold
     - -164.0 / -163.0 (1,963)
     - u_egress/distributor to g_partition[3] tx_block[247]
   * - shift SS setup
     - -125.7
     - core_rst_n to g_partition[7] core_rst_n
   * - shift SS output hold
     - -650.3 (526 of 1,188)
     - partition serdes_tx_data to serdes_tx_data1[44]
   * - shift SS hold
     - -177.3
     - inc_frac[19] to u_increment_sync/stage1[19]

Sign-off's func SS figures equal the flat session's (-553.9 and -123.1 ps). The slew misses are the long
wires of the one-pass route: its detours lengthen nets by up to a few hundred micrometres, and the clock
mux inputs take the worst of them. None of these is mended on this database; they wait for a route that
converges.

The partition's whole run on the same databases (5d9b112 final partition), ``signoff run
signoff/lane_partition.toml -j 4 --record``, ended::

    SIGNOFF OPEN lane_partition: 26 passed; open: rtl

with setup +26.985 ps, hold +3.37 ps and 28.5 mW; rtl is the tool fault of its pending row.

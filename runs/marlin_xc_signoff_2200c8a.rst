Whole sign-off runs of both levels on the 2200c8a layout
=========================================================

The databases are those of ``ptp_fixes_rebuild.rst``: flow of 2200c8a, RTL of 29dbbcc, built on an empty build
folder. No stage was run again. The sign-off tool is ``signoff 1.6d``.

Partition: rtl comparison and whole run
---------------------------------------

The rtl check had failed every whole run of the partition with 1,298 of 12,577 next states, because it found no
register of the final netlist for 26 registers of the RTL (``points.txt`` of the check: ``only in the RTL``)::

    receive.deskew.pending[1..4]     kept in one word with lane 0 (pending[0] differs)
    receive.elastic.read_count, write_count   top bit merged with the Gray code's top bit
    receive.elastic.write_address    kept as write_pointer.address
    receive.lock.check_block         two bits, merged with check_llm_lane
    transmit.lanes[0..4].fifo.read_gray, write_gray   top bit merged with the binary count

and every next state that reads one of them was then counted as different (``unmatched registers``, 1,297 of
them, 1,212 in ``receive.elastic.entries``). The check's help gives ``[[retimed]]`` for registers that synthesis
has moved: what they feed is then compared over 64 random runs of 20,000 cycles. With those registers listed
(``signoff/lane_partition.toml``, 3f5ef1e), ``signoff run signoff/lane_partition.toml --only rtl``::

    PASS  rtl          7 of 7 items passed, 159 s
            note: not a full proof: 8 of 38545 compare points rest on 20000 random cycles (receive.lock.entry_position[10], ...)

Items: ports; outputs 653 of 653; registers 12,605 of 12,613 proved; clocks and resets 12,598 of 12,598;
macros 83 of 83; random 0 differences in 64 runs. Without the entry, the same run repeats 1,298 of 12,577.

The whole run, ``signoff run signoff/lane_partition.toml -j 3 --out build/signoff/lane_partition`` (47 min)::

    PASS  rtl          7 of 7 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 2457 s
    PASS  mutants      3 of 3 items passed, 2696 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_blocks_per_cycle=0.874 synth_cells=63596 ... setup_slack_ns=0.039979 hold_slack_ns=0.005152 ...
    SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own clock check of the partition (``make clocks-lane_partition PARTITION_CLOCK_STAGE=9_final``) was
not run again; its last figure, 24.6 ps of core_clk spread at SS against the 20 ps share, stands.

Mutant keeps tried again
------------------------

The four top modules kept out of the mutant draw for the tool's baseline failure were put back in a scratch copy
of the configuration, ``signoff run ... --only lock,design,mutants -j 2``::

    ERROR mutants      0 of 1 items passed, 332 s
            error run: with no mutant on, run test=workload of marlin_xc_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL: 5 errors, after: BENCH ERROR 60125.611 ns: clients not aligned within 60000 ns (fail a 1, b 1)

The keeps stay.

The partition's layout, unchanged since ``lane_partition_memory_east_final.rst``:

.. image:: lane_partition_memory_east_final.png

Top: whole run
--------------

The top's layout, that of ``ptp_fixes_rebuild.rst``:

.. image:: marlin_xc_ptp_fixes_route.png

``signoff run signoff/marlin_xc.toml -j 4 --out build/signoff/marlin_xc``, started at 06:25 beside the
partition's run. Results in the order printed, with the time from the start:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, design
     - pass (2 of 2, 14 of 14)
     - 4
   * - size
     - open, 1 of 2: 140,060 cells against 60,000 (the ``marlin_xc:size`` row)
     - 58
   * - structure, equiv
     - pass (6 of 6 each)
     - 137
   * - rtl
     - error: its Yosys process was stopped, see below
     - 737
   * - bench, coverage, gatesim, crossings, placement
     - pass (23 of 23, 3 of 3, 16 of 16, 16 of 16, 4 of 4)
     - 1,584
   * - mutants
     - open, 5 of 6: 25 of 30 over all modules (bar 26), the same five survivors
     - 1,857
   * - lvs
     - open, 6 of 7: 16 shorts
     - 2,197
   * - grid
     - pass (7 of 7)
     - 3,521
   * - electrical
     - open, 0 of 13
     - 5,054
   * - parasitics, corners
     - pass (3 of 3, 11 of 11)
     - 5,060
   * - slack
     - open, 29 of 42
     - 5,059
   * - power
     - pass (14 of 14)
     - 5,240
   * - drc
     - open, 3 of 5: 9 markers in two rules on 620 of the die's 3,096 windows
     - 10,946
   * - exceptions, constrained, sdc
     - pass (3 of 3, 19 of 19, 34 of 34)
     - 11,589
   * - clocks
     - open, 11 of 13: clock-pin slew at TT
     - 11,586
   * - macros
     - open, 14 of 15: the partition LEF's obstructions
     - 11,590
   * - ir
     - pass (2 of 2)
     - 12,403
   * - routing
     - open, 4 of 17: 56 markers, 21 of them shorts
     - 15,343
   * - levels
     - fail, 1 of 2: its only failure is the project's stale pending row ``marlin_xc:levels``, under which
       nothing failed, since the partition's run now passes
     - 15,343
   * - goals
     - pass (1 of 1)
     - 15,343
   * - record
     - error: ``runs/signoff.csv`` has no row of the top
     - 15,343

The run ended at 10:40, after 4 h 15 min::

    figures: bench_blocks_per_cycle=0.874 synth_cells=1.5527e+05 die_area_um2=3.0612e+05 core_area_um2=3.0342e+05
      cell_area_um2=24458 wire_length_um=2.9186e+06 power_mw=347.89 period_ns=1 setup_slack_ns=-0.26754
      hold_slack_ns=-0.67626 timed_endpoints=1.0194e+05 exceptions=18 excepted_endpoints=2534 max_delays_ns=3.1
    SIGNOFF FAIL marlin_xc (not signed off): 18 passed; failed: rtl, levels, record; open: mutants, size, macros,
      routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Of the three failures, rtl was stopped (below), levels failed only on the project's pending row, which
is removed, and record needs a whole run with ``--record``, which was not made; both rtl and record now have a
pending row.

The rtl check's Yosys read of the whole top RTL reached 31 GB beside the run's own process (14 GB) and the
bench builds, and the machine had 257 MB left; its Yosys process was stopped after 737 s so that the run could go on,
and the check reports ``yosys exited with -15``. The top's rtl check has not been run alone.

Slack (sign-off's timing with the partition's final Liberty views, not flat):

.. list-table::
   :header-rows: 1

   * - Item
     - Worst (ps)
     - Endpoints missing
     - Worst path
   * - setup func SS
     - -267.5
     - 2,091 of 49,818
     - ``u_core_reset_sync/stage[1]`` to ``u_control/u_time_base/time_gray[6]``
   * - setup func TT
     - -58.6
     - 19
     - ``u_reorder_a/otn_output[3]`` to ``u_reorder_a/ready_held[11]``
   * - hold func SS / TT / FF
     - -80.6 / -110.5 / -135.5
     - 28 / 59 / 121 of 49,401
     - partition 2 ``rx_head_stamp[28]`` to ``u_reorder_a/u_select_first/half_held[0][161]``
   * - hold shift SS / TT / FF
     - -80.6 / -110.1 / -135.5
     - 158 / 530 / 698 of 49,794
     - the same
   * - output hold shift SS / TT / FF
     - -676.3 / -565.7 / -509.3
     - 528 to 540 of 1,188
     - partition 6 ``serdes_tx_data`` to the port
   * - pulse width func SS / TT
     - -42.6 / -3.7
     - 24 / 7 of 22,530
     - ``u_egress/departure/pair_time[6][39]/CLK``

The APB to core_clk bound of 1,500 ps is missed by 41.2 ps (``path delay`` group of ``timing/func/SS/setup.rpt``:
``u_apb_regs/request_index[2]`` through 21 hold buffers to ``u_access/read_data[9]``).

Electrical: slew over 0.32 ns on 1,130 pins at SS, 251 at TT and 216 at FF in both modes (worst ``wire6906/A``,
0.546 ns at SS, then ``g_partition[3].u_partition/test_mode``, 0.543 ns); two drivers over their capacitance
limit at every corner (``u_egress/departure/_10532_/Y``, 26.95 fF against 23.04 at SS).

Clocks: clock-pin slew at TT is 468.7 ps against 60 ps, on 255 of 22,530 clock pins, worst at
``u_egress/departure/pair_time[6][39]/CLK``. That pin, the worst hold endpoint and the pulse-width misses share
one leaf net, ``clknet_leaf_708_clk``: its buffer at (354.7, 214.7) um drives 30 flip-flops from x = 271 to
425 um along the band above the partitions (``u_reorder_a`` half words, ``partition_otn``,
``partition_spacing``, ``time_gray`` bits, ``u_egress/distributor`` and ``u_egress/departure``), 154 um across,
against a clustering diameter of 60 um.

LVS: 16 shorts. Five join a signal to VDD or VSS where the route left shorts against the supply stacks
(``u_egress/departure/_05996_``, ``u_reorder_b/u_select_first/_0903_``, ``u_reorder_b/u_select_second/_0403_``
and ``_0873_``). Others run into the inside of a partition (``_049_`` and ``net10157`` into partition 4,
``rx_head_data[243]`` into partitions 0 and 1, ``partition_spacing[87]`` into partition 5), where the top was
routed against the partition LEF of the globally routed partition, whose obstructions start 0.185 um further
east than the final partition's shapes (the macros item).

DRC, on the windows that the check draws::

    fail rule/M4.AUX.3: 5 of 'M4 may not bend' at (549.62, 218.98), (549.72, 218.98), (745.59, 210.00) and 2 more
    fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (306.53, 258.14), (306.53, 258.13), (115.50, 209.98) and 1 more
    note: the deck ran on 620 of the die's 3096 windows; --seed draws others

Two of the sites are router markers (the short to VDD at (549.6, 219.0) and the cluster in
``u_egress/departure`` at (306.5, 258.1)).

The routing check works through the die in strips of x, one session each, three times with different strip
widths; most of its time was spent waiting for the timing and DRC sessions. Its strips list some markers
that its final list does not keep (22 ``Min Width`` on M3 at y = 216.94 um in the first set of strips). The
final list, ``routing/violations.txt``, has 56 markers: the nine-pass route's 54 and two more.

.. list-table:: Routing check, final list
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - V3
   * - Short
     - 12
     - 6
     - 3
     -
   * - Metal spacing
     - 2
     - 9
     - 2
     -
   * - End-of-line keep-out
     - 6
     - 6
     - 5
     -
   * - End-of-line spacing
     - 2
     - 2
     -
     -
   * - Cut spacing
     -
     -
     -
     - 1

They lie in the cluster in ``u_egress/departure`` around (307, 258) um, in ``u_reorder_b`` around (682, 217)
um, and on single signals against supply stacks, such as ``u_mapper_b/shifted[144]`` at (584.8, 357.2) um.

Top: ECO route stage, tried
---------------------------

``flow/scripts/top_eco_route.tcl`` routes again every signal net that a router marker names and every other
signal net of a cell within 1 um of a marker (clock nets only where a marker names them), with all other wires
in place. No cell changes. Its guards were seen to stop it on bad input, before the database is read: an
unparsed line of the marker report, and a missing report. It was run outside the Makefile on a copy of ``8_route.odb``
(scratch folder, the Makefile's ORFS command line, ``FLOW_OUT`` set to the copy):

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Nets routed again
     - End
   * - 1 (ended 07:48, beside the sign-off run)
     - eight threads, 2 um, clock nets included
     - 1,753
     - stopped by the kernel at 29.6 GB in the first pass
   * - 2 (10:45, alone)
     - twelve threads, 1 um, clock nets kept
     - 915
     - ``DRT-1231``: ``u_egress/distributor/block[0][133]/SE`` has no access point, 14 min in
   * - 3 (10:59, alone, under ``retry_access.sh``)
     - the same, and the nets of every cell within 2 um of that flip-flop
     - 1,082
     - ``DRT-1231`` again at 70% of the first pass (6,087 violations then, 34.8 GB), on
       ``u_ingress/hold_data[0][110]/SE``; the fourth try was stopped at 11:42 so that the records could be written

After the second try the stage was put under ``retry_access.sh`` (be614ec), as the partition's ECO is. Both
pins without access are scan-enable pins of flip-flops far from any marker. A likely cause, not tested: a net
with one pin near a marker loses its wires everywhere, and the scan-enable and other wide nets then need new
access to every pin along their whole length, among wires that are already routed. Limiting the stage to nets
whose pins lie near the marker, or cutting only the wires inside the window, would avoid that. The top does not
set ``ECO_ROUTE``, so its final database is still the route as it stands.

Weaknesses noticed and left
---------------------------

- The first set of the routing check's strips listed 22 ``Min Width`` markers on M3 at y = 216.94 um, the top
  edge of the partition row, that its final list does not hold; how the check merges its strips was not
  looked into.
- The partition LEF that the top was laid out with is not the final partition's (the macros item), and some of
  the top's shorts into the partitions follow from it.
- The top's rtl comparison needs more memory than the machine has beside a whole run.

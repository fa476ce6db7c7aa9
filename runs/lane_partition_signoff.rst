Lane partition sign-off
=======================

The partition's final database comes from the converged detailed route (``lane_partition_route.rst``), the
hold repair on the routed database (``make eco-lane_partition``, commit d4ad637) and the final stage with its
GDS and hand-off views, each view written in a session of its own at SS, TT and FF. Two whole runs of
``signoff run signoff/lane_partition.toml`` were made on that database at seven jobs, about 55 minutes each.

Hold repair on the routed database
----------------------------------

With extracted parasitics and both corners in one session, the routed partition met setup by +9.0 ps and
missed hold by 11.6 ps at FF. The first eco stage inserted 542 hold buffers and routed their nets
incrementally, but the detailed router then took up every net of the block again::

    Completing 80% with 1836360 violations.

It was stopped. The stage now swaps drivers on the failing paths to a slower threshold voltage instead. The
kit's flavours of a cell have the same outline and pins, so no wire moves. A driver is swapped only where its
output keeps 30 ps of setup slack::

    eco: round 0, 625 paths under the margin, 513 cells swapped, hold -8.4 ps
    eco: round 1, 132 paths under the margin, 11 cells swapped, hold -8.4 ps
    eco: round 2, 120 paths under the margin, 0 cells swapped, hold -8.4 ps

The paths left are ``tx_block`` inputs, whose only driver is an input buffer that is already RVT. Their
input delay is 0 at the mean core_clk arrival, and the capturing flip-flops sit 27 ps later on the tree::

     1   10.2   31.7   19.8  136.6 v input5440/Y (BUFx2_ASAP7_75t_R)
                43.8    9.7  146.3 v transmit.lanes[2].fifo.input_block[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -8.9   slack (VIOLATED)

First run
---------

The first run ended with SIGNOFF FAIL, for two reasons. Twelve checks failed only because their rows in
``signoff/pending`` still said that they had not been reached (gatesim, equiv, structure, placement, macros,
grid, antenna, power, ir, corners, parasitics and electrical), and crossings found 12,027 crossings with no
entry, since the configuration had none yet for the crossings inside the partition. The stale rows were
removed. The crossings were listed with their schemes (two-flop synchronisers on the Gray pointers, the lock
status and the departure toggle, qualified FIFO and mailbox words, and the scan output in func), and a run of
``--only crossings`` then passed.

The gate-level bench now passes on the final netlist, which confirms the fix of the ingress descrambler
(cad0642) behind the earlier failures.

Second run
----------

The second run was made with ``--record``, which wrote the main figures to ``runs/signoff.csv``. It ends
open, with every miss on the pending list::

    SIGNOFF OPEN lane_partition (not signed off): 20 passed; open: mutants, rtl, routing, drc, lvs, slack,
    clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Open items of the second run
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup met (+17.1 ps); hold in shift -140.9 ps at SS, -91.0 ps at TT and -67.6 ps at FF on 84 to 86
       input-port endpoints; hold in func -2.8 ps at FF on 4 ``tx_block`` inputs
   * - clocks
     - clock slew 68.4 ps at TT against 60 ps on 61 of 12,713 clock pins
   * - routing
     - Min_Area on M2 (19,057), Corner_Spacing on M3 (4,432), M4 (1,120) and M2 (564), 20 more
   * - drc
     - V1.M2.EN.2 (11,095), M3.S.6 (800), M2.S.6 (123), V1.S.3 (4) on 42 of 210 windows
   * - lvs
     - 11 M2 shapes of the database missing from the GDS
   * - rtl
     - 1,439 of 12,556 registers' next states differ, the first named in ``rx_deskew``
   * - mutants
     - 23 of 30 over all modules (bar 26); control met

The shift hold misses are on input ports. Their minimum input delay of 0 counts from scan_clk's mean
arrival, which in shift is taken over the core and lane trees together, while the flow's own mode times the
same ports against core_clk alone, so hold repair never saw them. The flow mode should time the ports as
shift does. The routing markers were not reported by the detailed router, which ended with none, and were
not analysed. Most DRC markers lie along the memory's west edge near (61, 200) um.

The alignment-time check that was added to the bench afterwards (82dece0) catches survivor 14 by hand and
with the tool's own mutated netlist, but this run's mutant check did not include it, so the figure stays at
23 of 30.

The project's clock check on the final database (``make clocks-lane_partition PARTITION_CLOCK_STAGE=9_final``)
passes. The scan shift simulation on the final netlist passes with 8 chains and 12,705 flip-flops.

.. list-table:: Partition clock trees on the final database, SS with derates (ps)
   :header-rows: 1

   * - Clock
     - Insertion from the pin, at most
     - Skew
     - Limit
   * - rx_clk
     - 168.7
     - 35.6
     - 350 and 80
   * - tx_clk
     - 145.9
     - 31.6
     - 350 and 80
   * - core_clk
     - not checked
     - 13.6 without derates
     - 20 (share of the skew budget)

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

The second run was made with ``--record``, which wrote ``runs/signoff.csv``.

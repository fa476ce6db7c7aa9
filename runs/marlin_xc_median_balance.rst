Top: tree balance on the median, and a global route that is not timing-driven
==============================================================================

These runs continue ``marlin_xc_partition_trunk.rst``: the top against the views of the partition rebuilt with
its memory on the east edge, in a build folder of its own, at eight threads. The top's placement (5_place) is
that of 0797333. Each change below was committed before the run that used it.

Diagnosis: the register tree's spread at global route
-----------------------------------------------------

The tree of fad0376 (6_cts.odb) was routed globally in a session of its own with the stage's settings, and
core_clk's arrival at every register clock pin was listed with placement and with global-route parasitics (test_mode
at 0, SS). The 176 ps spread of the earlier record is a tail, not the body, of the distribution::

    arrival (ps)   560-580  580-600  600-620  620-640  640-660  660-680  680-700  700-740  740-
    clock pins        4627    16596      919       37       12       16        2        1     2

21,223 of the 22,510 top register clock pins (all clocks) lie within 40 ps. The tail sits behind a few leaf
clusters of 30 flip-flops that span up to 130 um along the band (clknet_leaf_556_clk from x = 635.7 to
766.2 um, 572.7 ps at its buffer's input and 620.2 to 743.0 ps at its flip-flops) and one net of the tree's
long-wire repair (net7772, 675.8 to 681.9 ps). The balance compared the middle of the top's range, 655 ps,
with the partitions' 616 ps, and took two delay buffers off the register tree; the bulk of the top's registers
was in fact 25 ps before the partitions', so setup from the partitions into the top got worse (-245.3 to
-305.2 ps at SS).

Change (d23e08c): ``balance_partition_tree`` balances the median of the top registers' arrivals against the
partition pins plus the middle of the partition's view latency.

Diagnosis: overflow in one column at global route
-------------------------------------------------

With the median the tree's balance put nine delay buffers in front of the register tree (seven before), and
after the tree's repair setup was -92.9 ps at SS (43 endpoints; -129.5 ps before) with hold +11.5 ps at SS and
+6.6 ps at FF. The global route of that tree then stopped the stage::

    global_route: 3002 tracks of overflow

The two-dimensional congestion report held 19 gcells, 18 of them in one column at x = 348.8 um, y = 250.8 to
260.5 um, each with 176 to 178 tracks over::

    violation type: Vertical congestion
        srcs: net:net7777
        comment: capacity:24 usage:200 overflow:176

net7777 is a two-pin clock net between two buffers of the tree repair (wire7794 at x = 280.4 um, wire7793 at
354.5 um). The layer table of the same route showed 346 tracks over in all (M6 201, M7 143). Two tries in the
flow did not clear it:

- Taking the tree's double-spacing rule off the net (333afcc): 3,002 tracks again.
- Taking out the net's driving buffer with ``remove_buffers``: the report kept the column with 3,002 tracks
  and no net in it, while the layer table showed none.

Change (f268ff4): ``top_route_guard.tcl`` judges both global-route sessions by the total of the router's final
layer table, which the detailed router follows. It stops the stage over ``GRT_OVERFLOW_LIMIT`` or when it cannot
read the table, and prints the report's sum beside it. It was seen to stop on output without a layer table.

With the guard, the stage went on (346 tracks in the table) into its electrical repair, which then ran for
70 minutes without ending its first iteration. Stack samples of the process showed it in the router's
incremental route, which ran its maze passes again (``FastRouteCore::mazeRouteMSMD``, ``getOverflow2Dmaze``)
after each change of the resizer. The same tree was routed twice more, side by side, in sessions that loaded
both corners and the constraints as the stage does:

.. list-table:: Global route of the tree of d23e08c
   :header-rows: 1

   * - Critical-net share
     - Layer table overflow
     - Report overflow
     - Runtime
   * - router default
     - 346 (3 H, 3 V at most in a gcell)
     - 3,002
     - 5 min 34 s
   * - 0
     - 0
     - no report (no congestion)
     - 5 min 32 s

A session without timing, where the router sets the share to 0 itself, also wrote no report.

Change (f75428e): the top's global routes are not timing-driven (``-critical_nets_percentage 0``). The repair
after the route sees the routed parasitics.

Run: global route of f75428e
----------------------------

- Global route: no overflow in the layer table (M2 31.7%, M4 29.6%, M6 24.3%, M7 3.3%) and no report.
- Before the repair: core_clk setup -171.9 ps at SS (1,321 endpoints; -245.3 ps on fad0376 and -315.1 ps on
  f5ff91d), hold -3.8 ps at SS and -32.7 ps at FF (-86.3 ps on fad0376). 1,823 pins over the slew limit (1,916).
- Balance with the routed parasitics: top registers 606.9 to 741.2 ps, median 627.3 ps; partition pins 390.3 to
  393.0 ps; the trees 10.4 ps apart. One delay buffer came off the register tree, which left them 9.8 ps apart
  the other way; the design was routed again from scratch with no overflow. Setup -175.1 ps at SS, hold -5.8 ps
  at SS and -31.7 ps at FF.

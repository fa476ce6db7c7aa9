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

Diagnosis: the repair at global route
-------------------------------------

The stage then repaired with the routed parasitics kept live, and its ``repair_design`` had not ended its first
iteration after 28 minutes, although the route had no overflow now. Stack samples showed each change of the
resizer routed again by the global router (``GlobalRouter::updateDirtyRoutes``), and each such route scanning the
whole grid (``FastRouteCore::getOverflow3D``, ``getOverflow2Dmaze``, ``check2DEdgesUsage``). The run was stopped.

A session of its own read the same tree, wrote the routed estimate as SPEF for each corner
(``estimate_parasitics -global_routing -spef_file``), made a placement estimate, read the SPEF back over it, and
repaired. Only the nets that the repair changes then take a placement estimate:

.. list-table:: Repair against the routed estimate read back from SPEF, tree of d23e08c
   :header-rows: 1

   * - Step
     - Time
     - Worst slack at SS, all groups (ps)
     - Pins over the slew limit
   * - routed estimate, live
     -
     - -394.1 setup, -32.7 hold
     - 1,823
   * - placement estimate alone
     -
     - -120.7 setup, -67.1 hold
     - 11
   * - routed SPEF over the placement estimate
     - 175 s to write and read
     - -258.0 setup, -49.5 hold
     - 1,743
   * - repair_design (20% slew, 10% capacitance margin)
     - 49 s, 1,610 misses found
     - -132.6 setup
     - 34
   * - repair_timing -setup
     - 315 s
     - -120.8 setup
     - 34
   * - repair_timing -hold
     - 390 s
     - -120.8 setup, +10.0 hold
     - 34

The worst slack of all groups is scan_clk's in the flow's own mode. Six clock-mux nets whose names hold a ``/``
(``clone_1_u_apb_clock_mux/_3_`` and others) are written to the SPEF without the escape and are not found when
it is read (STA-1650), so they keep the placement estimate: scan_clk's setup reads -272.5 ps from the SPEF and
-409.0 ps live. core_clk's reads -172.7 ps from the SPEF and -175.1 ps live at SS, and its hold -31.7 ps at FF
in both.

Change (638b329): the global-route stage repairs against the routed estimate read back from SPEF.

Run: global route of 638b329
----------------------------

The stage ran from the saved tree (6_cts.odb of d23e08c) in 36 minutes at eight threads, both of its sessions
included. Its own lines::

    global_route: 0 tracks of overflow in the layer table, 0 in the congestion report
    global_route slow  core_clk  setup WNS   -171.9 TNS   -63040.4 failing   1321 endpoints  48823
    global route balance: top registers 606.9 to 741.2 (median 627.3), partition pins 390.3 to 393.0, short by 10.4 ps
    global route balance: 1 delay buffer steps, 8 in front of the register tree, 0 in front of clkbuf_partition_root, short by -9.8 ps
    routed spef slow  core_clk  setup WNS   -172.7 TNS   -54566.7 failing   1188 endpoints  48823
    global_route: 34 pins over their slew limit, 0 over their capacitance limit after repair_design
    global_route repair: electrical cells 1446, setup cells 18, hold cells 2229
    repaired slow  core_clk  setup WNS   -154.0 TNS    -4996.3 failing     43 endpoints  48823

The legalized result, routed from scratch in the stage's second session::

    global_route: 290 tracks of overflow in the layer table, 1420 in the congestion report
    repaired_route slow  core_clk  setup WNS   -179.0 TNS   -23288.4 failing    774 endpoints  48823
    repaired_route slow  core_clk  hold WNS      7.3 TNS        0.0 failing      0 endpoints  48823
    repaired_route fast  core_clk  hold WNS    -31.5 TNS     -319.2 failing     29 endpoints  48823
    repaired_route: 155 pins over their slew limit, 1 over their capacitance limit
    Design area 189499 um^2 62% utilization.

The overflow is on M4 (2 tracks), M6 (119) and M7 (169), under the GRT_OVERFLOW_LIMIT of 500. Setup's total fell from
-63,040 to -23,288 ps, while the worst stayed near -175 ps: the repair judged the nets that it changed with
placement parasitics, which are faster than the routed ones.

.. list-table:: The top at global route
   :header-rows: 1

   * - Build
     - Setup at SS before repair (ps)
     - After repair, routed again (ps)
     - Hold at FF after repair (ps)
     - Layer table overflow (tracks)
   * - f5ff91d
     - -315.1
     - (routed in detail: -362.6 at sign-off)
     - (-77.7 at sign-off)
     - 236
   * - fad0376
     - -245.3
     - not reached
     - not reached
     - 0
   * - 638b329
     - -171.9
     - -179.0 (774 endpoints)
     - -31.5 (29 endpoints)
     - 290

The worst setup path at the end of the stage starts at partition 7's ``rx_lane_locked[4]``. Its clock reaches
the partition pin at 391.7 ps, and the output leaves the partition 571.6 ps later, as its slow view gives. It
crosses the band to client B's status register through five BUFx16f wire buffers (334 ps). The capture
register's clock arrives at 538.3 ps, 68.8 ps before the median of the top's registers at the balance
(607.1 ps)::

    391.7  391.7   clock network delay (propagated)
    571.6  963.3 ^ g_partition[7].u_partition/rx_lane_locked[4] (lane_partition)
     51.7 1291.0 v u_control/u_status_b/wire1642/Y (BUFx16f_ASAP7_75t_SL)
     ... four more BUFx16f ...
     24.0 1674.4 ^ u_control/u_status_b/_687_/Y (AO222x2_ASAP7_75t_SL)
    538.3 1538.3   clock network delay (propagated)
   -179.0          slack (VIOLATED)

Not done in these runs: the top was not routed in detail, so it has no final database, GDS, or sign-off run on
this build. Its last routed database is still that of ``marlin_xc_route_passes.rst`` (9e6ac58). The scan_clk
figures in the flow's own mode (-262.8 ps setup at SS) are those of a mode that no sign-off mode has (test_mode
free). They were not analysed.

.. image:: marlin_xc_median_balance.png

The picture is of 7_grt.odb of this run (``flow/scripts/save_image.tcl``, IMAGE_STAGE=7_grt).

Shift-mode lane clock latency, the post-route repair stage, and sign-off's timing checks on the de01cf7 top
============================================================================================================

Runs on the top laid out on de01cf7 (``marlin_xc_band_registers.rst``), whose final database, GDS and SPEF did
not change; the flow's stages for this layout are those of de01cf7. Sign-off ran with the constraints of
f4fceef, whose form 63d5740 replaced (below).

Lane clock latency in shift
---------------------------

In shift a partition's lane registers take scan_clk through the partition's own test clock muxes from its
``scan_clk`` pin, while its timing views, written in func, hang them on the ``rx_clk`` and ``tx_clk`` pins.
Sign-off's shift mode declares scan_clk on the lane clock ports with no latency, so those registers launch at
the port's own arrival: on de01cf7 the SerDes outputs miss output hold by up to 631.8 ps at SS.

f4fceef gave each lane clock port, as early and late source latency, the earliest and latest difference
between the scan_clk arrival at the ``scan_clk`` pins of the partitions that it clocks and its own arrival at
their lane clock pins, measured in the session (one corner loaded; ideal arrivals read as zero from 8b7a27d).
In an OpenROAD session on sign-off's database and SS parasitics of de01cf7, in shift (``report_checks`` to
``serdes_tx_data0*`` and from ``serdes_rx_data0*``)::

    clock source latency  351.9   tx_clk_a, early (the least of its four partitions' differences)
    clock source latency  639.3   rx_clk0, late (partition 0's scan_clk pin at 662.2 ps, its rx_clk pin at 22.9 ps)
    serdes_tx_data0[26]   output hold  -279.5 ps   (launch 776.0, required 1,055.4 at the mean core tree arrival)
    serdes_rx_data0[46]   input hold   +547.2 ps

Sign-off's slack check with these constraints (below) read the shift output hold at the SerDes outputs as
-304.4, -267.6 and -250.0 ps at SS, TT and FF (516, 523 and 530 of 1,188 endpoints), against -631.8, -530.2
and -478.6 ps with the ports at zero latency. But its sdc check rejects the form, in an early run of the top
on the netlist of 3618ab1::

    FAIL  sdc          33 of 34 items passed
            fail read/shift: rx_clk0, rx_clk1, rx_clk2 and 7 more: set a source latency on the clock, not on a pin or port

so 4a16435 put the lane clock ports back at zero latency. 63d5740 then gives each lane clock port a clock of
its own in shift, ``scan_clk_PORT``, with scan_clk's waveform and uncertainty, and puts the measured latency on
that clock. In the early run of the same netlist it passes sdc (34 of 34), constrained (19 of 19) and
exceptions (3 of 3). In an OpenROAD session on de01cf7 at SS in shift it gives the same latencies (tx_clk_a
early 351.9 ps), the same worst hold (-304.4 ps at the SerDes outputs) and +38.4 ps of worst setup. Sign-off's
crossings check passes with it on de01cf7 (``signoff run --only crossings`` on 63d5740, 16 of 16; it searches
func only, since shift only shifts scan chains). ``signoff run --only slack,clocks,sdc`` on ac5a931 was stopped
after 30 minutes, before its checks reported; the hold and setup reports that its sessions wrote for shift
read -304.4, -267.6 and -250.0 ps of hold at SS, TT and FF (``serdes_tx_data6[26]`` at SS) and +38.4 ps of
setup at SS, as with the port form.

The scan_clk port reaches the core clock mux of de01cf7 through its own buffered tree at 592 ps, and the top's
registers through the core tree at about 1,047 ps; the partitions' scan_clk pins hang on the port's tree,
partition 0's at 662.2 ps. The lane registers of the partitions therefore launch long before the top's in
shift whatever the model, which is a miss of this layout: the RTL change that puts the partitions' scan_clk
pins on the core tree (``marlin_xc_shift_clock_grt.rst``) mends it. That layout needs the same modelling,
since its views still hang the lane registers on the lane clock pins.

Repair stage with buffers
-------------------------

The swap ECO of de01cf7 keeps every wire and so repairs neither the slew nor the hold misses of the route's
extracted parasitics, nor the router's 881 markers. A repair stage was added after it (0cf07c6): it runs
``top_eco_route.tcl`` without ``ECO_ROUTE_SWAPS_ONLY`` in a folder of its own, on a copy of ``8_eco.odb`` as
its routed input, and ``top_final.tcl`` makes the final database from its result. It was run four times from
the same database at twelve threads. Its repair was the same in each, in the flow's mode at both corners with
the route's own SPEF::

    before repair, 1451 pins over their slew limit, 0 over their capacitance limit
    worst slack max -442.6, min -31.9
    [INFO RSZ-0039] Resized 472 instances.
    [INFO RSZ-0038] Inserted 1391 buffers in 2042 nets.
    after repair_design, 360 pins over their slew limit, 0 over their capacitance limit
    [INFO RSZ-0032] Inserted 857 hold buffers.   (RSZ-0064: not every hold check within the margin)
    worst slack max -441.7, min -12.5
    2720 new or resized cells, 5786 of their nets routed again

(The worst setup slack of the flow's mode is on the scan enable's string of slew buffers, which sign-off holds
by case analysis.) None of the four reached its detailed route. Each stopped in the incremental global route,
which was still maze routing (``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``,
read from the running process) when the try was stopped:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed again
     - Rounds against congestion
     - Stopped after
   * - 1 (0cf07c6)
     - 7,644: the repair's and those within 1 um of the 881 markers
     - 50 (the default)
     - 35 minutes
   * - 2 (fed677a)
     - 7,644
     - 10
     - 25 minutes
   * - 3 (f881304)
     - 7,644
     - 1
     - 23 minutes
   * - 4 (2749c83)
     - 5,786: the repair's alone (``ECO_ROUTE_MARKERS=0``)
     - 1
     - 32 minutes

The stage stays in the Makefile with its flags described there, and is off for the top (66ef603), whose final
database is again made from ``8_eco.odb``. Why the incremental global route does not end was not found. The
global route of this layout ended with 239 tracks of overflow, and the incremental route starts from that
usage. The layout of the shift clock change, whose global route ends with no overflow, is where the stage is
to be tried next.

Sign-off on de01cf7 with the lane clock latency
-----------------------------------------------

``signoff run --only lock,design,size,structure,equiv,crossings,placement,macros,grid,power,ir,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4`` on 66ef603 (constraints of f4fceef), on
the final database, GDS and SPEF of de01cf7, took about an hour::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed      1.4067e+05 cells (at most 60000), buffers and ties aside
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        14 of 14 items passed
    PASS  crossings    16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    OPEN  electrical   6 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        32 of 42 items passed
    PASS  corners      11 of 11 items passed

The run was stopped after 90 minutes, before its clocks, sdc, constrained and exceptions checks reported:
their sessions had begun on two forms of the constraints, since the port form was reverted while they ran.

The slack and electrical items read as on de01cf7 (``marlin_xc_band_registers.rst``) but for the shift output
hold above: func setup -148.4 ps at SS (102 of 50,350 endpoints, ``g_partition[3]`` ``tx_fill[19]`` into
``u_egress/scheduler/pace_held[0]``); func hold -11.8, -24.2 and -31.9 ps at SS, TT and FF (4, 11 and 54
endpoints, ``u_control/u_time_base/time_gray[61]`` into the scan input of ``u_egress/distributor/block[0][58]``);
shift hold -12.1 ps at SS (``framer_map_a_count[4]`` into ``u_mapper_a``) and -24.2 and -31.9 ps at TT and FF;
1,438, 326 and 252 pins over the slew limit at SS, TT and FF, worst ``u_egress/scheduler/_4352_/A1`` 0.667 ns;
and 1,024 SerDes data ports with no buffer. The macros check, open on 2200c8a, passes on this layout.

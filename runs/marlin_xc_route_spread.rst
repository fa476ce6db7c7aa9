Top routed in one pass on the spread placement, and its layout and timing checks
================================================================================

The top of ``marlin_xc_spread.rst`` (f5ff91d: density 0.35, clock nets above the leaves on M6 and M7, repair
at global route) was routed in detail from its saved global route, taken to its final database and GDS with
the partition's final GDS merged in, and put through the layout and timing checks of ``signoff``. The build
folder and global route are those of f5ff91d; the route stage ran on 2fd816e and afb1148, whose changes touch
only the route stage's thread counts and the partition.

Detailed route
--------------

The router ran at eight threads and stopped after its first pass, as the flow sets for the top
(``DETAILED_ROUTE_END_ITERATION=0``). Two earlier tries beside the partition's router were stopped by the
kernel for memory (25.9 GB at eight threads and 25.8 GB at five, beside the partition's 22.8 GB), and a third
was stopped by hand when the partition's eco started its own router. The top now routes after the
partition's route. From the router's log::

    [INFO DRT-0194] Start detail routing.
        Completing 10% with 7170 violations.
        Completing 50% with 73347 violations.
        Completing 100% with 101120 violations.
    [INFO DRT-0199]   Number of violations = 120525.
    [INFO DRT-0267] cpu time = 05:53:46, elapsed time = 00:47:07, memory = 28559.15 (MB), peak = 32081.20 (MB)

That is 120,525 violations, against 186,321 after the first pass of the densely placed top (28225d2). By
layer in the router's report (which keeps at most 10,000 markers of each type, 55,765 of them here): M2
17,447, M4 13,859, M3 11,989, M5 3,280, V3 3,152, V4 2,597, M6 1,778. They lie along the band above the
partitions, y = 200 to 280 um, and across its whole width; the densest 40 um squares are at x = 560, 120 and
160 um (2,622, 2,341 and 2,098 markers).

.. image:: marlin_xc_route_spread.png

Sign-off checks
---------------

``signoff run signoff/marlin_xc.toml --only lock,design,size,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,structure,equiv,crossings,lvs,power,ir -j 6``
on the final database of this build and the partition's final views and GDS of 2fd816e (before the eco's
slew swaps of afb1148). drc, rtl, bench, coverage, gatesim, mutants and levels were left out for time: the
RTL is unchanged since the freeze, drc takes most of a top's run, and rtl needs the machine to itself.
Results as far as the run had reached when this record was written (it was then stopped for time):

    PASS  lock, design, structure, equiv, placement, grid, parasitics, corners
    OPEN  size         1 of 2 items passed (139,560 cells against 60,000, the pending row)
    FAIL  crossings    14 of 16 items passed
    OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 2933 pins over; worst u_egress/scheduler/_4594_/A1 0.5943 ns (at most 0.32)
        fail slew/func/TT: 345 pins over; fail slew/func/FF: 237 pins over (the same in shift)
        fail port_buffers: 1024 ports meet logic with no buffer or pad between: serdes_rx_data0[0], ...
    OPEN  slack        30 of 42 items passed
        fail setup/func/SS: -0.37318 ns, g_partition[3].u_partition/rx_head_more[0] to
             u_reorder_a/pop[10]$_SDFF_PP0_/D; 1864 of 49778 endpoints miss
        fail hold/func/SS: -0.013787 ns; 11 of 49361 endpoints miss
        fail setup/func/TT: -0.20627 ns; fail setup/func/FF: -0.11518 ns
        fail hold/func/TT: -0.061067 ns; fail hold/func/FF: -0.091008 ns, 739 endpoints
        fail output_hold/shift/SS: -0.5607 ns, 528 of 1188 endpoints
        fail hold/shift/SS: -0.38731 ns, 649 endpoints

macros, routing, lvs, power, ir, clocks, sdc, constrained and exceptions had not reported when the run was stopped after 90 minutes,
and the run was stopped; they have no result from this build.

Against the first routed top (whole run on 1595a70, 28225d2 databases): func setup at SS -553.9 to -373.2 ps
(3,896 to 1,864 endpoints), slew at SS 5,854 to 2,933 pins.

The worst setup path is the one found at global route: partition 3's ``rx_head_more[0]`` into client A's lane
reorder (``u_reorder_a/pop[10]``). The worst shift-mode output hold is partition 3's ``serdes_tx_data[43]`` to
``serdes_tx_data3[43]`` (-560.7 ps at SS), as on the first routed top (-650.3 ps).

A crossing that the first routed top did not have fails: in func mode ``scan_out[79]`` is fed from
``u_control.u_apb_regs.snapshot_sec_held[29]``, an apb_clk register that the scan stitching of this build
placed last on chain 79, while the SDC times every ``scan_out`` port against core_clk in func mode. The
second failing item is the partitions' ``scan_out`` entry, which ``u_control.u_apb_regs.set_sec`` no longer
matches. Whether chain 79 holds flip-flops of more than one clock tree was not checked; neither the
stitching nor the entries were changed.

Not run
-------

Flat timing, flat clocks and the Gray-bus check (``make flat-checks``) were not run on this build, and the
top's scan shift simulation on its final netlist was not run. The top's whole ``signoff`` run, with drc,
rtl and levels, was not made.

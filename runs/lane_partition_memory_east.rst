Partition memory on the east edge, judged at global route
=========================================================

The partition's memory stood flush with the north-east corner of the core, and ``place_ports`` keeps pins off
an edge where a macro lies against it. The 994 core-side pins and core_clk therefore shared the north edge
west of the memory, x = 20 to 70 um of the 95 um edge, and the partition's route stalled at spacing markers
under them (``lane_partition_route_stall.rst``). At the top, every one of the eight partitions brings its
pins into the band through that same 50 um window.

The memory now stands flush with the east edge, with its top at ``MEMORY_TOP`` (0.75) of the core height. Its
centre is at y = 142.6 of 206.8 um, so it stays in the north third with its pins facing the logic, and the
north edge is free along its whole width. Both builds were run from synthesis to global route at four threads
in their own build folders, with the committed flow otherwise unchanged; a second try with the top of the stack
at 0.85 was also routed globally.

North-edge pins by 10 um of x, at the floorplan::

    x (um)       20-30  30-40  40-50  50-60  60-70  70-80  80-90  90-100
    north-east     151    243    243    243    114
    east, 0.75     110    187    243    243    163     39      0       9

.. list-table:: Global route, slow corner
   :header-rows: 1

   * - Memory
     - Overflow (tracks)
     - Wire length (um)
     - core_clk setup (ps)
     - core_clk hold (ps)
   * - north-east corner (the built partition)
     - 1
     - 567,040
     - +20.5
     - +20.0
   * - east edge, top at 0.75
     - 0
     - 539,163
     - +40.8
     - +21.8
   * - east edge, top at 0.85
     - 7
     - 570,138
     - +26.0
     - +27.5

The pin placer still gathers most pins over the logic that they serve, but the window is 20 um wider and the
densest columns no longer meet the memory's keep-out. ``make check-floorplan-lane_partition`` passes every
rule on the placed experiment, memory_place among them.

.. image:: lane_partition_memory_east.png

The top
-------

The top was synthesized, floorplanned and placed against the views of this partition's global route, in its
own build folder at four threads, and routed globally without its clock tree (``flow/scripts/grt_probe.tcl``).
The placed top of the built flow went through the same probe.

.. list-table:: Top, placement and global-route probe at SS
   :header-rows: 1

   * - Partition memory
     - core_clk setup at placement (ps)
     - Overflow, layer table (tracks)
     - Overflowed gcells in the report
     - Wire length (um)
   * - north-east corner (the built top's placement)
     - -31.8
     - 110
     - 28 (34 tracks)
     - 3,296,434
   * - east edge, top at 0.75
     - -21.2
     - 81
     - 1 (2 tracks)
     - 3,233,810

The built flow's own overflow figure (``global_route: N tracks of overflow``) adds up the congestion
report's gcells, which the router writes for the two-dimensional grid, and so reads lower than the layer
table's total. Both are given here.

Not done
--------

The experiment was not routed in detail, and the top was not given its clock tree against these views. The
built partition and its sign-off run keep the north-east memory.

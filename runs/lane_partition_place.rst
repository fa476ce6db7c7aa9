Lane partition through placement
================================

``lane_partition`` (receive side with ``RX_ELASTIC_DEPTH`` 12) is taken from synthesis through floorplan,
power grid, scan swap, chain stitching and placement with ``make place-lane_partition``. Timing is at SS with
5% OCV, placement parasitics and ideal clocks, in mode ``func``, from ``make timing-lane_partition``. This
run decided that the placed partition is good enough to give the top its views.

.. image:: lane_partition_place.png

The picture shows the placed cells in grey and the memory (``receive.deskew.memory.u_ram``) with its halo in
the north-east corner. The straps and the M6 supply pins are left out.

Results
-------

The first run placed the RTL before ``rx_pop`` was driven from a register of the top. The second placed the
RTL that adds that register and the ``rx_head_more`` outputs, with 350 ps of outside delay on ``rx_pop``. The
placement script is the same for both, and no setup repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells after synthesis
     - 63,557
     - 63,597
   * - cells after placement, without taps and tie cells
     - 62,225
     - 62,392
   * - SLVT share of those cells
     - 2.0% (1,232)
     - 2.1% (1,307)
   * - outline
     - 95.5 by 168.8 um
     - 95.5 by 168.8 um
   * - synthesized cells over core less memory
     - 55.9%
     - 56.0% (8,398 um\ :sup:`2`)
   * - placed cells over core less memory
     - 63.2% (9,476 um\ :sup:`2`)
     - 63.2% (9,489 um\ :sup:`2`)
   * - scan flip-flops, chains
     - 12,705 on 8 chains of 1,508 to 1,608
     - 12,705 on 8 chains of 1,508 to 1,608
   * - core_clk setup WNS, TNS
     - -67.3 ps, -2,787.5 ps (57 endpoints)
     - +90.2 ps, 0
   * - rx_clk setup WNS
     - +908.5 ps
     - +950.4 ps
   * - tx_clk setup WNS
     - +749.1 ps
     - +885.8 ps
   * - hold WNS (core_clk, rx_clk, tx_clk)
     - +11.8, +12.7, +39.8 ps
     - +12.0, +12.2, +40.1 ps

The chains are 1,608 flip-flops each for chains 0 to 3, 1,606 for chain 4 (core_clk), 1,580 and 1,579 for
chains 5 and 6 (rx_clk) and 1,508 for chain 7 (tx_clk). Legalization moved cells 0.3 um on average and 12.3 um
at most.

Cause and fix
-------------

In the first run every failing endpoint started at ``rx_pop``. The port took 600 ps of outside delay, like
the other core-side inputs, and the pop then fanned out to the lane head registers::

    600.0  600.0 v input external delay
     31.9  807.0 v place4278/Y (BUFx6f_ASAP7_75t_L)
    172.2  979.2 v _075383_/Y (AND2x2_ASAP7_75t_R)
           1001.0   data arrival time
            933.7   data required time
            -67.3   slack (VIOLATED)

The top now drives ``rx_pop`` from a register, so the port has 350 ps of outside delay and the pop keeps the
rest of the cycle for its fanout. The same path now has 99.5 ps of slack::

    350.0  350.0 ^ input external delay
     99.9  501.5 ^ _075474_/Y (AND2x2_ASAP7_75t_SL)
    122.0  623.5 v _075783_/Y (NAND2x1_ASAP7_75t_R)
     87.8  711.4 v place4311/Y (BUFx2_ASAP7_75t_L)
            833.4   data arrival time
            932.9   data required time
             99.5   slack (MET)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Setup slack (ps)
   * - core_clk
     - ``receive.deskew.lanes[2].lane_head.head_more``
     - output ``rx_head_more[2]``
     - +90.2
   * - core_clk, from ``rx_pop``
     - ``rx_pop[0]``
     - ``receive.deskew.lanes[0].lane_head.head[19]``
     - +99.5
   * - core_clk, register to register
     - ``receive.deskew.back_time[8]``
     - ``receive.deskew.refill[78]``
     - +172.0
   * - rx_clk
     - ``receive.lock.offset_lane[2]``
     - ``receive.lock.entry_position[4]``
     - +950.4
   * - tx_clk
     - ``transmit.lanes[2].fifo.read_count[1]``
     - ``transmit.gearbox.block[3]``
     - +885.8

The worst core_clk output is the new ``rx_head_more[2]``. Its register also feeds the head logic, and the
inverter after its QN output drives three loads with a slew of 177 ps, which leaves 90 ps of the 370 ps that
the partition keeps for an output.

Views for the top
-----------------

The views are written from ``5_place.odb`` with ``make views-lane_partition``, one corner a session, in mode
``func`` and without ``set_driving_cell``. The partition has no clock tree yet, so its clocks are ideal in the
views.

``write_timing_model`` takes its clock tree path arcs from the arrivals through the unbuffered clock nets,
even with ideal clocks. The earlier views therefore gave rx_clk 7.0 to 9.3 ns of insertion, through the test
clock mux that drives every rx_clk register, and core_clk a pin capacitance of 3.8 pF, the sum of every
register's clock pin. ``flow/scripts/abstract.tcl`` now gives core_clk a root buffer in its session's copy of
the database, sets the clock tree path arcs to zero after writing and names the ideal clocks in each
Liberty's comment. It stops on a source stage after placement, since such a database has a tree.

.. list-table::
   :header-rows: 1

   * - Slow view
     - Before
     - After
   * - rx_clk clock tree path, min and max (rise)
     - 6,965 and 9,329 ps
     - 0 and 0 ps
   * - core_clk pin capacitance
     - 3.8 pF
     - 1.16 fF
   * - ``rx_head_more`` arcs
     - none (port absent)
     - clock-to-output from core_clk, 244 to 476 ps

The LEF has the five ``rx_head_more`` pins, and each Liberty has a core_clk arc for every one of them. All
three Liberty files load in OpenSTA. The clock-to-output of ``rx_head_more[0]`` at the smallest load is 244 ps
slow, 164 ps typical and 120 ps fast, and the setup of ``rx_pop[0]`` in the slow view is 489 ps of the 620 ps
that its budget leaves.

Flow changes
------------

The picture of the placed partition showed only the supply pins and the memory, because cells less than about
one pixel high are not drawn. ``flow/scripts/save_image.tcl`` now renders at 0.08 um a pixel without M6 and
scales the picture to 550 pixels high.

Sign-off's port rule for the core side asked for at least 600 ps of outside delay on every input, and the
early run on this placement failed on the 350 ps of ``rx_pop``::

    FAIL  sdc          24 of 25 items passed, 249 s
            fail input_delay/func: rx_pop[0], rx_pop[1], rx_pop[2] and 2 more: [0, 0.35] ns as written at SS (min at most 0, max at least 0.6)

``signoff/lane_partition.toml`` now gives ``rx_pop`` its own entry, and ``make early-lane_partition`` passes
(``PASS  sdc          25 of 25 items passed``).

Faults found in the first run
-----------------------------

Repair and port buffering add cells after the grid's ``global_connect``, and the placed database left their
supply pins open (``FAIL func supply_pins: 7300 supply pins off VDD and VSS``). Placement now runs
``global_connect`` after detailed placement.

``make floorplan-check`` printed ``Nothing to be done``, because its pattern rule was declared phony and make
skips implicit rules for phony targets. The rule is now a static pattern rule.

The chain rule of ``scripts/check_floorplan.tcl`` walked each flip-flop's clock net to its root, about 5,000
pins a step before the clock tree, and had not finished after several minutes. The root is now kept per
clock net.

Checks
------

``make flow-check`` passed in the modes ``flow``, ``func`` and ``shift`` (legal cells, the memory on its grid,
no open supply pin, no unconstrained input). ``make floorplan-check`` passed every rule, with 63.2% placed
utilization against the limit of 65%.

Not checked
-----------

Clock tree, routing, hold at the fast corner and the full sign-off run were not reached, so the views carry
ideal clocks and placement parasitics. The memory views are typical-corner only, so figures near the memory
are estimates. Each test clock mux is synthesized to an ``AND2x2`` and an ``AO21x1``, and the ``AO21x1``
drives every register of its lane clock until the tree is built. In the flow's own mode the clock gating check
of the ``AND2x2`` on ``test_mode`` reads -4,983.5 ps of hold. That check does not exist in ``func`` or
``shift``, but hold repair after the clock tree must not act on it. The cell count is 2.4 times the estimate
of 26,000 in the specification, and the outline grows with it.

Lane partition through placement
================================

The first run of ``lane_partition`` on its complete RTL (receive side with ``RX_ELASTIC_DEPTH`` 12) went
through synthesis, floorplan, power grid, scan swap, stitching and placement with ``make ci``. Timing is at
SS with 5% OCV, placement parasitics and ideal clocks, in mode ``func``.

.. image:: lane_partition_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 63,557 (8,932 um\ :sup:`2` with the memory, 8,390 um\ :sup:`2` without)
   * - outline
     - 95.5 by 168.8 um
   * - utilization of the synthesized cells
     - 55.9%
   * - utilization after scan swap and repair
     - 63.2% (9,476 um\ :sup:`2`)
   * - scan flip-flops, chains
     - 12,705 on 8 chains of 1,508 to 1,608
   * - core_clk setup WNS, TNS
     - -67.3 ps, -2,787.5 ps (57 endpoints)
   * - rx_clk setup WNS
     - +908.5 ps
   * - tx_clk setup WNS
     - +749.1 ps
   * - hold WNS (core_clk, rx_clk, tx_clk)
     - +11.8, +12.7, +39.8 ps

Every failing endpoint starts at ``rx_pop``. The worst path runs from ``rx_pop[0]`` through a net of fanout 61
into the lane head registers of the deskew buffer::

    600.0  600.0 v input external delay
     31.9  807.0 v place4278/Y (BUFx6f_ASAP7_75t_L)
    172.2  979.2 v _075383_/Y (AND2x2_ASAP7_75t_R)
           1001.0   data arrival time
            933.7   data required time
            -67.3   slack (VIOLATED)

The port takes 600 ps of its 970 ps as outside delay, so the head needs a register on ``rx_pop`` before the
pop fans out, as the interface manual requires of every core-side input.

Faults found in the flow
------------------------

Repair and port buffering add cells after the grid's ``global_connect``, and the placed database left their
supply pins open. The flow check showed it on the first placed database (``FAIL func supply_pins: 7300
supply pins off VDD and VSS``). Placement now runs ``global_connect`` after detailed placement.

``make floorplan-check`` printed ``Nothing to be done``, because its pattern rule was declared phony and make
skips implicit rules for phony targets. The rule is now a static pattern rule.

The chain rule of ``scripts/check_floorplan.tcl`` walked each flip-flop's clock net to its root, about 5,000
pins a step before the clock tree, and had not finished after several minutes. The root is now kept per
clock net.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - open supply pins after placement
     - 7,300
     - 0
   * - ``make floorplan-check``
     - not run
     - 25 s, every rule passes
   * - scan chain rule
     - stopped after 5 minutes
     - within the 25 s above

Not checked
-----------

Clock tree, routing, hold at the fast corner and the full sign-off run were not reached. The memory views are
typical-corner only, so figures near the memory are estimates. The cell count is 2.4 times the estimate of
26,000 in the specification, and the outline grows with it.

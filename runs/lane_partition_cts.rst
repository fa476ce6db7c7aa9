Lane partition clock tree and global route
==========================================

The clock trees of ``lane_partition`` are built on the placed database of commit 00ed43a by
``flow/scripts/cts.tcl``, which writes ``6_cts.odb``, and ``flow/scripts/global_route.tcl`` routes that
database globally into ``7_grt.odb``. Both scripts read the SDC in the flow's own mode and time the slow and
fast corners in one session, with the platform's WC and BC Liberty and the typical memory view in both.
Insertion delay is counted from the partition pin to the register clock pins. Setup and hold are reported per
clock group, and the crossings bounded by ``set_max_delay`` fall in a group of their own.

Clock tree
----------

Each clock gets its own tree from its partition pin. The rx_clk and tx_clk trees start after their test clock
muxes, and scan_clk gets only the three buffers that carry it to the two muxes. The settings are in
``flow/lane_partition/config.mk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
   * - root buffer
     - ``BUFx24_ASAP7_75t_L``, moved to the pin for core_clk
   * - tree buffers
     - ``BUFx12_ASAP7_75t_L``
   * - sink clusters
     - up to 50 flip-flops within 50 um
   * - memory clock pins
     - ``clk0`` and ``clk1`` each on a leaf buffer of their own in the core_clk register tree
   * - repair
     - setup with no margin, then hold with 10 ps of margin, both corners

The memory clock pins are taken off their net before the tree is built, so that the tree builder does not
give the memory a macro tree of its own. Afterwards each pin gets a copy of the leaf buffer that clocks the
nearest flip-flop on the same root, driven from the net above that leaf. The script then sets
``::clock_tree_built``, reads the SDC again, so that the port budgets count from the mean register arrival,
and repairs setup and hold before detailed placement and ``global_connect``.

In the flow's mode ``test_mode`` is left free, and OpenSTA then puts a clock gating check on the ``AND2x2`` of
each test clock mux (-4,983.5 ps of hold at placement). Neither sign-off mode has that check, so both scripts
switch gating checks off with ``sta::set_gated_clk_checks_enabled 0``, which keeps hold repair away from it.

Results
~~~~~~~

Insertion is given as the earliest and latest register with the 5% derates, and the spread also without
them, since the top's skew budget counts the derates apart from the partition's own tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Tree buffers
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Spread SS, FF (ps)
     - Spread without derates SS, FF (ps)
   * - core_clk
     - 8,042 and the memory
     - 184 and 11 dummy loads
     - 162.5 to 215.5
     - 100.8 to 137.9
     - 53.0, 37.1
     - 34.2, 25.3
   * - rx_clk
     - 3,161
     - 77 and 6 dummy loads
     - 218.6 to 271.4
     - 118.7 to 150.3
     - 52.8, 31.5
     - 28.3, 18.1
   * - tx_clk
     - 1,510
     - 36 and 5 dummy loads
     - 202.8 to 256.0
     - 112.6 to 146.1
     - 53.2, 33.5
     - 30.3, 20.7

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - core_clk
     - +75.0
     - +226.8
     - +17.9
     - +7.5
   * - rx_clk
     - +710.0
     - +993.8
     - +29.8
     - +9.5
   * - tx_clk
     - +709.5
     - +953.7
     - +28.8
     - +8.3
   * - scan_clk
     - +2,679.7
     - +4,037.8
     - +28.8
     - +8.3

TNS is 0 in every group at both corners. Setup repair changed nothing, and hold repair added 2,128 buffers for
1,003 endpoints. The cells other than the memory take 9,784 um\ :sup:`2`, or 65.2% of the core less the
memory, against 63.2% after placement. ``report_design_area`` gives 10,326 um\ :sup:`2` and 66%.

The lane clocks are within the specification's 350 ps and 80 ps. The core_clk tree is 171 to 205 ps without
derates at SS, against the plan's aim of about 150 ps, and its spread of 34 ps is over the 20 ps that the
plan's skew budget gives the partition's own tree. The top's tree takes the measured latency in any case, but
the 14 ps over the share must come out of the 15 ps margin of that budget.

Cause and fix
~~~~~~~~~~~~~

The first tree had its core_clk root at the centre of the registers. The SDC drives every input, core_clk too,
from a ``BUFx2``, which then drove the wire from the north pin to that root, and the memory hung on the leaf
net of its nearest flip-flop::

     1   14.5  117.3   58.8   58.8 ^ core_clk (in)
     4   17.1   25.4   51.0  109.8 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
    ...
    32   71.5   89.1   57.4  277.6 ^ clkbuf_leaf_160_core_clk/Y (BUFx12_ASAP7_75t_L)
                77.3   19.2  296.8 ^ receive.deskew.memory.u_ram/clk1 (tpram_128x64)

Each memory clock pin loads 25 fF, as much as a whole leaf of flip-flops, so the memory was the latest sink of
the tree. The root buffer is now moved to the pin after the tree is built, and each memory clock pin gets its
own leaf buffer. The port then drives 2.5 fF in 9.7 ps. Clusters of up to 50 flip-flops in place of 30 took
core_clk from five buffers between pin and register to four.

.. list-table::
   :header-rows: 1

   * - core_clk at SS, after repair
     - Root at the centre, clusters of 30
     - Root at the pin, clusters of 30
     - Root at the pin, clusters of 50
   * - insertion (ps)
     - 221.2 to 294.5
     - 173.9 to 224.4
     - 162.5 to 215.5
   * - spread (ps)
     - 73.3
     - 50.5
     - 53.0
   * - buffers from pin to register
     - 5
     - 5
     - 4
   * - hold buffers
     - 2,289
     - 2,254
     - 2,128

The remaining spread comes mostly from the root's own net. With the root at the north pin, the four buffers of
the next level sit at different distances from it: ``clkbuf_2_3_0_core_clk`` takes 53.4 ps and
``clkbuf_2_0_0_core_clk`` in the south-west 66.2 ps at SS. The leaves of 50 flip-flops take 43 to 53 ps. A
buffer at the centre of the tree, driven from the root at the pin, would feed the four branches evenly for one
more stage of delay. It has not been tried.

Most hold buffers delay the SerDes inputs. Their -min input delay of 0 is taken at the rx_clk pin, while the
registers are clocked about 220 ps after it, so before repair::

    tree slow  rx_clk    hold WNS   -256.6 TNS   -15777.1 failing     64 endpoints   6280
    repaired slow  rx_clk    hold WNS     29.8 TNS        0.0 failing      0 endpoints   6280

Global route
------------

Signals are routed on M2 to M5 and clocks on M4 and M5, the layers that the clock estimate assumes. Global
routing has not yet finished without overflow. Each attempt below ran 50 congestion iterations, the first on
the tree with clusters of 30 and the second on the final tree.

.. list-table::
   :header-rows: 1

   * - Layer adjustments
     - M2 usage
     - M3 usage
     - M4 usage
     - M5 usage
     - Overflow
   * - 0.25 on every layer (the platform's)
     - 60.4%
     - 75.5%
     - 29.7%
     - 34.9%
     - 4,653
   * - 0.2 on M2 and M3, 0.1 on M4 and M5
     - 56.2%
     - 72.3%
     - 25.8%
     - 30.3%
     - 490

Every overflowing cell of the congestion report lies within about 25 um of the memory, between x = 60 and
95 um and y = 120 and 168 um. The memory (25.1 by 21.6 um, at x = 67.4 to 92.5 um and y = 129.6 to
151.2 um) blocks M1 to M4, and only 14.5 um of rows remain between its halo and the north edge, under about
a quarter of the north pins. In the first attempt 2,526 of the 4,653 overflows were on cells of zero capacity over
the memory itself::

    violation type: Horizontal congestion
            srcs: net:_009366_ net:_009717_ net:_035140_ net:_036102_
            comment: capacity:0 usage:4 overflow:4
            bbox = (68.9700, 146.4900) - (69.5400, 147.0600) on Layer -

The third attempt keeps 0.2 and 0.1 and gives the router every track within 20 um of the memory
(``set_global_routing_region_adjustment`` at 0). After its first 50 iterations the router took the double
spacing rule off the core_clk root net (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_core_clk``), which runs from the north pin through that corner, and started another 50.

After a second removal, of the same rule on ``core_clk``, it was still in its third round of iterations
when it was stopped, so its overflow is not known. A fourth attempt with 0.15 on M2 and M3 and 0.05 on M4 and
M5 was stopped in its second round for the same reason. No ``7_grt.odb`` was written, so there is no timing
with global-route parasitics yet.

The overflow appears to come from the floorplan. The memory sits under the north pins at the east edge, so
the nets of those pins and of the memory share a corner that M2 to M4 cannot cross. Moving the memory away from
the north edge, or leaving a wider channel above it, is the likely fix, and it has not been tried. Layer
adjustments alone did not remove the overflow.

Not checked
-----------

Detailed routing, extraction and sign-off were not run, so the figures rest on placement and global-route
estimates and on the typical-only memory view. The views for the top still come from ``5_place.odb`` with
ideal clocks, because ``flow/scripts/abstract.tcl`` refuses a database with a tree. The top's tree needs the
measured core_clk latency above in their place.

Sign-off's clock rules were not checked here: clock pin slew at typical (60 ps on ASAP7) and the distance of
port registers from the mean arrival (30 ps on ASAP7). The core_clk leaves reach 42 ps of slew at SS, and the
derated spread of 53 ps suggests that some port registers lie more than 30 ps from the mean.

Hold at FF ends at +7.5 ps on core_clk, below the 10 ps margin that repair aimed at, because detailed
placement after repair moved the new buffers. The platform's FF Liberty for the RVT SIMPLE cells is a later
release than its SS Liberty, and OpenSTA warns (STA-1111) that the XOR2, XNOR2 and HAxp5 arcs of the fast
view have no match in the slow one. The fast-corner delays of those cells were not checked.

In the flow's mode the scan_clk latency reads up to 4.9 ns at the rx_clk registers, through the select input
of the test clock mux. Hold in that group is met, and shift timing is left to sign-off's mode ``shift``.

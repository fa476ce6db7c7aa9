Marlin-XC integration notes
===========================

Marlin-XC is delivered as one hard macro, ``marlin_xc``, which contains its eight ``lane_partition``
instances. The chip places four of them, each beside its eight SerDes lanes and its OTN framer. The port
behaviour is given in the interface manual and the floorplan in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Requirement
   * - ``core_clk``
     - chip PLL
     - 1.0 GHz
     - The frequency must be nominally exactly 1.0 GHz, because arrival stamps are turned into time of day at
       a nominal period of 1 ns. ``TOD_INC_NS`` and ``TOD_INC_FRAC`` trim the time of day for the PLL's
       actual frequency.
   * - ``rx_clk0`` to ``rx_clk7``
     - recovered clock of SerDes lane N
     - 436.7 MHz (OTU4), 402.8 MHz (Ethernet)
     - one 64-bit word per cycle, within 200 ppm of nominal
   * - ``tx_clk_a``, ``tx_clk_b``
     - transmit PLL of the client
     - as the lane clocks
     - steered by the framer's client clock recovery from ``framer_demap_x_level``
   * - ``apb_clk``
     - chip
     - 100 MHz
     -
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift only

The clocks are asynchronous to each other, and the block contains every synchronizer that it needs. The SerDes
receive words must meet 1.0 ns of input delay against their recovered clock at the block's pin, and the
transmit words are given 1.0 ns of output delay against the transmit clock.

Resets
------

Every reset input is active low and asynchronous, and every domain releases its reset synchronously in its own
clock. Each reset must be held low for at least four cycles of its domain's clock with the clock running,
because the flip-flops behind the synchronizers reset synchronously. The reset inputs are timed with a
maximum delay of 1.5 ns.

At power-up the resets are released in this order:

#. ``apb_rst_n``, after which software writes ``CONTROL``, ``MARKER_SPACING`` and the time-of-day increment,
#. ``core_rst_n``, once core_clk runs,
#. ``tx_rst_n_a`` and ``tx_rst_n_b``, once each transmit PLL is locked,
#. ``rx_rst_n0`` to ``rx_rst_n7``, each once its SerDes lane has recovered its clock.

Any domain may afterwards be reset alone, and the interface manual gives what each reset does. A lane reset is
the way to change a client's configuration, and a lane whose recovered clock stops must be held in reset until
the clock is stable again. ``apb_rst_n`` should be asserted only together with ``core_rst_n`` or with the lane
resets of every client whose configuration differs from the register reset values, because the core takes up
the reset values when the APB registers are reset.

Static configuration
--------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Rule
   * - client protocol (``CONTROL`` [1:0])
     - changed only while every rx and tx reset of the client is asserted
   * - ``MARKER_SPACING``
     - 16384 for 100GBASE-R. Shorter spacings (at least 64) serve only tests. Changed only with the Ethernet
       clients' lanes in reset.
   * - PTP enable (``CONTROL`` [5:4])
     - may change at any time, and takes effect at the next frame start
   * - lane order
     - The four SerDes lanes of a client may be connected in any order and with any logical lane assignment,
       since marker lock numbers the lanes. Partitions 0 to 3 always carry client A and 4 to 7 client B.

PTP operation
-------------

The ingress writes its arrival time into the reserved field of each event message, and the egress at the far
end of the OTN path subtracts it from its own departure time. Both blocks must therefore run a common time of
day, kept in step by the chip's PTP software through ``TOD_COMMAND``. Any offset between the two time bases
appears in full in the correction. The reserved field carries nanoseconds within the second, so the residence
time through the OTN path must stay below one second.

Framer duties
-------------

The framer owns the rate of each client, and the block only reports its buffer levels.

* Map direction: the framer's justification control sets ``framer_map_x_count`` from ``framer_map_x_level``
  so that the ingress buffer stays near its middle (32 of 64 blocks). While ``framer_map_x_fail`` is high the
  level reads 32, so the framer keeps the nominal rate while the replacement signal is sent.
* Demap direction: the framer's client clock recovery steers the client's transmit PLL from
  ``framer_demap_x_level`` so that the egress buffer stays near its middle. This also absorbs the marker
  overhead that the transmit lanes add.
* The framer moves at most 257 bits of a client in any two consecutive cycles, in both directions, and spreads
  its payload evenly.
* The map count is given two cycles before the framer takes the word, with ``framer_map_x_row_start`` on the
  count of the first word of every OPU row.
* At every demap row start the framer gives ``framer_demap_x_offset``, the position of the word's bit 0 in its
  257-bit block, as it received it from the far end's mapper.
* ``framer_map_x_fail`` is the replacement signal, which the framer carries to the far end as a client
  signal fail.

Buffer overflow and underflow are faults of this control. The block counts them in its registers and never
stalls the framer.

Floorplan and keep-out
----------------------

The macro is 850.3 by 360 um. The SerDes pins lie on the south edge under their partitions, the framer buses and
core_clk on the north edge (client A west, client B east) and APB, resets and test on the west edge. The east
edge has no pins.

A 40 um square at the north-east corner of the macro is left for the chip's process monitor. Inside it the
block places no cells or memories and routes nothing on M1 to M7, and it has no pins there. Only the supply
straps on M8 and M9 cross it. The chip places the monitor there and routes to it from the north or east.

Supply
------

The block has one core supply (VDD) and ground (VSS). It routes signals up to M7, with supply straps on M7 over
the partitions and on M8 and M9 over the whole macro. The supply bumps are assumed on a 50 um grid for each
rail, and the static IR analysis takes the M9 straps under each bump as ideal sources. The drop is within 2%
of the supply in the top and 1% in each partition, 3% in all. Memory power is modelled as 3 mW for each
``fakeram7_64x256`` and 2 mW for each ``tpram_128x64``.

Test
----

``test_mode`` high selects ``scan_clk`` at every clock root and releases every reset synchronizer. There are
80 scan chains on ``scan_in`` and ``scan_out``: chains 0 to 63 are in the partitions (chain c of partition p
is bit 8p + c) and chains 64 to 79 are the top's own. Each chain stays within one clock tree and holds at most
2,000 flip-flops. The reset synchronizer flip-flops are not on the chains. Shift is timed at 100 MHz with 4 ns
of input and output delay. Capture cycles also run on scan_clk, which is slower than every functional clock,
and are not timed as a mode of their own. The chain order is delivered with the netlist.

Hand-off views
--------------

The Makefile of the repository builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of ``marlin_xc`` with its partitions, the memory macros as references
   * - LEF
     - abstract of ``marlin_xc`` with pins and blockages, the keep-out included: every used layer is blocked
       over the macro, and below M8 the keep-out is left open
   * - Liberty
     - timing model of ``marlin_xc`` at the slow and fast corners
   * - netlist
     - Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics of the top and of the partition
   * - SDC
     - constraints for the modes ``func`` and ``shift``, with a reason written for every exception

The memory views are typical-corner only, so timing and power figures that depend on the memories are
estimates.

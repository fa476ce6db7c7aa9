Top level through placement
===========================

``marlin_xc`` is placed on a die of 853.8 by 250 um with the partition's own views (95.472 by 168.75 um,
written from the placed partition with ideal clocks and the ``rx_head_more`` outputs). The netlist comes from
the RTL with the registered ``rx_pop``. Timing is at SS with 5% OCV, the setup uncertainties of the
constraints, placement parasitics and ideal clocks, in mode ``func``, from ``make timing-marlin_xc``. This run
decided the die size and the timing repair of the placement stage.

.. image:: marlin_xc_place.png

The picture shows the partitions in the row along the south edge, the four ``fakeram7_64x256`` and the two
``tpram_128x64`` at the centre of the band, the placed cells in grey and the keep-out in the north-east
corner.

Cause and fix
-------------

The previous placement used the planned 70 by 125 um partition on a die of 650 by 205 um. The partitions
came out at 95.472 by 168.75 um, so the row of eight with 10 um channels needs 854 um, and the memories
(46.8 um tall) no longer fit in the band at 205 um. The die is now 250 um tall, which leaves a band of 75 um
above the partition row. Without timing repair that placement stood at -632 ps on core_clk, led by the
synchronous core reset (one register driving about 21,000 flip-flops), the configuration registers that fan
out to several units, and the combinational head-to-pop path of the reorder.

The placement stage now runs setup repair after the electrical repair and legalization, recovers SLVT cells
with slack to spare to LVT, and repairs again. Before timing repair 2,440 endpoints were below the 20 ps
margin, and the worst was -704.4 ps. The first pass of ``repair_timing`` left 461::

  [INFO RSZ-0040] Inserted 107 buffers.
  [INFO RSZ-0051] Resized 997 instances: 322 up, 0 up match, 0 down, 675 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

Vt recovery then turned 46,432 of the 52,267 SLVT cells back into LVT, and the second pass (24 minutes)
repaired the paths that this slowed, ending with 377 endpoints under the margin. The reset fan-out and the
configuration fan-out inside the top now meet, and so does the registered head-to-pop path.

The stage was run in steps because a first run of the whole stage in one session started its setup repair
at -1,368 ps, printed no progress line in 27 minutes and was stopped. The same commands on the saved
``5_1_global_place`` database (electrical repair and legalization, then setup repair, then Vt recovery with
the second repair and legalization, each step reading the database saved by the one before) gave the
database below. Why the single session started 664 ps lower has not been found, and the stamps of the
Makefile still name the script of that first run, so ``make place-marlin_xc`` will place again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 650 by 205 um
     - 853.8 by 250 um
   * - partition outline
     - 70 by 125 um (stand-in), timed with the partition's first views
     - 95.472 by 168.75 um, the partition's own views
   * - cells after synthesis, without macros
     - 156,900
     - 154,665
   * - cells after placement, without taps and end caps
     - 164,139 (with taps)
     - 163,944
   * - standard cell area after placement
     - 23,163 um\ :sup:`2` after the scan swap, before repair
     - 23,237 um\ :sup:`2`
   * - utilization of the free core (core less macros and keep-out)
     - 54% after the scan swap
     - 31.8% (23,237 of 73,048 um\ :sup:`2`)
   * - utilization of the band above the partitions
     - not measured
     - 41.9% (22,974 of 54,782 um\ :sup:`2`)
   * - SLVT share of the cells
     - 33.1% at synthesis, no recovery
     - 3.8% (6,295)
   * - scan chains of the top
     - none stitched (7 chains would have needed 2,979 flops each)
     - 16: 15 on core_clk of 1,468 to 1,471 flops, 1 on apb_clk of 294
   * - core_clk setup WNS, TNS, failing endpoints
     - -632.1 ps, not recorded
     - -69.8 ps, -6,078.4 ps, 269
   * - lane clocks setup WNS (rx_clk0 to 7, tx_clk_a, tx_clk_b)
     - not meaningful (partition view with a 7 ns tree path)
     - +1,115.8 ps (rx), +927.8 ps (tx)
   * - hold WNS (core_clk, lane clocks, apb_clk)
     - not recorded
     - +11.7, +31.9, +41.1 ps
   * - asynchronous reset into a partition (1,000 ps bound)
     - not recorded
     - -525.5 ps (``rx_rst_n7`` to partition 7)

Worst path per unit pair on core_clk (from ``flow/scripts/top_unit_timing.tcl``, slack in ps)::

   -69.8  u_control -> u_egress       u_control/u_time_base/slot$_SDFF_PP0_/QN -> u_egress/scheduler/round[1][0]$_SDFFCE_PN0P_/D
    -4.7  u_egress -> u_egress        u_egress/correction/stage_residence[2]$_DFF_P_/QN -> u_egress/correction/kept_checksum[0][15]$_DFFE_PP_/D
    -2.5  u_ingress -> u_ingress      u_ingress/third_client$_DFF_P_/QN -> u_ingress/u_stamp/crc_active[1]$_SDFFCE_PN0P_/D
    -1.8  u_demap_buffer_b -> u_egress u_demap_buffer_b/u_ram/u_ram/rd_out[0] -> u_egress/transcoder/frame_state[1]$_SDFFCE_PN0P_/D
     9.7  g_partition[5] -> u_egress  g_partition[5].u_partition/tx_fill[10] -> u_egress/scheduler/pace_held[1]$_SDFF_PP0_/D
    25.4  u_core_reset_sync -> u_control  u_core_reset_sync/stage[1]$_DFF_PN0_/QN -> u_control/u_time_base/time_gray[6]$_DFF_P_/D
    29.4  g_partition[7] -> u_reorder_b  g_partition[7].u_partition/rx_head_more[2] -> u_reorder_b/select_first[15]$_DFFE_PP_/D
    33.7  g_partition[3] -> u_reorder_a  g_partition[3].u_partition/rx_head_position[25] -> u_reorder_a/behind[17]$_DFF_P_/D

The worst core_clk path is RTL, not placement. ``slot`` of the time base in the control unit at the west end
reaches the egress scheduler through nine long-wire buffers (660 ps) and then 12 cells of scheduler logic
(357 ps), 1,017 ps in all against 947 ps. It needs a registered copy of ``slot`` in the scheduler, taken one
cycle early. The next three pairs fail by less than 5 ps, and the ingress stamp CRC, which was -177 ps, is now
-2.5 ps.

The paths across the partition boundary that are bounded by ``set_max_delay`` stand as follows (worst
endpoint of each kind, slack in ps)::

  -525.5  rx_rst_n7 -> g_partition[7].u_partition/rx_rst_n                   (1,000 ps bound)
  -194.5  rx_rst_n6 -> g_partition[6].u_partition/rx_rst_n                   (1,000 ps bound)
    -2.6  u_control/u_configuration_sync/q[3] -> g_partition[0].u_partition/cfg_marker_spacing[3]  (600 ps)
   229.0  u_control/u_time_base/time_gray[113] -> g_partition[7].u_partition/time_gray[1]         (600 ps)
   179.3  u_reorder_b/pop[2] -> g_partition[4].u_partition/rx_pop[2]       (core_clk)

``rx_rst_n6`` and ``rx_rst_n7`` enter on the west edge, as the specification places every reset, and must
reach the two partitions at the east end within the 1,000 ps bound of the constraints. The worst takes
1,408.6 ps. These pins belong nearer their partitions, or the bound must be shared differently, and neither
is a repair matter.

Not checked or failed
---------------------

- ``make check-floorplan-marlin_xc`` fails one rule, ``serdes_under_partition`` (1,024 SerDes ports away from
  their partition). The check looks for the partition on the port's own net, and ``buffer_ports`` has put an
  input or output buffer between every port and its partition pin. Traced through that buffer, all 1,024
  ports lie under their own partition. Every other rule passes, the keep-out, partition row, memory
  orientation, pin sides, scan flip-flops, scan enable and the 16 chains included.
- pdngen left one M6 to M7 via out at (317.216, 174.634) um on VDD (PDN-0110), at the top edge of a
  partition. The grid reports every shape connected.
- Clock trees, routing, extraction and the fast corner were not run. Every figure across a partition pin
  rests on views written with ideal clocks and is an estimate.
- Hold was not repaired at this stage.
- The stage scripts do not yet keep buffers off the SerDes nets, and the single-session run of the stage is
  not understood (above).

First synthesis and sizing
==========================

The first complete synthesis of both levels (ORFS at the slow corner, LVT first with RVT and SLVT, DFFHQx4
barred, empty adder map, ``-noabc``) decided the depth of the receive elastic buffer, the number of the top's
scan chains and the outlines of both levels.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level or unit
     - Estimate
     - Synthesized
     - Note
   * - ``lane_partition``
     - 26,000
     - 63,557
     - ``RX_ELASTIC_DEPTH`` 12, 8,390 um\ :sup:`2` without the memory
   * - receive side alone (generic cells)
     -
     - 15,865 / 17,167 / 18,407
     - depths 12, 16 and 20
   * - transmit side alone (generic cells)
     -
     - 22,305
     - 5,360 of its 7,397 flip-flops are the five 16-entry lane FIFOs
   * - ``marlin_xc`` own logic
     - 20,000
     - 156,900
     - 21,059 flip-flops, 33.1% SLVT before any recovery
   * - egress pipeline
     -
     - 54,274
     -
   * - ingress pipeline
     -
     - 23,379
     -
   * - mapper, each
     -
     - 13,460
     - 7,146 in the 514-to-257 shifter
   * - lane reorder, each
     -
     - about 10,450
     -
   * - demapper, each
     -
     - 9,961
     -
   * - control
     -
     - 9,158
     -

Every legal depth leaves the partition far above its estimate, and each depth step costs about 315 generic
cells, so the depth was set to 12, the nearest. Nothing was padded or removed. The specification's level table
and floorplan now carry the synthesized figures. The locked limits give 52,000 planned cells for the partition
and 40,000 for the top; sign-off's size check allows 1.5 times those, so the partition passes and the top
(about 154,000 after later RTL changes) fails. That miss stands in ``signoff/pending``.

Scan chains
-----------

With about 21,000 flip-flops on core_clk and at most 2,000 flip-flops a chain, the top needs at least 11
chains on core_clk and one on apb_clk. The eight chains planned before would have held 2,979 each, and the
stitch stopped with ``scan_stitch: clk needs chains of 2979 flops``. The top now has 16 chains of its own, and
``scan_in`` and ``scan_out`` grew from 72 to 80 bits.

Outlines
--------

At 56% utilization the partition needs 15,540 um\ :sup:`2` of core, which gives 95.5 by 168.8 um in the
planned shape instead of 70 by 125 um. Eight partitions with 10 um channels and 10 um at each end then need a
die 854 um wide instead of 650 um.

Not checked
-----------

The counts are from synthesis only. Scan, repair and clock trees add area, which the placement records give.

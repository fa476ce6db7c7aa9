Top: partition clock trunk with short runs, and the tree balanced again at global route
========================================================================================

Diagnosis on the four-pass top (9e6ac58 databases)
--------------------------------------------------

The routed top was read in OpenROAD with its final SPEF, test_mode at 0, and core_clk's arrival at each partition
tree buffer was listed. Each routed run of the tree between two buffers, 100 to 130 um long, took 40 to 95 ps of
wire. The pins came at 436.5 to 548.4 ps, with 112 ps between the partitions, against the 390 ps of the tree's
estimate::

    clkbuf_partition_0       A arr 261.9   Y 301.8
    clkbuf_partition_0_0     A arr 381.1   Y 434.5
    clkbuf_partition_0_1     A arr 394.8   Y 449.2
    clkbuf_partition_0_1_1   A arr 506.8   Y 548.0   (partition 3's pin buffer)
    g_partition[3].u_partition/core_clk 548.4
    g_partition[7].u_partition/core_clk 436.5

The horizontal runs lay 8 um above the band's foot. Their routed wire by layer (from the odb wires) shows that
the router took them round on M7, the vertical layer. For example, ``clkbuf_partition_0_1_net`` has 104.8 um of
M6 and 164.6 um of M7 between buffers that stand at the same height. The band's M6 holds its most wire at that
height: 26,000 to 36,000 um in each 4 um of height within 30 um of the foot, against about 12,000 um at 58 um
above it. The five delay buffers that the tree's balance put in front of the register tree were judged with
placement parasitics. The routed trunk was about 100 ps slower than that estimate, and the top's registers came
earlier, so the partitions' flip-flops clocked 246 ps after the reorder's.

Changes (flow/scripts/top_cts.tcl, top_balance.tcl, top_cts_repair.tcl, top_global_route.tcl, marlin_xc config.mk)
--------------------------------------------------------------------------------------------------------------------

- Every run of the partition tree has a buffer at least every ``CTS_PARTITION_SEGMENT`` (60) um. The tree keeps
  its symmetry: root, a run to the middle of each half, a run to the middle of each pair, and a run to a buffer
  over each pin. It has 33 buffers.
- The horizontal runs lie ``CTS_PARTITION_TREE_HEIGHT`` (58) um above the band's foot, at y = 270 um. That is just
  below the memories, which stand from y = 287 um.
- The balance of the two trees is now one set of procedures (``top_balance.tcl``). It adds a delay buffer in front
  of the early tree's root, or takes one off the late tree's chain first. It is run after the tree with placement
  parasitics, and again at global route with the routed parasitics. The design is then routed globally from
  scratch when a buffer moved.
- The global route's electrical repair keeps 20% below the slew limit and 10% below the capacitance limits
  (``repair_design -slew_margin 20 -cap_margin 10``). On the four-pass top, 311 pins were over the limit after the
  second global route, and 3,032 at SS after the detailed route.

Run: the top from synthesis to global route
-------------------------------------------

The run used these changes against the views of the rebuilt partition (``lane_partition_memory_east_final.rst``)
in a build folder of its own, at eight threads.

- The tree: 33 partition tree buffers. The pins are at 402.7 to 404.0 ps with placement parasitics, and seven
  delay buffers in front of the register tree take the top's registers to 577.3 to 675.2 ps. That leaves the two
  trees 2.4 ps apart. After the tree, setup is -300.6 ps at SS. The tree's repair takes it to -129.5 ps (46
  endpoints) with 5,368 hold cells; hold is then +11.1 ps at SS and +6.6 ps at FF.
- Global route: no overflow in the layer table (M2 31.2%, M4 29.7%, M6 24.6%, M7 2.7% used). The f5ff91d top
  had 236 tracks of overflow.
- Before the repair: core_clk setup -245.3 ps at SS (1,291 endpoints; -315.1 ps on f5ff91d), and hold -86.3 ps
  at FF. 1,916 pins are over the slew limit (2,159 on f5ff91d).
- The same routed parasitics put the partition pins at 391.2 to 392.6 ps, 1.4 ps apart, where the routed
  four-pass trunk had spread them over 112 ps.
- With these parasitics the top's registers spread from 566.6 to 743.0 ps, 176 ps against the 98 ps of the
  placement estimate. The balance took two delay buffers off the register tree's chain and left the trees 4.8 ps
  apart. Setup went to -283.1 ps, since the paths from the partitions into the top now see the top's registers
  earlier.
- The stage then stopped in the resizer's electrical repair::

      [ERROR EST-0104] inconsistent parasitics state

  This happened on the first try, with the buffers taken out through odb. It happened on the second try with an
  incremental global route around the balance. It happened on the third try with a new global route from scratch
  after it (2 tracks of overflow)::

      global_route after the balance: 2 tracks of overflow
      [ERROR EST-0104] inconsistent parasitics state

  The fourth try takes the buffer out with the resizer's own ``remove_buffers``, and the repair then ran with no
  EST-0104. On that try the balance again took two buffers off the register tree's chain, which left the trees
  3.3 ps apart. The new global route from scratch had 2 tracks of overflow. Setup was then -305.2 ps at SS
  (1,667 endpoints), hold -20.1 ps at SS and -40.6 ps at FF. The setup miss grows when the top's registers move
  earlier, because the worst paths run from the partitions into the top. A balance by the middle of the two trees
  therefore does not help setup while the register tree itself spreads 176 ps.
  The session was stopped during the setup and hold repair, to hand in between runs. The global-route stage has
  not been run to its end on this flow, so it has no repaired figures.

The picture is the top after the tree (``marlin_xc_partition_trunk.png``, made by ``flow/scripts/save_image.tcl``
on ``6_cts.odb``):

.. image:: marlin_xc_partition_trunk.png

What stays open
---------------

- The top's register tree spreads 176 ps under routed parasitics. It was 98 ps with placement parasitics. The
  specification allows 100 ps of core_clk skew across partitions and top. The tree builder's register tree
  is the next item, not the partition trunk.
- Setup at SS is -245 to -283 ps at global route before the repair. No detailed route, final database or
  sign-off comes from these changes yet. The four-pass top (9e6ac58) remains the top's last routed database,
  and its figures stay in signoff/pending.

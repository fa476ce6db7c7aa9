Shift clocking from the core tree, SerDes port buffers and a placement relief box, judged at global route
=========================================================================================================

Run of the commits that give each partition's scan_clk pin the top's core clock (0da793c, with the floorplan
fix 3618ab1), from synthesis to the global route from scratch, on a build folder of its own beside the
de01cf7 top. The top's stages ran at three threads, beside the repair stage of the de01cf7 top at twelve. The
partition did not change; its databases and views are those of 2200c8a. The run was not routed in detail.

Reason for the change
---------------------

On the de01cf7 layout the partitions' scan_clk pins hang on the scan_clk port's own tree, which reaches
partition 0's at 662.2 ps at SS in shift, while the core tree that clocks their core registers and the top's
reaches the top's flip-flops at about 1,047 ps (``marlin_xc_shift_latency.rst``). In shift the partitions'
lane registers therefore launch well before their core registers and the top's: flat shift hold -412.5 ps
inside the partitions on 28b6be9, and on de01cf7 sign-off's shift output hold at the SerDes outputs of
-304.4 ps at SS with the lane clock ports at their measured latency (-631.8 ps at zero latency).

Changes
-------

- RTL: each partition's ``scan_clk`` pin takes ``clk``, the core clock after the top's test clock
  multiplexer, which is the net of its ``core_clk`` pin. The specification (Modes) and the interface manual
  (partition pins) say so. The top bench passes 23 of 23 and ``xcheck`` passes on this RTL.
- ``top_cts.tcl`` takes the scan_clk pins off the tree with the core_clk pins and joins each to the pin
  buffer of its partition's core_clk pin.
- ``top_repair.tcl``: the SerDes data ports get port buffers like every other port (sign-off's electrical
  check failed 1,024 of them), and their port nets are then held.
- ``top_floorplan.tcl`` and ``config.mk``: a placement blockage at x = 300 to 380 um, from the band's foot
  up 30 um, with the rows under it cut at its edges (tapcell ignores placement blockages: the first
  placement failed its check on 224 tap cells inside the box).

Stages
------

.. list-table:: Top slack by stage (ps, SS unless named; flow mode, which times scan_clk capture)
   :header-rows: 1

   * - Stage
     - this run
     - de01cf7
   * - tree, before its repair
     - setup -266.6 (361 endpoints); scan_clk hold -614.1 (924)
     - setup -228.8 (367); scan_clk hold -399.3 (1,102)
   * - tree, after its repair
     - setup -49.3 (71), hold +27.7, FF hold +6.5; scan_clk hold -477.6 (165), FF -391.0 (213)
     - setup -8.4 (12), hold +22.5, FF hold +7.4; scan_clk hold -265.4 (132), FF -215.7 (313)
   * - global route, repaired
     - setup -17.2 (20), hold +28.0, FF hold +6.4; scan_clk hold -58.5 (4), FF -167.5 (60); no overflow
     - setup -32.5 (3), hold +28.7, FF hold +10.0; scan_clk hold -4.9 (2); 225 tracks of overflow
   * - global route from scratch after legalisation
     - setup -80.1 (201, TNS -3,500.8), FF hold -16.2 (12); scan_clk hold -35.3 (4), FF -158.3 (204); APB to
       core_clk bound -52.0; no overflow in the layer table or the congestion report
     - setup -129.8 (285, TNS -11,460.6), FF hold -16.6 (26); scan_clk hold -8.0 (3), FF -16.6 (30); APB to
       core_clk bound -56.9 (+0.1 after the ECO); 239 tracks of overflow in the layer table

The first global route and the route from scratch both end with no overflow, against 225 and 239 tracks on
de01cf7, whose overflow lay in the window that the blockage now keeps free of cells. The worst setup endpoint
from scratch is ``u_control/u_time_base/time_gray[14]``, from the core reset copy ``reset[19]``. The port
buffers took 1,225 input and 1,188 output buffers at placement, the SerDes ports among them; the SerDes paths
keep 805 ps of setup on the receive side and 612 ps on the transmit side at SS.

.. image:: marlin_xc_shift_clock_grt.png

The scan_clk hold misses in the flow's mode are worse than on de01cf7 at every stage. Their worst endpoint
after the tree is ``u_control/u_increment_sync/stage1[2]``, captured on the core tree from the APB register
``u_apb_regs/inc_frac[2]`` on the APB tree; in the flow's mode both trees carry scan_clk (``top_cts.tcl``
session, placement parasitics)::

    apb tree:  scan_clk -> clkbuf_0_scan_clk -> u_apb_clock_mux -> ... -> inc_frac[2]/CLK       185.1 ps
    core tree: scan_clk -> clkbuf_0_scan_clk -> u_core_clock_mux/_3_ (93.2 ps)
               -> wire9585 .. wire9582 (four wire buffers, 265.4 ps) -> u_core_clock_mux/_4_ (357.6 ps)
               -> seven clkbuf_partition_delay buffers (543.3 ps at clkbuf_0_clk) -> stage1[2]/CLK  943.6 ps
    hold slack -532.0 ps

Before this change the scan_clk port also fed the eight partition pins across the die, so its tree reached
both muxes late and about equally (592 ps at the core mux on de01cf7). Now it feeds only the two muxes: the
APB mux is reached at 86 ps, while the core mux's select gate, left by placement near the port, reaches its
output gate at the die's centre through four wire buffers. The hold repair puts delay chains on these APB
capture paths, which lengthen them in func too, where they are bounded to 1,500 ps; at the global route from
scratch that bound misses by 52.0 ps, against 56.9 ps on de01cf7.

Not run
-------

The detailed route, the ECO, the final database, sign-off and the flat checks were not run on this layout,
so none of its figures is signed off. The top's scan-mode balance between the APB and core trees is to be
mended before it is routed: the core mux's two gates placed together at the root, and the APB mux's scan
input delayed to the core tree's insertion, which in func carries no clock.

Top placement after the RTL fixes
=================================

The first placement of the top (``marlin_xc_place.rst``) ended at -69.8 ps on core_clk, led by the time base's
``slot`` reaching the egress scheduler, and the reset inputs of partitions 6 and 7 missed their 1,000 ps
bound by up to 525.5 ps. The runs below fixed those and found the next paths. Each ran
``flow/scripts/top_place.tcl``, ``top_repair.tcl`` and ``top_timing.tcl`` in three sessions at six threads,
with the partition views of the placed partition (``lane_partition_route.rst``), mode func at SS, placement
parasitics and ideal clocks.

Causes and fixes
----------------

``slot`` now has a kept copy in the scheduler, loaded from its inverse one cycle early (eadb745).

The reset into partition 7 was one unbuffered wire of about 700 um from the west edge::

     1  140.9   49.7   41.9   51.9 ^ input627/Y (BUFx24_ASAP7_75t_SL)
              4093.8 1356.7 1408.6 ^ g_partition[7].u_partition/rx_rst_n (lane_partition)

The partition views carry no transition limit on their pins, so ``repair_design`` saw no fault on the net. A
first fix limited every wire to 150 um (``repair_design -max_wire_length``). It strung small repeaters through
logic that was not long-wire limited, and the first setup repair of the next run stopped at -266.2 ps in the
egress classifier. The limit was dropped, and the top SDC now sets the library's 320 ps transition limit for
the whole design, which also covers the partition pins (feabc6c).

With the reset fixed, the configuration register drove partition 0's ``cfg_marker_spacing`` through four
long-wire buffers, 813 ps against the 600 ps bound of the crossing (-305.2 ps before repair, -160.1 ps after).
Each partition now takes its static configuration from a kept core_clk register of its own (309852f).

.. list-table:: Placed top, core_clk at SS (ps)
   :header-rows: 1

   * - Commit
     - Change
     - WNS before repair
     - WNS after repair
     - Worst endpoint
   * - 4099de5
     - slot copy, 150 um wire limit
     - -725.4
     - -160.1, stopped in the second repair
     - partition 0 ``cfg_marker_spacing[3]``
   * - 309852f
     - configuration copies, 150 um wire limit
     - -860.3
     - -255.6, stopped in the second repair
     - classifier ``state_power``
   * - feabc6c
     - 320 ps transition limit, no wire limit
     - -891.5
     - -227.1 (TNS -12,781.3 ps)
     - classifier ``state_power``

On feabc6c every bound across a partition edge is met, and only two unit pairs of core_clk fail::

   -227.1  u_egress -> u_egress     u_egress/transcoder/decode_client$_DFF_P_/QN -> u_egress/classifier/state_power[1][31]$_DFFE_PP_/D
   -103.7  u_control -> u_egress    u_control/u_configuration_sync/q[15]$_DFF_P_/QN -> u_egress/scheduler/pace_held[0]$_SDFF_PP0_/D
     21.1  u_demap_buffer_b -> u_egress  u_demap_buffer_b/u_ram/u_ram/rd_out[2] -> u_egress/transcoder/decode_end_frame$_DFF_P_/D
     21.4  u_reorder_a -> u_reorder_a    u_reorder_a/otn$_DFF_P_/QN -> u_reorder_a/group_data[124]$_DFFE_PP_/D

.. list-table:: Bounded paths across the partition edge on feabc6c (ps)
   :header-rows: 1

   * - Path
     - Bound
     - Slack
   * - ``rx_rst_n7`` to partition 7
     - 1,000
     - +236.1
   * - ``tx_rst_n_b`` to partition 7
     - 1,000
     - +225.5
   * - ``core_rst_n`` to partition 7
     - 1,000
     - +147.9
   * - configuration copy to ``cfg_otn`` of partition 7
     - 600
     - +125.2
   * - time base copy to ``time_gray`` of partition 2
     - 600
     - +130.9

The classifier path starts at one flop, ``decode_client``, which selects the client's state for about a
thousand cells. Its tree took 400 ps before the first gate of the logic::

     2    6.9   94.8   93.5   93.5 ^ u_egress/transcoder/decode_client$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   21.9  104.1   70.0  163.5 v u_egress/transcoder/_6504_/Y (INVx3_ASAP7_75t_R)
     1   15.1   23.7   84.9  248.4 v u_egress/classifier/wire2915/Y (BUFx12f_ASAP7_75t_R)
     8   20.6   24.4   66.6  314.9 v u_egress/classifier/wire2914/Y (BUFx16f_ASAP7_75t_R)
    10   30.1   80.9   84.1  399.1 v u_egress/classifier/_06032_/Y (BUFx3_ASAP7_75t_SL)

The transcoder now gives the classifier three kept copies of the client, one for the ok bits, one for the
field state and one for the power state, and the scheduler keeps its own copy of ``cfg_otn`` and the marker
spacing (9d3671f).

Result
------

On 9d3671f the top meets setup at placement. The first setup repair ended at -21.7 ps, Vt recovery turned
47,803 of the 52,073 SLVT cells back into LVT, and the second repair ended with no endpoint below zero::

    [INFO RSZ-0094] Found 62 endpoints with setup violations.
           0* | ... |  -47.268 | ... |     62 | u_mapper_a/rd_ptr\[6\]$_SDFFE_PP0P_/D
         283* | ... |   20.068 | ... |     62 | u_egress/correction/a_last_egress\[6\]$_SDFFE_PP0P_/D
    wns max 0.0
    tns max 0.0
    top_place: 179412 cells, 4284 SLVT (2.4%)

.. list-table:: Placed top on 9d3671f, SS, placement parasitics, ideal clocks (ps)
   :header-rows: 1

   * - Group
     - Setup WNS
     - Hold WNS
   * - core_clk
     - +23.0
     - +11.7
   * - rx_clk0 to rx_clk7
     - +1,100.5
     - +24.7
   * - tx_clk_a, tx_clk_b
     - +928.0
     - +158.5
   * - apb_clk
     - +4,833.0
     - +43.6
   * - bounded crossings and resets (``set_max_delay``)
     - +128.3
     - (hold cut)

Worst path per unit pair on core_clk (``flow/scripts/top_unit_timing.tcl``)::

    23.0  u_egress -> u_egress     u_egress/correction/stage_first$_SDFF_PP0_/QN -> u_egress/correction/a_last_egress[1]$_SDFFE_PP0P_/D
    25.7  u_control -> u_control   u_control/u_status_a/index[1]$_SDFF_PP0_/QN -> u_control/u_status_a/index[2]$_SDFF_PP0_/D
    26.6  u_ingress -> u_ingress   u_ingress/u_fifo_a/u_memory/u_ram/dout1[11] -> u_ingress/u_stamp/first_data[79]$_DFF_P_/D
    26.6  g_partition[0] -> u_control  g_partition[0].u_partition/rx_lane_id[19] -> u_control/u_status_a/gather[19]$_SDFF_PP0_/D

The worst bounded paths are the core reset into partition 7 (+128.3 ps against 1,000 ps), the transmit and
lane resets of partition 7 (+224.9 and +237.5 ps), the configuration copy into partition 3 (+250.2 ps
against 600 ps) and the time bus copy into partition 6 (+155.3 ps). ``scripts/check_floorplan.tcl`` passes every
rule on the placed top, ``serdes_under_partition`` included, because the SerDes nets now stay unbuffered.

Not checked or failed
---------------------

- 205 pins exceed the 320 ps transition limit at placement: 37 constant ``lane_base`` pins of the partitions,
  fed from shared tie cells across the band, 9 on ``scan_clk``, which has no tree yet, and about 160 logic
  pins between 320 and 350 ps left by setup repair. A tie cell for each pin and a last ``repair_design`` after
  setup repair are the next changes to the placement stage.
- Hold was timed at SS only and not repaired at placement. The fast corner, clock trees and routing of the
  top have not been run, and every figure across a partition pin rests on views written with ideal clocks.

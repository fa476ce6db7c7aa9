Lane partition global and detailed route
========================================

The partition was placed again on a changed floorplan, its clock trees rebuilt, and routed globally and in
detail by ``flow/scripts/global_route.tcl`` and ``flow/scripts/detail_route.tcl``. The runs are on commit
4099de5 at four threads (eight for detailed routing). The timing figures come from the flow's own mode, slow
and fast corners in one session, with global-route parasitics.

Cause of the overflow
---------------------

Global routing of the earlier database ended with 490 overflows, all within 25 um of the memory. The global
route script set a region adjustment over the memory and 20 um around it, meant to give the router every track
there. A trial on the same database without it routed with no overflow in one pass at every adjustment tried::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              394078        196470           49.86%             0 /  0 /  0
    M3              564456        363458           64.39%             0 /  0 /  0
    M4              541749         67220           12.41%             0 /  0 /  0
    M5              505916        123028           24.32%             0 /  0 /  0
    Total          2006199        750176           37.39%             0 /  0 /  0

The region adjustment was dropped. The earlier overflow was also searched for in the floorplan, because the
memory then stood 17 um below the north edge and its M1 to M4 obstruction left a pocket of cells above it
that could reach the rest only through the narrow band and M5. The memory now stands flush in the north-east
corner with no pins above it, which removes the pocket, and the second global placement is also
routability driven. The placer found nothing to spread (``Total routability artificial inflation: 0.00``),
so neither change was needed for the overflow, and both are kept because the floorplan is cleaner.

.. list-table:: Global route at 0 overflow, one pass each, on the tree of the earlier database
   :header-rows: 1

   * - Adjustment M2, M3, M4, M5
     - M2 usage
     - M3 usage
     - M4 usage
     - M5 usage
   * - 0, 0, 0, 0
     - 45.1%
     - 59.4%
     - 8.1%
     - 14.3%
   * - 0.10, 0.10, 0, 0
     - 49.4%
     - 62.7%
     - 10.8%
     - 21.0%
   * - 0.15, 0.15, 0, 0 (kept)
     - 49.9%
     - 64.4%
     - 12.4%
     - 24.3%

The adjustments of 0.15 on M2 and M3 push some wiring up to M4 and M5, which are lightly used, and leave the
detailed router some room on the two crowded layers.

Placement and clock tree
------------------------

Placement is unchanged in method apart from the routability mode. Setup at placement met in every group
(core_clk +69.5 ps), the cells take 65% of the core less the memory after repair, and the floorplan, flow and
scan checks pass. The trees are built as in the earlier record (root buffer at the pin, clusters of 50, the
memory's clock pins on leaf buffers of their own). Hold repair after the tree added 1,937 buffers, most of them
on the SerDes inputs.

Global route
------------

The global route ends with no overflow in two passes. Hold is then repaired once more with global-route
parasitics, because the wires gave four core_clk and two tx_clk endpoints a hold miss of up to 2.4 ps at FF.
That repair added 375 buffers, routed incrementally, and the cells take 66% of the core.

.. list-table:: After global route, flow mode, 5% derates (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS SS
     - Setup WNS FF
     - Hold WNS SS
     - Hold WNS FF
   * - core_clk
     - +48.1
     - +198.1
     - +10.0
     - +2.8
   * - rx_clk
     - +878.6
     - +1,093.1
     - +26.7
     - +5.0
   * - tx_clk
     - +649.7
     - +924.5
     - +25.0
     - +1.7

.. list-table:: Clock trees after global route, from the partition pin (ps)
   :header-rows: 1

   * - Clock
     - Insertion SS with derates
     - Spread SS with derates
     - Insertion SS without derates
     - Spread SS without derates
     - Insertion FF with derates
   * - core_clk
     - 199.6 to 266.4
     - 66.9
     - 210.1 to 253.8
     - 43.7
     - 125.4 to 176.0
   * - rx_clk
     - 208.8 to 264.5
     - 55.7
     - 219.8 to 251.9
     - 32.1
     - 114.1 to 149.9
   * - tx_clk
     - 230.9 to 290.4
     - 59.5
     - 243.0 to 276.6
     - 33.5
     - 123.9 to 162.6

The lane clocks are within the specification's 350 ps of insertion and 80 ps of skew. The core_clk spread of
43.7 ps without derates is more than twice the 20 ps that the skew budget of the plan gives the partition's own
tree (``scripts/check_partition_clocks.tcl`` fails it), and is listed as open.

Detailed route
--------------

The first detailed route ran on the global route above at eight threads, with four to six more threads of
other runs on the machine. Pin access took 10 minutes and the first pass 35. The violations fell slowly and
the run was stopped during the fourth pass, about 1 h 45 min in, because it could not end in the time left::

    [INFO DRT-0199]   Number of violations = 32428.     first pass
    [INFO DRT-0199]   Number of violations = 9774.      second
    [INFO DRT-0199]   Number of violations = 8250.      third
        Completing 60% with 6660 violations.            fourth, stopped

.. list-table:: Violations after the third pass, by layer
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - Vias
   * - short
     - 619
     - 613
     - 486
     - 35
     - 60
   * - end-of-line keep-out
     - 1,335
     - 717
     - 1,003
     - 145
     - 0
   * - metal spacing
     - 156
     - 1,422
     - 164
     - 34
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 428

After the first pass the violations lay mostly on M2 (16,651 of 32,428), the layer of the cells' pin access,
where the global route had used half of the tracks, and on M3 (11,169), against 3,529 on M4 and M5 together.
Global-route trials on the clock-tree database with higher adjustments moved wire up without overflow:

.. list-table::
   :header-rows: 1

   * - Adjustment M2, M3, M4, M5
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - Overflow
   * - 0.15, 0.15, 0, 0 (the route above)
     - 196,156
     - 363,458
     - 66,401
     - 124,371
     - 0
   * - 0.4, 0.25, 0, 0
     - 162,375
     - 341,734
     - 98,790
     - 146,997
     - 0
   * - 0.5, 0.3, 0, 0
     - 146,895
     - 326,089
     - 114,398
     - 163,873
     - 0
   * - 0.65, 0.45, 0, 0
     - 97,979
     - 269,207
     - 174,030
     - 227,841
     - 111

A trial with 0.5 and 0.3, from the same clock-tree database with the committed global route and detailed
route scripts (the adjustment given on the command line, six threads), also routed globally with no overflow
and ended its first detailed pass with 21% fewer violations, 12,713 of them on M2::

    [INFO DRT-0199]   Number of violations = 25684.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1855     80    893     37    732     34    219
    eolKeepOut           0   5283      0   1346      0   1485      0    203
    Recheck              4   4259      0   2639      0    639      0     67

Second detailed route and the partition's size
----------------------------------------------

The partition was built again with 0.5 and 0.3 on M2 and M3 in its configuration (93b08b0, four threads to
global route, eight for detailed routing). Placement came out identical to the earlier one, and global route
again ended with no overflow, with setup at +50.2 ps at SS and hold at -1.0 ps on one FF endpoint::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              231822        146805           63.33%             0 /  0 /  0
    M3              475967        326227           68.54%             0 /  0 /  0
    M4              541749        114568           21.15%             0 /  0 /  0
    M5              505916        163663           32.35%             0 /  0 /  0

The first detailed pass took 32 minutes and ended exactly as the trial did, at 25,684 violations, and the second
pass stood at 16,055 after 60% of its work and about 40 minutes. The run was stopped there. The first pass
drew 780,966 vias, of which 202,601 were pin accesses from M1 and 444,968 went from M2 up to M3, and M3 carried
194,548 um of the 451,824 um of wire. The violations sit where the cells' pins are densest (end-of-line and
spacing on M2, spacing on M3), and moving wire to M4 and M5 left them nearly unchanged.

The cause is the cell density. The outline had been sized so that the synthesized cells took the
specification's 56% of the core less the memory, and scan flops, repair, the clock trees and hold buffers then
brought it to 66% after global route (10,336 um2 of cells), too dense for the detailed router on four layers.
The outline is now sized so that the cells keep to 56% through routing: the synthesized cells take 45.5%, and
the aspect ratio grows by the same factor, so that the width stays at 95 um and the height grows from 168.8 to
206.8 um. The global placement density goes down from 0.70 to 0.60 with it, so that the cells spread over the
added area. The top's die grows by the same 38 um in height, to 288 um. ``scripts/check_floorplan.tcl`` now
requires CORE_UTILIZATION at or below 56% and the placed cells at or below 56% of the core less the memory (the
limit was 65%).


Detailed route of the resized partition
---------------------------------------

The resized partition was built from a clean checkout on commit 2cdf1c3 (four threads to global route, eight
for detailed routing). Placement took the cells to 53% of the core less the memory, and the tree and hold
repair to 54%. Global route again ended with no overflow, on fewer tracks per layer than before because the
core is taller::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              295137        172792           58.55%             0 /  0 /  0
    M3              582553        310713           53.34%             0 /  0 /  0
    M4              664141        117708           17.72%             0 /  0 /  0
    M5              619146        120948           19.53%             0 /  0 /  0

After global route, setup was met at SS by +29.8 ps on core_clk, +882.8 ps on rx_clk and +668.7 ps on tx_clk.
Hold missed by up to 6.1 ps at FF on 42 core_clk endpoints, which the repair on the routed database takes.

The detailed route converged in 14 passes and 1 h 47 min, with no violation at the end. The first pass left
19,897 violations against 25,684 at 66%, and the second 3,545 against 9,774, so the lower density removed
most of the second-pass residue that had stopped the earlier runs::

    [INFO DRT-0199]   Number of violations = 19897.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0    750      0    254      0    110      0     11
    Metal Spacing       91      0    430      0   2000      0    120      0     24
    Short                0      1   1351     43    535     22    230      8     68
    eolKeepOut           0      0   5250      0    777      0    593      0     51

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 13
     - 14
   * - 66% (93b08b0)
     - 25,684
     - 16,055 at 60%, stopped
     -
     -
     -
     -
     -
     -
     -
   * - 54% (2cdf1c3)
     - 19,897
     - 3,545
     - 2,696
     - 466
     - 129
     - 86
     - 41
     - 13 to 3
     - 0

The route draws 422,303 um of wire (M2 87,781, M3 185,119, M4 80,019, M5 69,384 um) and 715,107 vias, and
nothing above M5. With extracted parasitics, both corners in one session, the routed partition had a worst
setup slack of +9.0 ps and a worst hold slack of -11.6 ps, before the repair on the routed database.

Partition detailed route to a clean end: supply via stacks at the router's last markers
=====================================================================================

The partition's detailed route stalls at eight markers under its north pins (``lane_partition_route_stall.rst``).
This record covers the change that ends it (commit 2fd816e, with the top's thread count for its route changed after it) and the
build of the partition's final database from the committed flow on that commit.

Diagnosis
---------

The router's reports of the stalled run, every fifth pass, sorted by marker type, layer, and whether one source
is a supply net (``pdn``) or both are signals (``sig``)::

    pass 20: 55 markers, 27 pdn (M3 24, M4 3), 28 sig (M2, M3, M4, V3)
    pass 25: 37 markers, 24 pdn (M3 22, M4 2), 13 sig
    pass 30: 19 markers, all pdn (M3 18, M4 1)
    pass 40: 8 markers, all pdn (M3 7, M4 1), the same 8 up to pass 45

From pass 30 on, every marker lies between a signal's M3 or M4 wire and a supply shape. The shapes at the
markers, read from the routed database (net VSS at x = 36.48 um, one stack per M2 rail)::

    VSS via VIA45_1_2_58_58 36.42 205.177 36.54 205.223
    VSS wire M3 36.435 205.183 36.525 205.217
    VSS via VIA34_1_2_58_52 36.434 205.183 36.526 205.217
    VSS via VIA23_1_3_36_36 36.43 205.186 36.53 205.214

They are the stacks that join each M2 rail to each M5 strap that crosses it (``add_pdn_connect -layers {M2
M5}`` in ``pdn.tcl``): V2, an M3 pad, V3, an M4 pad and V4, one at every rail under every strap. The router
cannot move them, and under the partition's north pins, which crowd into x = 25 to 65 um, the pin wires on M3
find no other track.

Change
------

``detail_route.tcl`` gains a step after the detailed route, for a level that sets ``ROUTE_PDN_TRIM``: it reads
the router's last report, and for each marker between one signal and one supply net on M3, M4 or a cut
between M2 and M5 it removes the stacks of that supply net whose shapes lie within 0.1 um of the marker (all
their V2, V3 and V4 cuts and their M3 and M4 pads). The M2 rail and the M5 strap stay, and the rail is still fed
by the stacks under the neighbouring straps, 2.7 um away, and the strap by the stacks at the neighbouring rails of
the same net, 0.54 um away. Every other marker is kept and listed, and a line of the report that does not parse
stops the stage. Each removal goes into ``8_route_pdn_trim.rpt``.

The partition's route ends after pass 42 (``DETAILED_ROUTE_END_ITERATION=42``): from pass 30 the passes
change only these markers, and passes 40 to 45 of the stalled run kept the same eight.

Both checks of the step were seen to work on the stalled run's database and report before the change went in:
the report of pass 40 gave eight markers cleared by 32 shapes, and the same report with one line added
stopped with ``detail_route: unparsed line in /tmp/bad.rpt: garbage line``.

Run
---

``make -k -j 2 final-marlin_xc views-final-lane_partition`` from 22:16 on the same machine, the partition's
global route unchanged (f5ff91d). The route ran at seven threads in 2 h 4 min (peak 23.0 GB) and repeated the
stalled run pass for pass::

    pass   0: 23372   5: 1543   10: 416   15: 154   20: 55   25: 37   30: 19   35: 19
    pass  38: 11      39: 8     40: 8     41: 8     42: 8

Its last report holds the same eight markers as the stalled run's pass 40, byte for byte, and the step removed
one stack for each (``8_route_pdn_trim.rpt``)::

    removed: VDD stack at (36.672 203.310), 4 shapes, for Short net:net6843 net:VDD on M3
    removed: VSS stack at (36.480 205.200), 4 shapes, for Metal Spacing net:tx_block[306] net:VSS on M3
    ...
    markers 8 trimmed 8 kept 0 shapes_removed 32

The partition holds 26,217 such stacks (13,091 on VDD and 13,126 on VSS, counted by their V4 cuts on the
routed database), so 8 of them (0.03%) were removed.

The eco that follows (threshold-voltage swaps, 27 delay cells at the shift-mode port misses and the clock leaf
copies, ``8_eco_buffers_apply``) routed its changes incrementally in 14 min and ended with 0 router
violations.

Sign-off
--------

Whole runs of ``signoff run signoff/lane_partition.toml -j 7 --record`` on the final database of this build.

On 2fd816e (before the eco's slew swaps)::

    SIGNOFF FAIL lane_partition (not signed off): 25 passed; failed: electrical; open: rtl; ...
        fail slew/func/SS: 3 pins over; worst transmit.config_sync.stage1[5]$_DFF_P_/D 0.341 ns (at most 0.32),
             eco_hold_154961/A 0.3392 ns (at most 0.32)

The two worst pins share net ``net5244``: a BUFx2 in LVT (``place5252``) at (53, 177) um drives 35.5 fF of wire
to a synchroniser at (73, 38) and a delay cell at (31, 44). The third, ``_112782_/B`` at 323 ps, is behind the
input buffer of ``test_mode``. The eco (afb1148) now swaps the driver of each pin over the slew limit to a faster
threshold voltage where it keeps 10 ps of hold, and leaves the hold test out for drivers fed by ``test_mode``
or ``scan_en``, which both sign-off modes hold constant. On this build it swapped ``place5252`` and
``input5336`` to SLVT and left no pin over the limit in its own timing. Its parser stops on a violator line
that it cannot read (seen with a made-up line).

On afb1148 (the committed flow from global route to views, rerun from the eco)::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      3 of 3 items passed
    OPEN  rtl          5 of 6 items passed
    SIGNOFF OPEN lane_partition (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup slack is +15.2 ps and hold +10.0 ps (``runs/signoff.csv``); cell area 9,839 um2, wire length 440,057 um,
power 29.5 mW. The DRC deck ran on 42 of the die's 210 windows (the tool's draw), and 25,848 markers in 14
rules that stock blocks also break are not judged by it. rtl is the tool row of ``signoff/pending``, with the
same 1,439 of 12,556 registers as before. The run took 20 min at seven jobs.

The partition's picture after the eco of 2fd816e (the slew swaps of afb1148 change no shape):

.. image:: lane_partition_route_trim.png

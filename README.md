# Marlin-XC

Marlin-XC is a two-client transcoder between 100G client lanes and an OTN framer, on ASAP7 with a 1.0 GHz
core clock at SS (0.63 V, 100 C). Each client is 100GBASE-R or OTU4 over OTL4.4 on four SerDes lanes. The
block deskews and reorders the 20 logical lanes of each client, stamps PTP event messages with their arrival
time, transcodes 64b/66b to 256b/257b and maps the blocks into the framer's OTN payload. The egress direction
reverses this and adds the residence time to correctionField, with the UDP checksum and FCS updated. The
design has two levels: `lane_partition`, hardened once and placed eight times, and the top `marlin_xc`.

![routed top of de01cf7, nine passes](runs/marlin_xc_band_registers_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). [runs/](runs) keeps the table of runs and a record of each run
that decided something.

## Status

The design is **not signed off**; the partition is. The partition's figures come from the layout of commit
2200c8a and its whole `signoff` run ([runs/marlin_xc_signoff_2200c8a.rst](runs/marlin_xc_signoff_2200c8a.rst)).
The top was laid out again on de01cf7 (RTL of 838f7af,
[runs/marlin_xc_band_registers.rst](runs/marlin_xc_band_registers.rst)); the figures of that layout are the
project's own checks and the `signoff` checks run on it, named in each row
([runs/marlin_xc_shift_latency.rst](runs/marlin_xc_shift_latency.rst) for the latest). Its whole
`signoff` run has not been made. Rows that name 28b6be9 or 2200c8a come from those earlier layouts. Timing is
at SS (0.63 V, 100 C) and FF with 5% OCV and the specification's uncertainties. Figures that rest on the memory
views are estimates.

The RTL and flow at the head of the repository are newer than that layout, which they no longer rebuild
as it stands. Each partition's `scan_clk` pin now takes the core clock after the top's test clock multiplexer,
so that in shift the partitions' lane registers hang on the same tree as their core registers and the top's
(on de01cf7 the partitions' scan_clk pins hang on the scan_clk port's own tree, partition 0's at 662.2 ps at SS
in shift against about 1,047 ps for the top's registers). The flow now gives the SerDes data ports buffers,
and keeps cells out of a box at the band's foot above partition 3, where the de01cf7 route left 830 of its 881
markers. Run to the global route from scratch on 3618ab1
([runs/marlin_xc_shift_clock_grt.rst](runs/marlin_xc_shift_clock_grt.rst)), this ends with no overflow
(239 tracks on de01cf7) and -80.1 ps of setup at SS on 201 endpoints (-129.8 ps on 285); scan-mode hold
between the APB and core trees is worse in the flow's mode (-158.3 ps at FF on 204 endpoints, against -16.6 ps
on 30), because the scan_clk port now reaches the APB clock multiplexer long before the core tree's root.
That layout has not been routed, and the top bench (23 of 23) and the four-state reset simulation pass on its
RTL.

The RTL of 838f7af registers the partitions' departure pairs once in the band before the egress departure unit
sorts them to its forty lane registers, and gives reorder A's read plan, lane judgement and group stamp mode
registers of their own. On 28b6be9 these were the two worst setup groups at SS (-279.1 ps on the ready flags,
-246.1 ps on 270 departure registers). The top bench passes 23 of 23, the unit benches pass, mutants stay at
25 of 30 with the same survivors, `xcheck` passes, and the per-module equivalence proves 89 of 89 modules of
the synthesized netlist.

On the 28b6be9 route, the extracted long wires took 30 to 46% more delay a stage than the global route's
estimate, because the detailed router takes them round with many vias (a 93 um net routed 137 um long with 76
vias). The top's ECO stage now times the route with its own SPEF and repairs setup by threshold-voltage swaps
alone, which keep every wire; on a copy of the 28b6be9 route they took setup from -279.1 ps on 1,424 endpoints
to -100.1 ps on 326. A repair stage after it inserts buffers and delay cells and routes their nets again
(`make repair-LEVEL`). On de01cf7 its repair took the flow's mode from 1,451 slew pins to 360 and from -31.9
to -12.5 ps of hold, but in four tries its incremental global route was still maze routing after 23 to 35
minutes and was stopped, so the stage is off for the top and hold, slew and the router's markers are not
repaired after the route ([runs/marlin_xc_shift_latency.rst](runs/marlin_xc_shift_latency.rst)).

On this layout the global route from scratch stood at -129.8 ps of setup at SS (285 endpoints, -91.1 ps on
152 for 28b6be9). The nine detailed-route passes left 881 violations (65 on 28b6be9), 830 of them in one
60 by 40 um window above partitions 3 and 4 where the egress distributor's lane blocks leave the band. The ECO
made 975 swaps. Flat in sta on the final databases, func setup at SS is -151.7 ps on 350 endpoints (TNS
-5,881.2 ps), against -279.1 ps on 1,448 (TNS -71,818.1 ps) on 28b6be9; the worst endpoint is a single path
from a partition's transmit FIFO fill into the egress scheduler (`pace_held`), and the next group, the egress
distributor's blocks into the partitions, is at -58.1 ps. The APB to core_clk bound is now met (+0.1 ps).
Func hold misses by 11.8 ps at SS on 4 endpoints and by 31.9 ps at FF on 67 (-11.4 ps on 69 on 28b6be9).
Sign-off's slack check on this layout passes 32 of 42 items (33 on 28b6be9). Func setup misses by 148.4 ps at SS
on 102 of 50,350 endpoints and is met at TT. Func hold misses by 11.8, 24.2 and 31.9 ps at SS, TT and FF, shift
hold by up to 31.9 ps, and shift output hold at the SerDes outputs by 631.8 ps. Its electrical check passes 6 of
13 items: 1,438 pins over the slew limit at SS and no driver over its capacitance limit, and the SerDes data
ports meet the partition pins with no buffer between. LVS finds 88 shorts (12 on 28b6be9), in the router's
marker window.

The RTL carries three PTP mends made after the freeze, each with a unit-bench test that failed before it. The
egress keeps each frame's PTP enable from its start block, and it takes a new message's own record after an
open frame whose end was dropped (57a5a6f). The ingress moves its arrival time to the first bit after the SFD
before it rounds to the quarter nanosecond (29dbbcc). On 29dbbcc the top-level testbench passes 23 of 23, and
the four-state reset simulation passes.

The partition is **signed off**. Its RTL and flow did not change, and its rebuild repeated every figure. Its
detailed route reaches no violation in seven passes. Its whole `signoff` run on the final database of 2200c8a,
with the sign-off configuration of 3f5ef1e, ended `SIGNOFF PASS lane_partition: 28 passed`. The rtl comparison
now passes 7 of 7: the RTL registers that Yosys merges with equal ones or keeps under another name are listed
under `[[retimed]]` in [signoff/lane_partition.toml](signoff/lane_partition.toml), so what they feed is compared
over the check's random runs (8 of 38,545 compare points rest on them). DRC, LVS, the routing deck, slack in
both modes at every corner, electrical, clocks, IR, gatesim and mutants pass. The project's own clock check
finds 24.6 ps of core_clk spread in the partition's tree at SS, over the 20 ps share that the project gives it
within the chip's 100 ps budget; sign-off's clock checks pass.

The top's flow times scan_clk into every functional data pin, since capture cycles run on it, and its global
route repairs hold with the HB delay cells. On the earlier layout of 2200c8a the capture paths from the APB registers into the core
failed hold by 427.6 ps at SS after the tree and met it after the global route's repair. Their hold chains
take nine APB to core_clk crossings over their 1,500 ps bound (-41.2 ps flat). After the global route from
scratch the top stood at -130.5 ps of setup at SS (734 endpoints). Its nine detailed-route passes left 54
violations (161 on the 069f184 route), and its final database, GDS, netlist and SPEF were written. The
top's Liberty at SS and FF and its abstract LEF were built from them (`make views-marlin_xc`); they have not been
built from the 28b6be9 top.

Flat in sta on the final databases of 2200c8a, func setup was -267.5 ps at SS on 2,168 endpoints, still led by the core
reset synchroniser into time_gray, and +28.6 ps at FF. Func hold misses by 92.0 ps at SS and 141.3 ps at FF,
worst from the partitions' receive heads into the reorder. Shift hold misses by 405.3 ps at SS on 2,649
endpoints inside the partitions, because the top's scan_clk reaches the partitions' own test clock muxes about
500 ps before the core tree. 40 of the 112 Gray buses are over their 250 ps of skew. Scan shift passes through
all 80 chains, and SLVT is 2.5% of the chip.

The top's whole `signoff` run on the 2200c8a layout ended `SIGNOFF FAIL marlin_xc (not signed off): 18 passed`. It
passed lock, design, structure, equiv, bench, coverage, gatesim, crossings, placement, grid, parasitics,
corners, power, ir, exceptions, constrained, sdc and goals. Open: slack (29 of 42: setup -267.5 ps at SS, hold
-135.5 ps at FF, shift output hold -676.3 ps at the SerDes outputs), electrical (1,130 slew pins at SS),
clocks (clock-pin slew 468.7 ps at TT), LVS (16 shorts), DRC (9 markers in two rules on the windows drawn),
macros (the partition LEF that the top was laid out with), mutants (25 of 30), size, and routing (56 markers,
the route's 54 and two more). Failed: rtl, whose Yosys process was stopped when its read of the RTL took the
machine's memory; record, since the top has no row in `runs/signoff.csv` yet; and levels, only on a stale
pending row, now removed. One clock leaf, `clknet_leaf_708_clk`, drives 30 flip-flops spread 154 um along the
band above the partitions; the worst hold endpoint, the pulse-width misses and the worst clock-pin slew are on
it.

![routed partition, memory on the east edge](runs/lane_partition_memory_east_final.png)

| Target (requirements) | Measured | From | State |
|---|---|---|---|
| pipeline accepts 0.87 blocks per core cycle (two OTU4 clients) | 0.874 | bench run `workload`, sign-off run of the partition | met |
| PTP stamp and residence time within 2.6 ns at the SerDes pins | worst residence error 1.254 ns, every stamp and correction checked | bench run `ptp` on 29dbbcc, [runs/ptp_fixes_rebuild.rst](runs/ptp_fixes_rebuild.rst) | met in simulation |
| 180 ns of lane skew absorbed, both protocols | passes with permuted lanes and every FAS offset | bench runs `workload` (OTU4), `skew` (Ethernet and mixed) | met in simulation |
| core_clk 1.0 ns at SS, partition | +40.0 ps setup, extracted | whole `signoff` run of the partition on 2200c8a, `SIGNOFF PASS`, [runs/marlin_xc_signoff_2200c8a.rst](runs/marlin_xc_signoff_2200c8a.rst) | met |
| rx_clk and tx_clk 2.289 ns at SS, partition | met in every mode and corner | same | met |
| hold, partition | +5.2 ps, worst over both modes and every corner | same | met |
| partition routing, DRC and LVS | 0 router violations after seven passes; sign-off's routing deck, DRC and LVS pass | same | met |
| core_clk 1.0 ns at SS, top | de01cf7: sign-off -148.4 ps at SS (102 of 50,350 endpoints), met at TT; flat -151.7 ps at SS (350 endpoints, one path at -151.7 ps, then -58.1 ps), APB to core_clk bound met (+0.1 ps); 28b6be9: sign-off -279.1 ps at SS (1,424 of 49,858 endpoints), -54.0 ps at TT (14) | `signoff run --only slack,electrical,lvs`, `make flat-timing-func-slow` and `make flat-groups` on de01cf7, [runs/marlin_xc_band_registers.rst](runs/marlin_xc_band_registers.rst); `signoff run --only ...` on 28b6be9, [runs/marlin_xc_reset_copies.rst](runs/marlin_xc_reset_copies.rst) | open |
| hold, top | de01cf7: sign-off func -11.8, -24.2 and -31.9 ps at SS, TT and FF (4, 11, 54 endpoints), shift -31.9 ps at FF, output hold at the SerDes outputs in shift -304.4, -267.6 and -250.0 ps at SS, TT and FF (516, 523 and 530 of 1,188) with the lane clock ports at the partitions' measured scan_clk pin latency (sign-off's slack check with the port form of f4fceef; the clock form of 63d5740, which sign-off's sdc check accepts, gives -304.4 ps at SS in OpenROAD), -631.8 ps at SS with the ports at zero latency; flat func -11.8 ps at SS (4 endpoints), -31.9 ps at FF (67), after the ECO's faster flavours and with no hold repair after the route; 28b6be9: sign-off func -10.8 ps at FF (56); shift -47.6 ps at SS (framer demap inputs of client B), output hold at the SerDes outputs -640.2 ps at SS; flat shift -412.5 ps at SS (2,518) inside the partitions | `signoff run --only slack,...` and `make flat-timing` on de01cf7 and 28b6be9, [runs/marlin_xc_shift_latency.rst](runs/marlin_xc_shift_latency.rst) | open |
| top routing, DRC and LVS | 3618ab1: global route from scratch with no overflow (239 tracks on de01cf7), not yet routed in detail; de01cf7: nine detailed-route passes leave 881 router violations, 830 of them in one window above partitions 3 and 4 (185 shorts); sign-off's LVS 88 shorts; 28b6be9: 65 violations, LVS 12 shorts; 2200c8a: sign-off's routing check 56 markers, DRC 9 markers in two rules on 620 of 3,096 windows | [runs/marlin_xc_shift_clock_grt.rst](runs/marlin_xc_shift_clock_grt.rst); router log of de01cf7, [runs/marlin_xc_band_registers.rst](runs/marlin_xc_band_registers.rst); `signoff run --only ...` on 28b6be9; whole `signoff` run of the top on 2200c8a | open |
| electrical limits, top | de01cf7: slew over 0.32 ns on 1,438 pins at SS, 326 at TT, 252 at FF, no driver over its capacitance limit, 1,024 SerDes data ports with no buffer before the partition pins (the flow of 3618ab1 buffers them, not yet routed); the repair stage that would take slew to 360 pins in the flow's mode does not finish its incremental global route; 28b6be9: slew over 0.32 ns on 1,358 pins at SS, 270 at TT, 235 at FF; 2200c8a: clock-pin slew 468.7 ps at TT against 60 ps (255 pins) | `signoff run --only ...,electrical` on de01cf7 and 28b6be9; whole `signoff` run of the top on 2200c8a | open |
| lane clocks 80 ps skew and 350 ps insertion from the partition pin | rx_clk 31.1 ps and 167.1 ps, tx_clk 31.0 ps and 145.8 ps at SS | `make clocks-lane_partition PARTITION_CLOCK_STAGE=9_final` on the 2200c8a rebuild | met |
| core_clk skew 100 ps across partitions and top, insertion 595 ps | flat: 516.3 to 821.8 ps at SS, 295.4 ps of skew with derates; top registers 211.7 ps apart; each partition tree 38.7 ps from its pin with derates (24.6 ps without, partition alone), over its 20 ps share | `make flat-clocks` on 2200c8a, [runs/ptp_fixes_rebuild.rst](runs/ptp_fixes_rebuild.rst); `make clocks-lane_partition` | open |
| tx_clk_a and tx_clk_b within 80 ps over their four partitions | tx_clk_a 59.0 ps, tx_clk_b 63.8 ps over 6,040 registers each, flat with extracted parasitics | `make flat-clocks` on 2200c8a | met |
| partition clock slew 60 ps at TT | clocks 16 of 16 items | whole `signoff` run of the rebuilt partition | met |
| Gray buses: 250 ps bit-to-bit, 1.5 ns data path, eight instances | 40 of 112 buses over 250 ps of bit-to-bit skew (worst 435.6 ps, the sixteen time-of-day buses among them); every data path within 1.5 ns (longest 701.7 ps) | `make flat-gray` on 2200c8a, [runs/ptp_fixes_rebuild.rst](runs/ptp_fixes_rebuild.rst) | open |
| I/O delays (SerDes 1.0 ns, framer 450/500 ps, APB 4 ns) | in the constraints; the partition's budgets pass sign-off | whole `signoff` run of the partition | met at the partition |
| SLVT at most 25% of cells | partition 2.0%, top 4.2%, chip 2.5% on the final databases | `make vt-share` on de01cf7 | met |
| line and branch coverage 90% | 98.6% lines, 97.9% branches over both levels; the partition's modules 97.7% and 96.4% | `signoff run --only lock,design,bench,mutants,coverage` of the top on 29dbbcc and the whole `signoff` run of the partition on 2200c8a | met; in CI |
| mutants 26 of 30 | partition: mutants 3 of 3 items; top 25 of 30 | whole `signoff` runs of both levels on 2200c8a, [runs/marlin_xc_signoff_2200c8a.rst](runs/marlin_xc_signoff_2200c8a.rst); [runs/mutant_survivors.rst](runs/mutant_survivors.rst) | met at the partition, open at the top |
| partition utilization 56% | 45.5% synthesized, 55.6% in sign-off's count of the final database | whole `signoff` run of the rebuilt partition | met |
| channels between partitions at most 12 um | 10 um | top floorplan | met |
| static IR drop 3% per rail (2% top, 1% partition) | partition 3.5 mV (0.50%); top: sign-off's ir check passes (2 of 2) | whole `signoff` runs of both levels on 2200c8a, [runs/marlin_xc_signoff_2200c8a.rst](runs/marlin_xc_signoff_2200c8a.rst) | met |
| scan shift through every chain of the final netlists | partition: 8 chains, 1,640 shifts, pass; top with its eight partitions: 80 chains, 1,640 shifts, longest chain 1,608, pass | `make -f tests/checks.mk scan-shift-final` on de01cf7 | met |
| partition about 26,000 cells | 63,596 synthesized at `RX_ELASTIC_DEPTH` 12, the nearest legal depth | [runs/first_synthesis.rst](runs/first_synthesis.rst) | estimate corrected |
| top about 20,000 cells of its own | 155,282 synthesized and 174,988 final on 2200c8a; 139,560 in the top's sign-off count on 28225d2 (buffers and ties aside) | [runs/ptp_fixes_rebuild.rst](runs/ptp_fixes_rebuild.rst), [runs/marlin_xc_first_route.rst](runs/marlin_xc_first_route.rst) | estimate corrected; over sign-off's size bar |

Closed: the specification and interface manual, the reference model, the RTL of both levels with its three
PTP mends, the top-level testbench, six unit testbenches, the Gray pointer proof at every depth from 12 to 20,
the four-state reset simulation (passed on 838f7af), the per-module equivalence of the top's synthesized
netlist (89 of 89 on 838f7af), the constraints of both modes with a reason for every exception, the partition
from synthesis to GDS with its views, lane clock rules and whole sign-off run (`SIGNOFF PASS`), scan shift
through every chain of both levels' final netlists, the top's floorplan check on the placement of de01cf7
(every rule passed), and the SLVT share. The partition rebuilds from the committed files to GDS. The top's
flow at the head has run from the committed files to its global route (3618ab1), and the flow of de01cf7 to
GDS; the top's Liberty and LEF are built from its final database (`make views-marlin_xc`, rebuilt on
de01cf7).

Open, each with its figure in [signoff/pending](signoff/pending) or its run record, at the top of de01cf7:
core_clk setup (sign-off -148.4 ps at SS on 102 endpoints), func hold (-31.9 ps at FF on 54), the router's 881
violations in the window above partitions 3 and 4 with LVS's 88 shorts, and the electrical limits (1,438 slew
pins at SS), which the swap ECO does not repair; the repair stage that inserts buffers and routes them again
does not finish its incremental global route on this layout. Sign-off's checks of design, structure, equiv,
crossings, placement, macros, grid, power, IR, corners and parasitics pass on it. Not run on this layout:
sign-off's routing and DRC checks, the whole `signoff` run with `--record`, flat shift hold, the flat clock and
Gray-bus checks. Shift output hold at the SerDes outputs (-304.4 ps at SS with the lane clock ports at the
partitions' measured scan_clk arrival, -631.8 ps without it), and from earlier layouts shift hold inside the
partitions (flat -412.5 ps at SS), both because scan_clk reaches the partitions' own test clock muxes long
before the core tree, which the RTL at the head mends but no layout carries yet; sign-off's slack, clocks and
sdc checks on a layout with the lane clock copies of 63d5740; the scan-mode balance between the APB and core
trees on the layout of the head's RTL; the clock tree across the
hierarchy (295.4 ps of skew with derates on 2200c8a); the Gray-bus skew (40 of 112 buses over 250 ps on
2200c8a); the partition tree's core_clk spread in the project's own check (24.6 ps against its 20 ps share);
and the top's mutant bar (25 of 30). Sign-off's rtl check of the top cannot run on this machine (its read of
the RTL was stopped by the kernel at 47.7 GB, alone on an idle machine), so it has a `tool:` row; the project's per-module check stands in and proves all 89
modules, the two CRC multipliers by the algebraic normal form of every output after SAT times out.
The ingress conversion sees the time-of-day fraction to 0.125 ns only, so its rounding error can reach
0.138 ns, and with a zero fraction every ingress time is 0.112 ns late. In the egress unit tests three lanes of
client A miss one gearbox slot about 135 cycles after the start, on the RTL before the mends too; its cause
is not known. About 129 flip-flops in words 5 to
7 of two five-entry arrays in `rx_lock` and `rx_window` are never addressed in operation (read from the
netlist) and stay in the frozen RTL. The locked planned sizes (52,000 and 40,000 cells) are twice the
requirements' estimates; they are kept as locked. The mutant checks keep four modules at the top and
rx_lane_demux in the partition out of their draws, because the tool's baseline misreads their variable
part-select stores after Yosys writes them (tried again in this build with the same failure); their unit
testbenches stand in. In the flow's own mode the scan enable reaches its flip-flops through a string of about
50 slew buffers (over 9 ns from the port); sign-off holds scan_en by case analysis and does not time it.

The RTL is frozen at the content of commit cad0642 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). An RTL change
after the freeze states in its commit the report, run or failing test that calls for it. Six have been made:
069f184 gives the registers that led the routed top's setup groups copies beside their loads, with the flat
timing report as its reason; 57a5a6f and 29dbbcc mend three faults of the PTP path, each with a unit-bench
test that failed before it; ac6ce48 gives every unit its own copy of the core reset, with the sign-off
run of 2200c8a as its reason; and 838f7af registers the departure pairs in the band and gives reorder A
mode copies of their own, with the flat timing of 28b6be9 as its reason; and 0da793c puts the partitions'
scan_clk pins on the core tree, with sign-off's shift output hold on de01cf7 as its reason (not yet laid
out).

## Building and testing

The sign-off tool is the installed `signoff` command, which the project needs and does not contain. The flow
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SymbiYosys and Python 3; the layout pictures also need ImageMagick. A clean
`make ci` takes about 40 minutes on this machine's kind. The partition's stages run at four threads, the
top's at eight; detailed routing runs at seven threads for the partition and twelve for the top, one after the other, since the two routers need about 23 and 32 GB; a run repeats exactly only at the same count. From a clean checkout the
partition's detailed route takes about 34 minutes (seven passes; 2 h 4 min with the memory in the north-east corner), and a whole `signoff` run of
it takes about 20 minutes at seven jobs. The top's nine detailed-route passes take 2 h 12 to 2 h 34 min at twelve threads (about 42, 45, 35, 16 and then under 5 minutes a pass, 35.7 GB at most), and its final stage about 4 minutes; flat timing takes about ten minutes and 10 GB a session, so no more than three run beside the views. A
whole `signoff` run of the top at four jobs took 4 h 15 min: DRC over 620 windows reported after 3 h 2 min, and the
routing check, whose strips waited for the other sessions, last. The run holds 14 GB in its own process; its rtl check's read of the RTL was stopped by the kernel at 47.7 GB
alone and does not fit the machine.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: installs what is missing, then `make ci` |
| `make ci` | the bench, mutants and coverage under `signoff`, the unit testbenches, the Gray pointer proof and its self-test, the partition flow through placement with the flow check, the floorplan check and its self-test, and `signoff run --early` on both levels; at the end it repeats each failed target with its last lines |
| `make place-lane_partition`, `make place-marlin_xc` | a level through synthesis, floorplan, power grid, scan and placement; each stage reruns when the content of its inputs changes |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | a level's clock trees with repair, global route, detailed route, and final database with its GDS |
| `make signoff-lane_partition` | the whole `signoff` run of the partition on its final database, and its clock check |
| `make repair-LEVEL` | the repair stage after the ECO (buffers, delay cells and their nets routed again), for a level that sets `ROUTE_REPAIR_FLAGS`; none does now, see the Makefile |
| `make eco-lane_partition` | hold repair on the routed database by threshold-voltage swaps, then the partition's delay cells and clock leaf copies routed incrementally, then a last swap round |
| `make signoff` | every level from the committed files to GDS, `signoff` on each, the top's hand-off views, and the project's own checks (flat timing, clocks, Gray buses, SLVT share, the floorplan checks of both levels, the four-state reset simulation, the per-module RTL equivalence of the top, scan shift) |
| `make views-marlin_xc` | the top's Liberty at SS and FF from its final database and SPEF, and its abstract LEF with the keep-out left open below M8 |
| `make flat-checks`, `make flat-selftest` | flat timing of the top with its partitions in sta, the clock and Gray-bus checks across the hierarchy, and their self-tests, on the final databases |
| `make flat-groups` | the failing setup endpoints of the flat load at SS grouped by start and end register (a report) |
| `make image-stage-lane_partition` | a picture of a level's final database (`IMAGE_STAGE` names another stage) |
| `make timing-lane_partition`, `make timing-marlin_xc` | worst paths per clock at placement |
| `make clocks-lane_partition`, `make clocks-lane_partition-selftest` | the partition's clock trees at SS and FF against the lane clock limits and the core_clk share; the self-test loads every other leaf and must fail |
| `make vt-share`, `make vt-share-selftest` | the SLVT share per level and over the chip; the self-test counts half the LVT cells as SLVT and must fail |
| `make -f tests/checks.mk units` | the unit testbenches in `tests/unit` |
| `make -f tests/checks.mk formal` | the Gray pointer proof at every `RX_ELASTIC_DEPTH` from 12 to 20; `formal-selftest` shows it failing a pointer that counts from zero (tests/cases/rx_gray_pointer_wrap_from_zero.sv) |
| `make -f tests/checks.mk xcheck` | the four-state reset simulation of the top in Icarus (about 9 minutes) |
| `make -f tests/checks.mk rtl-equiv`, `rtl-equiv-selftest` | each module of the top's synthesized netlist proved equal to its RTL in Yosys (about 26 minutes at four jobs), and a combinational module that the SAT run leaves undecided by the algebraic normal form of every output; the self-test inverts one register input, and one gate input of `egress_crc_multiply`, and must fail both |
| `make -f tests/checks.mk scan-shift NETLIST=... CHAINS=...` | a shift through every scan chain of a stitched netlist |
| `cd model && python3 -m unittest` | the reference model's self-tests |

The `tpram_128x64` views in `views/` are generated by `scripts/tpram_views.py` (`make views`). Every figure
that rests on them or on the kit's fakeram views is an estimate. The memory has no layout, so it stays an
empty cell in the partition's GDS.

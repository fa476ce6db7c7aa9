# Marlin-XC

Marlin-XC is a two-client transcoder between 100G client lanes and an OTN framer, on ASAP7 with a 1.0 GHz
core clock at SS (0.63 V, 100 C). Each client is 100GBASE-R or OTU4 over OTL4.4 on four SerDes lanes. The
block deskews and reorders the 20 logical lanes of each client, stamps PTP event messages with their arrival
time, transcodes 64b/66b to 256b/257b and maps the blocks into the framer's OTN payload. The egress direction
reverses this and adds the residence time to correctionField, with the UDP checksum and FCS updated. The
design has two levels: `lane_partition`, hardened once and placed eight times, and the top `marlin_xc`.

![routed top, nine passes on the 069f184 global route](runs/marlin_xc_register_copies_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). [runs/](runs) keeps the table of runs and a record of each run
that decided something.

## Status

The design is **not signed off**. The RTL is frozen, and the top-level testbench passes on the RTL and on the
partition's final netlist.

The partition was rebuilt with its memory against the east edge and its core-side outputs loaded with 30 fF
([runs/lane_partition_memory_east_final.rst](runs/lane_partition_memory_east_final.rst)). Its global route has
no overflow, and its detailed route converges to no violation in seven passes and 34 minutes. Built again from
the committed files on an empty build folder, of 26fb793 and again of b89c821, every stage repeated its figures
([runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst),
[runs/marlin_xc_register_copies.rst](runs/marlin_xc_register_copies.rst)). Its whole `signoff` run on each
build ended `SIGNOFF OPEN lane_partition (not signed off): 27 passed; open: rtl`. rtl is a fault of the check (a
`tool:` row in [signoff/pending](signoff/pending), tried again on this build with the same 1,298 of 12,577).
DRC, LVS, the routing deck, slack in both modes at every corner (+40.0 ps setup at SS, +5.2 ps hold), electrical,
clocks, IR, gatesim and mutants pass. The project's clock check finds 24.6 ps of core_clk spread in the
partition's tree at SS, over its 20 ps share.

The top was built again with the register copies of 069f184 and the flow of b89c821
([runs/marlin_xc_register_copies.rst](runs/marlin_xc_register_copies.rst)). After the tree's repair it stands at
-5.4 ps at SS (from -92.9 ps), and after its global route at -97.1 ps (269 endpoints; from -179.0 ps), now led
by the partitions' rx_lane_locked outputs into the reorder. Its detailed route of nine passes left 161
violations (from 1,940 after four passes), and its final database and GDS were written. Flat in sta at SS,
func setup is -256.8 ps (1,573 endpoints; -310.3 ps on 26fb793) and hold -12.4 ps. core_clk reaches flip-flops
at 494.4 to 740.7 ps, with 237.1 ps of skew with derates. No FF, shift, Gray-bus, scan or `signoff` check has
been run on this build yet. Where the table gives no b89c821 figure, the routed figures are still those of
26fb793.

The top of the 26fb793 rebuild has its clock tree balanced on the median of the top registers, a global route
that is not timing-driven with its repair against the routed estimate read back from SPEF
([runs/marlin_xc_median_balance.rst](runs/marlin_xc_median_balance.rst)), a detailed route of four passes at
twelve threads, a final database and a GDS ([runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst)).
Its router went from 114,543 violations after the first pass to 34,464, 27,735 and 1,940 after the fourth in
2 h 6 min; the flow stops it there. The markers lie along the band above the partitions without a hot spot.
Flat timing in sta gives func setup -310.3 ps at SS (1,998 endpoints) and hold -77.3 ps at FF (349); shift
hold misses by -433.6 ps at SS. The worst setup paths start at single registers that fan out across the
die: the reorder's OTN mode register drives 252 failing endpoints through fourteen wire and slew buffers
(1,160 ps), and the scheduler's pace and client registers and the core reset synchroniser follow. The
crossings into and out of the partitions come next, at -222 to -75 ps. Scan shift passes through all 80
chains of the final netlists. The layout and timing checks of `signoff` on it, with drc and rtl left out, were stopped after 94 minutes: lock, design, equiv, structure, gatesim, crossings, parasitics, corners and placement pass; slack (30 of 42 items), electrical (0 of 13), lvs (156 shorts) and size are open; routing, grid, power, ir, macros, clocks, sdc, constrained, exceptions, antenna and levels gave no result. Bench and coverage pass in a run of their own, and mutants catch 24 of 30. The top has had no whole `signoff` run on a routed
database that reached its end.

Each figure names the run that gave it. The partition's come from its final database with the memory on the
east edge, built by the flow of fad0376 and again by that of 26fb793 with the same figures, and its whole
sign-off run on it. The top's come from [runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst)
(26fb793: every stage built from the committed files, with the placement, tree and global route of
[runs/marlin_xc_median_balance.rst](runs/marlin_xc_median_balance.rst) repeated exactly), or, where that run gave none, from [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst)
(9e6ac58, the earlier spread placement of f5ff91d against the partition with its memory in the north-east
corner) or [runs/marlin_xc_first_route.rst](runs/marlin_xc_first_route.rst) (28225d2 databases). Timing is at
SS (0.63 V, 100 C) and FF with 5% OCV and the specification's uncertainties. Figures that rest on the memory
views are estimates.

![routed partition, memory on the east edge](runs/lane_partition_memory_east_final.png)

| Target (requirements) | Measured | From | State |
|---|---|---|---|
| pipeline accepts 0.87 blocks per core cycle (two OTU4 clients) | 0.874 | bench run `workload`, sign-off run of the partition | met |
| PTP stamp and residence time within 2.6 ns at the SerDes pins | worst residence error 1.50 ns, every stamp and correction checked | bench run `ptp` | met in simulation |
| 180 ns of lane skew absorbed, both protocols | passes with permuted lanes and every FAS offset | bench runs `workload` (OTU4), `skew` (Ethernet and mixed) | met in simulation |
| core_clk 1.0 ns at SS, partition | +40.0 ps setup, extracted | whole `signoff` run of the partition with the memory on the east edge, [runs/lane_partition_memory_east_final.rst](runs/lane_partition_memory_east_final.rst) | met |
| rx_clk and tx_clk 2.289 ns at SS, partition | met in every mode and corner | same | met |
| hold, partition | +5.2 ps, worst over both modes and every corner | same | met |
| partition routing, DRC and LVS | 0 router violations after seven passes; sign-off's routing deck, DRC and LVS pass | same | met |
| core_clk 1.0 ns at SS, top | flat in sta -256.8 ps at SS (1,573 endpoints) on the b89c821 build; on 26fb793 sign-off -310.3 ps in func at SS (1,884 endpoints), -134.2 ps at TT, -36.6 ps at FF; flat in sta -310.3 ps at SS (1,998) | `signoff run --only` with the layout and timing checks and `make flat-timing` on the 26fb793 rebuild, [runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst) | open |
| hold, top | flat func -19.3 ps at SS (3 endpoints), -77.3 ps at FF (349); flat shift -433.6 ps at SS (2,741) and -312.7 ps at FF (3,755); sign-off func -7.3 ps at SS, -71.6 ps at FF (326), shift -432.8 ps at SS, shift output hold -656.9 ps at SS at the SerDes outputs | same | open |
| top routing, DRC and LVS | nine detailed-route passes: 161 router violations (122,719 after the first); on 26fb793 LVS 156 shorts, the other six items pass; DRC not run | router log of the b89c821 build, [runs/marlin_xc_register_copies.rst](runs/marlin_xc_register_copies.rst); `signoff run --only` on the 26fb793 rebuild | open |
| electrical limits, top | slew over 0.32 ns on 1,341 pins at SS, 344 at TT, 292 at FF; 2 drivers over their capacitance limit | sign-off's timing reports of `signoff run --only` on the 26fb793 rebuild, [runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst) | open |
| lane clocks 80 ps skew and 350 ps insertion from the partition pin | rx_clk 31.1 ps and 167.1 ps, tx_clk 31.0 ps and 145.8 ps at SS | `make clocks-lane_partition PARTITION_CLOCK_STAGE=9_final` on the partition with the memory on the east edge | met |
| core_clk skew 100 ps across partitions and top, insertion 595 ps | flat: 497.8 to 763.4 ps at SS, 223.3 ps of skew with derates; partition pins 351.4 to 398.1 ps; top registers and partition tree centres 188.7 ps apart; each partition tree 38.7 ps from its pin with derates (24.6 ps without, partition alone), over its 20 ps share | `make flat-clocks` on the 26fb793 rebuild, [runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst); `make clocks-lane_partition` | open |
| tx_clk_a and tx_clk_b within 80 ps over their four partitions | tx_clk_a 63.5 ps, tx_clk_b 63.8 ps over 6,040 registers each, flat with extracted parasitics | `make flat-clocks` on the 26fb793 rebuild | met |
| partition clock slew 60 ps at TT | clocks 16 of 16 items | whole `signoff` run of the rebuilt partition | met |
| Gray buses: 250 ps bit-to-bit, 1.5 ns data path, eight instances | 38 of 112 buses over 250 ps of bit-to-bit skew (worst 471.2 ps, the sixteen time-of-day buses among them); every data path within 1.5 ns (longest 685.4 ps) | `make flat-gray` on the 26fb793 rebuild, [runs/marlin_xc_rebuild_route.rst](runs/marlin_xc_rebuild_route.rst) | open |
| I/O delays (SerDes 1.0 ns, framer 450/500 ps, APB 4 ns) | in the constraints; the partition's budgets pass sign-off | whole `signoff` run of the partition | met at the partition |
| SLVT at most 25% of cells | partition 2.0%, top 4.2%, chip 2.5% on the final databases | `make vt-share` on the 26fb793 rebuild | met |
| line and branch coverage 90% | 98.6% lines (2,934 of 2,975), 97.9% branches (1,119 of 1,143) over both levels; the partition's modules 97.7% and 96.4% | `signoff run --only lock,design,bench,coverage,mutants` of the top on 069f184 and the whole `signoff` run of the partition on the b89c821 rebuild; first on 2cdf1c3, [runs/rtl_freeze.rst](runs/rtl_freeze.rst) | met; in CI |
| mutants 26 of 30 | partition: mutants 3 of 3 items; top 25 of 30 | whole sign-off run of the partition on the b89c821 rebuild; `signoff run --only lock,design,bench,coverage,mutants` on 069f184, [runs/mutant_survivors.rst](runs/mutant_survivors.rst) | met at the partition, open at the top |
| partition utilization 56% | 45.5% synthesized, 55.6% in sign-off's count of the final database | whole `signoff` run of the rebuilt partition | met |
| channels between partitions at most 12 um | 10 um | top floorplan | met |
| static IR drop 3% per rail (2% top, 1% partition) | partition 3.5 mV (0.50%); top: sign-off's ir check passed (2 of 2) | sign-off runs; top whole run on 1595a70 | met, the top on its one-pass route |
| scan shift through every chain of the final netlists | partition: 8 chains, 1,640 shifts, pass; top with its eight partitions: 80 chains, 1,640 shifts, longest chain 1,608, pass | `make -f tests/checks.mk scan-shift` with the arguments of `scan-shift-final`, for each level, on the final netlists of the 26fb793 rebuild | met |
| partition about 26,000 cells | 63,596 synthesized at `RX_ELASTIC_DEPTH` 12, the nearest legal depth | [runs/first_synthesis.rst](runs/first_synthesis.rst) | estimate corrected |
| top about 20,000 cells of its own | 154,819 synthesized, 139,560 in the top's sign-off count (buffers and ties aside), 169,473 final | [runs/marlin_xc_first_route.rst](runs/marlin_xc_first_route.rst) | estimate corrected; over sign-off's size bar |

Closed: the specification and interface manual, the reference model, the frozen RTL of both levels, the
top-level testbench (eight runs pass), six unit testbenches, the Gray pointer proof at every depth from 12 to
20, the four-state reset simulation (passed on 9d3671f), the constraints of both modes, the partition from
synthesis to GDS with its views, lane clock rules and whole sign-off run, in which every check but rtl passes,
and scan shift through every chain of both levels' final netlists. Both levels rebuild from the committed
files to GDS: the top has a routed database and a GDS.

Open, each with its figure in [signoff/pending](signoff/pending) or its run record: the partition's rtl
comparison (a fault of the check); the partition tree's core_clk spread (24.6 ps against its 20 ps share); at
the top, core_clk setup (-310.3 ps at SS, led by single registers that fan out across the die), hold in both
modes (shift output hold -656.9 ps at SS at the SerDes outputs), the clock tree across the hierarchy (223.3 ps of skew,
763.4 ps of insertion), the route's 161 violations (b89c821 build), the 156 LVS shorts of the 26fb793 route, DRC,
the electrical limits (1,341 slew pins at SS), the checks that gave no result on this build (routing, grid, power, ir, macros, clocks, sdc, constrained, exceptions, antenna and levels) and a complete verdict (drc and rtl were not run on this build), the Gray-bus skew (38 of 112
buses over 250 ps), and the top's mutant bar (24 of 30). About 129 flip-flops in words 5 to
7 of two five-entry arrays in `rx_lock` and `rx_window` are never addressed in operation (read from the
netlist) and stay in the frozen RTL. The locked planned sizes (52,000 and 40,000 cells) are twice the
requirements' estimates; they are kept as locked. The mutant checks keep four modules at the top and
rx_lane_demux in the partition out of their draws, because the tool's baseline misreads their variable
part-select stores after Yosys writes them; their unit testbenches stand in.

The RTL is frozen at the content of commit cad0642 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). An RTL change
after the freeze states in its commit the report, run or failing test that calls for it. One has been made:
069f184 gives the registers that led the routed top's setup groups copies beside their loads, with the flat
timing report as its reason.

## Building and testing

The sign-off tool is the installed `signoff` command, which the project needs and does not contain. The flow
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SymbiYosys and Python 3; the layout pictures also need ImageMagick. A clean
`make ci` takes about 40 minutes on this machine's kind. The partition's stages run at four threads, the
top's at eight; detailed routing runs at seven threads for the partition and twelve for the top, one after the other, since the two routers need about 23 and 32 GB; a run repeats exactly only at the same count. From a clean checkout the
partition's detailed route takes about 34 minutes (seven passes; 2 h 4 min with the memory in the north-east corner), and a whole `signoff` run of
it takes about 20 minutes at seven jobs. The top's nine detailed-route passes take about 2 h 32 min at twelve threads (38, 47, 33, 19 and then 2 to 6 minutes a pass, 35.8 GB at most), and its final stage about 4 minutes on this build; flat timing takes about ten minutes a session.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: installs what is missing, then `make ci` |
| `make ci` | the bench, mutants and coverage under `signoff`, the unit testbenches, the Gray pointer proof and its self-test, the partition flow through placement with the flow check, the floorplan check and its self-test, and `signoff run --early` on both levels; at the end it repeats each failed target with its last lines |
| `make place-lane_partition`, `make place-marlin_xc` | a level through synthesis, floorplan, power grid, scan and placement; each stage reruns when the content of its inputs changes |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | a level's clock trees with repair, global route, detailed route, and final database with its GDS |
| `make signoff-lane_partition` | the whole `signoff` run of the partition on its final database, and its clock check |
| `make eco-lane_partition` | hold repair on the routed database by threshold-voltage swaps, then the partition's delay cells and clock leaf copies routed incrementally, then a last swap round |
| `make signoff` | every level from the committed files to GDS, `signoff` on each, the top's hand-off views, and the project's own checks (flat timing, clocks, Gray buses, SLVT share, the floorplan checks of both levels, the four-state reset simulation, scan shift) |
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
| `make -f tests/checks.mk scan-shift NETLIST=... CHAINS=...` | a shift through every scan chain of a stitched netlist |
| `cd model && python3 -m unittest` | the reference model's self-tests |

The `tpram_128x64` views in `views/` are generated by `scripts/tpram_views.py` (`make views`). Every figure
that rests on them or on the kit's fakeram views is an estimate. The memory has no layout, so it stays an
empty cell in the partition's GDS.

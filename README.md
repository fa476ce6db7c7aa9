# Marlin-XC

Marlin-XC is a two-client transcoder between 100G client lanes and an OTN framer, on ASAP7 with a 1.0 GHz
core clock at SS (0.63 V, 100 C). Each client is 100GBASE-R or OTU4 over OTL4.4 on four SerDes lanes. The
block deskews and reorders the 20 logical lanes of each client, stamps PTP event messages with their arrival
time, transcodes 64b/66b to 256b/257b and maps the blocks into the framer's OTN payload. The egress direction
reverses this and adds the residence time to correctionField, with the UDP checksum and FCS updated. The
design has two levels: `lane_partition`, hardened once and placed eight times, and the top `marlin_xc`.

![routed top, four passes on the spread placement](runs/marlin_xc_route_passes.png)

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
no overflow. Its detailed route converged to no violation in seven passes and 34 minutes; before, it took
2 h 4 min and stalled at 8 markers under the crowded north pins. The incremental route of its ECO stopped once
on a pin with no access point (DRT-1231). The flow now routes the nets around such a pin again and retries
(`flow/scripts/retry_access.sh`). Its whole `signoff` run on this build ended `SIGNOFF OPEN lane_partition: 25 passed; open: rtl`, once the
func-mode crossing entry for `scan_out` named the flip-flops that now end the chains. rtl is a fault of the check
(a `tool:` row in [signoff/pending](signoff/pending)). DRC, LVS, the routing deck, slack in both modes at every
corner (+40.0 ps setup at SS, +5.2 ps hold), electrical, clocks, IR and mutants pass. The project's clock check
finds 24.6 ps of core_clk spread in the partition's tree, over its 20 ps share.

The top has its clock tree, a global route from the spread placement of f5ff91d (density 0.35, clock nets
above the leaves on M6 and M7, slew, setup and hold repaired with global-route parasitics), a detailed route
of four passes, a final database and a GDS. Its router went from 120,525 violations after the first pass to
39,310, 32,657 and 3,734 after the fourth, so the route converges; the flow stops it there. The markers left
lie in the band just above the partitions, most of them at x = 560 um
([runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst)). On this database flat timing in sta
gives func setup -370.8 ps at SS (1,963 endpoints), as on the one-pass route, so that miss is the design's and
not the unfinished route's. The worst path runs from partition 3's head register into client A's lane reorder.
Its partition's core_clk pin is reached at 548 ps, against 390 ps after the tree, so the partition's flip-flops
clock 246 ps after the reorder's; the partition drives the port through a BUFx2 into 31.7 fF of band wire,
where its SDC assumes 5 fF; and the pop decision adds 611 ps. Scan shift passes through all 80 chains of the
final netlists. The layout and timing checks of `signoff` on it ran with drc, rtl, bench, coverage, mutants,
gatesim and levels left out, and were stopped after 90 minutes: routing, macros, clocks, sdc, constrained
and exceptions gave no result. The top has had no whole `signoff` run on a routed database that reached its end.

The top's next build has a partition clock tree with a buffer at least every 60 um, on runs 58 um above the
band's foot, where M6 is less busy ([runs/marlin_xc_partition_trunk.rst](runs/marlin_xc_partition_trunk.rst)).
The partition tree is balanced against the median of the top registers' arrivals, since most of them lie
within 40 ps and a few wide leaf clusters trail up to 114 ps after the median. The global route is not
timing-driven: with the router's critical-net share, one column of its report held 3,002 tracks of overflow. The repair at
global route reads the routed parasitics back from SPEF, since with them live each change of the resizer was
routed again across the whole grid: it now takes minutes, where its electrical repair had not ended after 28
minutes ([runs/marlin_xc_median_balance.rst](runs/marlin_xc_median_balance.rst), built on 638b329 against the rebuilt
partition's views). That top reaches global route with core_clk setup -171.9 ps at SS before its repair
(-245.3 ps on fad0376, -315.1 ps on f5ff91d). After the repair, routed again, setup is -179.0 ps at SS on 774
endpoints and hold -31.5 ps at FF on 29, with 290 tracks of overflow in the layer table. The worst path runs
from partition 7's `rx_lane_locked` across the band into client B's status register. That top has not been
routed in detail.

Each figure names the run that gave it. The partition's come from its final database with the memory on the
east edge, built by the flow of fad0376, and its whole sign-off run on it
([runs/lane_partition_memory_east_final.rst](runs/lane_partition_memory_east_final.rst)). The top's come from
[runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst) (f5ff91d placement, tree and global route,
detailed route and final database on 9e6ac58, against the earlier partition with its memory in the north-east
corner), or, where that run gave none, from
[runs/marlin_xc_route_spread.rst](runs/marlin_xc_route_spread.rst) (the same build with one route pass) or
[runs/marlin_xc_first_route.rst](runs/marlin_xc_first_route.rst) (28225d2 databases). The top's figures at
global route on fad0376 are in [runs/marlin_xc_partition_trunk.rst](runs/marlin_xc_partition_trunk.rst), and on
638b329 in [runs/marlin_xc_median_balance.rst](runs/marlin_xc_median_balance.rst); neither top has a detailed route. Timing is
at SS (0.63 V, 100 C) and FF with 5% OCV and the specification's uncertainties. Figures that rest on the memory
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
| core_clk 1.0 ns at SS, top | -362.6 ps setup in func at SS (1,943 endpoints), -196.8 ps at TT, -105.6 ps at FF; flat in sta -370.8 ps at SS (1,963) and -105.6 ps at FF | sign-off's timing reports of `signoff run --only` and `make flat-timing` on the four-pass route (9e6ac58), [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst) | open |
| hold, top | func -9.3 ps at SS (6 endpoints), -77.7 ps at FF (660); shift -385.7 ps at SS, output hold -553.7 ps; flat shift -489.4 ps at SS and -421.3 ps at FF | same | open |
| top routing, DRC and LVS | four detailed-route passes: 3,734 router violations (120,525 after the first); LVS 231 shorts, the other six items pass; DRC not judged on this build | router log and `signoff run --only` on 9e6ac58, [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst) | open |
| electrical limits, top | slew over 0.32 ns on 3,032 pins at SS (2,933 on the one-pass route); 1,024 SerDes ports with no buffer on the one-pass route | sign-off's timing reports on 9e6ac58; `signoff run --only` on afb1148 | open |
| lane clocks 80 ps skew and 350 ps insertion from the partition pin | rx_clk 31.1 ps and 167.1 ps, tx_clk 31.0 ps and 145.8 ps at SS | `make clocks-lane_partition PARTITION_CLOCK_STAGE=9_final` on the partition with the memory on the east edge | met |
| core_clk skew 100 ps across partitions and top, insertion 595 ps | flat on the four-pass top: 462.7 to 774.7 ps at SS, 301.4 ps of skew with derates; partition pins 415.8 to 522.4 ps; each partition tree 20.5 ps of spread, over its 20 ps share (24.6 ps for the rebuilt partition alone) | `make flat-clocks` on 9e6ac58, [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst); `make clocks-lane_partition` | open |
| tx_clk_a and tx_clk_b within 80 ps over their four partitions | tx_clk_a 65.5 ps, tx_clk_b 65.2 ps over 6,040 registers each, flat with extracted parasitics (101.6 and 95.1 ps on the first routed top) | `make flat-clocks` on 9e6ac58, [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst) | met |
| partition clock slew 60 ps at TT | clocks 16 of 16 items | whole `signoff` run of the rebuilt partition | met |
| Gray buses: 250 ps bit-to-bit, 1.5 ns data path, eight instances | 34 of 112 buses over 250 ps of bit-to-bit skew (worst 380.7 ps); every data path within 1.5 ns (longest 727.1 ps); flat, four-pass top | `make flat-gray` on 9e6ac58, [runs/marlin_xc_route_passes.rst](runs/marlin_xc_route_passes.rst) | open |
| I/O delays (SerDes 1.0 ns, framer 450/500 ps, APB 4 ns) | in the constraints; the partition's budgets pass sign-off | whole `signoff` run of the partition | met at the partition |
| SLVT at most 25% of cells | partition 2.0%, top 4.0%, chip 2.5% on the final databases | `make vt-share` on 9e6ac58 | met |
| line and branch coverage 90% | 98.6% lines, 97.9% branches over both levels; the partition's modules 97.7% and 96.4% | `signoff run --only coverage` on 2cdf1c3, [runs/rtl_freeze.rst](runs/rtl_freeze.rst); whole `signoff` run of the partition on 5d9b112 | met; in CI |
| mutants 26 of 30 | partition: mutants 3 of 3 items; top 24 of 30 | whole sign-off run of the partition on fad0376 (26 of 30); `signoff run --only lock,design,bench,mutants` on 9e6ac58, [runs/mutant_survivors.rst](runs/mutant_survivors.rst) | met at the partition, open at the top |
| partition utilization 56% | 45.5% synthesized, 55.6% in sign-off's count of the final database | whole `signoff` run of the rebuilt partition | met |
| channels between partitions at most 12 um | 10 um | top floorplan | met |
| static IR drop 3% per rail (2% top, 1% partition) | partition 3.5 mV (0.50%); top: sign-off's ir check passed (2 of 2) | sign-off runs; top whole run on 1595a70 | met, the top on its one-pass route |
| scan shift through every chain of the final netlists | partition with the memory on the east edge: 8 chains, 12,705 flip-flops, 1,640 shifts, pass; top with its eight earlier partitions: 80 chains, 124,144 flip-flops, 1,640 shifts, pass | `make -f tests/checks.mk scan-shift` with the partition's arguments of `scan-shift-final` on the final netlist of the rebuilt partition (0797333); `scan-shift-final` on the four-pass top (9e6ac58) | met for the partition; the top on its earlier build |
| partition about 26,000 cells | 63,596 synthesized at `RX_ELASTIC_DEPTH` 12, the nearest legal depth | [runs/first_synthesis.rst](runs/first_synthesis.rst) | estimate corrected |
| top about 20,000 cells of its own | 154,819 synthesized, 139,560 in the top's sign-off count (buffers and ties aside), 169,473 final | [runs/marlin_xc_first_route.rst](runs/marlin_xc_first_route.rst) | estimate corrected; over sign-off's size bar |

Closed: the specification and interface manual, the reference model, the frozen RTL of both levels, the
top-level testbench (eight runs pass), six unit testbenches, the Gray pointer proof at every depth from 12 to
20, the four-state reset simulation (passed on 9d3671f), the constraints of both modes, and the partition from
synthesis to GDS with its views, lane clock rules and whole sign-off run, in which every check but rtl passes
(the rebuild with the memory on the east edge, whose scan shift simulation also passes).

Open, each with its figure in [signoff/pending](signoff/pending) or its run record: the partition's rtl
comparison (a fault of the check); the partition tree's core_clk spread (24.6 ps against its 20 ps share); at
the top, the macros check (the partition LEF's obstructions start 0.185 um apart in the layout's and the
final views) and clock-pin slew at TT (210.67 ps on 202 pins); at the top, core_clk setup (-362.6 ps at SS), hold in both modes, the
partition's clock insertion from the top, the electrical limits (3,032 slew pins at SS), the route's 3,734
violations and the 231 LVS shorts that they leave, flat timing, DRC, and a complete verdict (drc, rtl,
levels, bench, coverage, mutants and gatesim were not run on this build), the Gray-bus skew (34 of 112
buses over 250 ps), and the top's mutant bar (24 of 30). About 129 flip-flops in words 5 to
7 of two five-entry arrays in `rx_lock` and `rx_window` are never addressed in operation (read from the
netlist) and stay in the frozen RTL. The locked planned sizes (52,000 and 40,000 cells) are twice the
requirements' estimates; they are kept as locked. The mutant checks keep four modules at the top and
rx_lane_demux in the partition out of their draws, because the tool's baseline misreads their variable
part-select stores after Yosys writes them; their unit testbenches stand in.

The RTL is frozen at the content of commit cad0642 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). An RTL change
after the freeze states in its commit the report, run or failing test that calls for it.

## Building and testing

The sign-off tool is the installed `signoff` command, which the project needs and does not contain. The flow
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SymbiYosys and Python 3; the layout pictures also need ImageMagick. A clean
`make ci` takes about 40 minutes on this machine's kind. The partition's stages run at four threads, the
top's at eight; detailed routing runs at seven threads for the partition and twelve for the top, one after the other, since the two routers need about 23 and 32 GB; a run repeats exactly only at the same count. From a clean checkout the
partition's detailed route takes about 34 minutes (seven passes; 2 h 4 min with the memory in the north-east corner), and a whole `signoff` run of
it takes about 20 minutes at seven jobs. The top's four detailed-route passes take about 3 hours at eight threads (49, 58, 47 and 25 minutes), and its final stage 7 minutes.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: installs what is missing, then `make ci` |
| `make ci` | the bench, mutants and coverage under `signoff`, the unit testbenches, the Gray pointer proof and its self-test, the partition flow through placement with the flow check, the floorplan check and its self-test, and `signoff run --early` on both levels; at the end it repeats each failed target with its last lines |
| `make place-lane_partition`, `make place-marlin_xc` | a level through synthesis, floorplan, power grid, scan and placement; each stage reruns when the content of its inputs changes |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | a level's clock trees with repair, global route, detailed route, and final database with its GDS |
| `make signoff-lane_partition` | the whole `signoff` run of the partition on its final database, and its clock check |
| `make eco-lane_partition` | hold repair on the routed database by threshold-voltage swaps, then the partition's delay cells and clock leaf copies routed incrementally, then a last swap round |
| `make signoff` | every level from the committed files to GDS, `signoff` on each, and the project's own checks (flat timing, clocks, Gray buses, SLVT share, floorplan, scan shift) |
| `make flat-checks`, `make flat-selftest` | flat timing of the top with its partitions in sta, the clock and Gray-bus checks across the hierarchy, and their self-tests, on the final databases |
| `make image-stage-lane_partition` | a picture of a level's final database (`IMAGE_STAGE` names another stage) |
| `make timing-lane_partition`, `make timing-marlin_xc` | worst paths per clock at placement |
| `make clocks-lane_partition`, `make clocks-lane_partition-selftest` | the partition's clock trees at SS and FF against the lane clock limits and the core_clk share; the self-test loads every other leaf and must fail |
| `make vt-share`, `make vt-share-selftest` | the SLVT share per level and over the chip; the self-test counts half the LVT cells as SLVT and must fail |
| `make -f tests/checks.mk units` | the unit testbenches in `tests/unit` |
| `make -f tests/checks.mk formal` | the Gray pointer proof at every `RX_ELASTIC_DEPTH` from 12 to 20; `formal-selftest` shows it failing a pointer that counts from zero (tests/cases/rx_gray_pointer_wrap_from_zero.sv) |
| `make -f tests/checks.mk xcheck` | the four-state reset simulation of the top in Icarus (about 16 minutes) |
| `make -f tests/checks.mk scan-shift NETLIST=... CHAINS=...` | a shift through every scan chain of a stitched netlist |
| `cd model && python3 -m unittest` | the reference model's self-tests |

The `tpram_128x64` views in `views/` are generated by `scripts/tpram_views.py` (`make views`). Every figure
that rests on them or on the kit's fakeram views is an estimate. The memory has no layout, so it stays an
empty cell in the partition's GDS.

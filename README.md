# Marlin-XC

Marlin-XC is a two-client transcoder between 100G client lanes and an OTN framer, on ASAP7 with a 1.0 GHz
core clock at SS (0.63 V, 100 C). Each client is 100GBASE-R or OTU4 over OTL4.4 on four SerDes lanes. The
block deskews and reorders the 20 logical lanes of each client, stamps PTP event messages with their arrival
time, transcodes 64b/66b to 256b/257b and maps the blocks into the framer's OTN payload. The egress direction
reverses this and adds the residence time to correctionField, with the UDP checksum and FCS updated. The
design has two levels: `lane_partition`, hardened once and placed eight times, and the top `marlin_xc`.

![placed top](runs/marlin_xc_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). [runs/](runs) keeps the table of runs and a record of each run
that decided something.

## Status

The design is **not signed off**. The RTL is complete and the top-level testbench passes. The partition is
placed, has its clock trees and is routed globally without overflow; its first detailed route did not
converge in the time it had. The top is placed and meets setup there. Clock trees at the top, routing of the
top, GDS and the full `signoff` runs have not been reached.

Each figure names the run record that gives it. The partition figures come from commit 4099de5 and the top's
from 9d3671f, where the RTL last changed. Timing is at SS (0.63 V, 100 C) with 5% OCV, the
uncertainties of the specification and scan flip-flops in place, with placement or global-route parasitics.
Figures that rest on the memory views are estimates.

| Target (requirements) | Measured | From | State |
|---|---|---|---|
| pipeline accepts 0.87 blocks per core cycle (two OTU4 clients) | 0.876 | bench run `workload` | met |
| PTP stamp and residence time within 2.6 ns at the SerDes pins | worst residence error 1.50 ns, every stamp and correction checked | bench run `ptp` | met in simulation |
| 180 ns of lane skew absorbed, both protocols | passes with permuted lanes | bench runs `workload` (OTU4), `skew` (Ethernet and mixed) | met in simulation |
| core_clk 1.0 ns at SS, partition | +48.1 ps setup after global route | [runs/lane_partition_route.rst](runs/lane_partition_route.rst) | met at global route |
| rx_clk and tx_clk 2.289 ns at SS, partition | +878.6 ps and +649.7 ps | same | met at global route |
| hold at FF, partition | +1.7 ps (tx_clk), +2.8 ps (core_clk) | same | met at global route, under the 10 ps margin kept for flat timing |
| partition routing | global route 0 overflow; detailed route stopped in its fourth pass at 6,660 violations | same | open |
| core_clk 1.0 ns at SS, top | +23.0 ps setup at placement (lane clocks +928.0 ps, bounded crossings +128.3 ps) | [runs/marlin_xc_place_fixes.rst](runs/marlin_xc_place_fixes.rst) | met at placement |
| reset inputs 1.5 ns, configuration and time-bus crossings into the partitions | every bound met at the top's placement (worst the core reset into partition 7, +128.3 ps against 1,000 ps) | same | met at placement |
| hold at FF, top | not timed at FF | | open |
| skew 80 ps per lane clock, 100 ps core_clk; insertion 595 ps and 350 ps | partition lane clocks 209 to 290 ps, spread 56 to 60 ps with derates; partition core_clk spread 43.7 ps without derates against its 20 ps share; no tree at the top | [runs/lane_partition_route.rst](runs/lane_partition_route.rst) | lane clocks met in the partition; core_clk open |
| Gray buses: 250 ps bit-to-bit, 1.5 ns data path, eight instances | time bus copies reach the partitions with +155.3 ps or more against their 600 ps share at placement; skew not measured | [runs/marlin_xc_place_fixes.rst](runs/marlin_xc_place_fixes.rst) | open |
| I/O delays (SerDes 1.0 ns, framer 450/500 ps, APB 4 ns) | in the constraints; early sign-off passes both levels | `make ci` | constrained, not signed off |
| SLVT at most 25% of cells | partition 2.0%, top 2.6%, chip 2.4% | `scripts/check_vt_share.tcl` on the globally routed partition and the placed top | met before routing |
| line and branch coverage 90% | 98.6% lines, 97.9% branches over both levels | `signoff run --only coverage` on 2cdf1c3, [runs/rtl_freeze.rst](runs/rtl_freeze.rst) | met; in CI |
| partition utilization 56% | 56.0% synthesized, 63.2% placed, 66% after the tree and hold repair | [runs/lane_partition_route.rst](runs/lane_partition_route.rst) | met |
| channels between partitions at most 12 um | 10 um | top floorplan | met |
| static IR drop 3% per rail (2% top, 1% partition) | not analysed | | open |
| partition about 26,000 cells | 63,597 at `RX_ELASTIC_DEPTH` 12, the nearest legal depth | [runs/first_synthesis.rst](runs/first_synthesis.rst) | estimate corrected |
| top about 20,000 cells of its own | about 154,000 | same | estimate corrected; over sign-off's size bar |

Closed: the specification and interface manual, the reference model, the complete RTL of both levels, the
top-level testbench (eight runs pass, 23 of 23 bench items), six unit testbenches, the Gray pointer proof at
every depth from 12 to 20, the four-state reset simulation (passed on 9d3671f), the scan shift script, the
constraints of both modes, the partition's floorplan, placement, clock trees and global route with their
checks, and the top's placement, which meets setup with every bound across the partition edge met.

Open, each with its figure in [signoff/pending](signoff/pending) or its run record: the partition's detailed route, the mutant bar (24 of 30 caught on the final RTL, 26 needed; the
survivors are listed with the reason each was not caught in signoff/pending), the top's size against the locked planned
cells, the top's clock tree, routing, GDS and every sign-off check that needs them, the partition core_clk
tree's spread against its share of the skew budget, and the Gray-bus and flat-timing scripts, which need
routed databases. The locked planned sizes (52,000 and 40,000 cells) are twice the requirements' estimates;
they are kept as locked. The mutant check keeps four modules out of its draw because its baseline misreads
their variable part-select stores after Yosys writes them; tried again on signoff 1.6d without the exclusions,
the baseline still fails, and their unit testbenches stand in.

The RTL is frozen at the content of commit cad0642 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). An RTL change
after the freeze states in its commit the report, run or failing test that calls for it.

## Building and testing

The sign-off tool is the installed `signoff` command, which the project needs and does not contain. The flow
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SymbiYosys and Python 3; the layout pictures also need ImageMagick. A clean
`make ci` takes about 40 minutes on this machine's kind. The partition's stages run at four threads, the
top's at six and detailed routing at eight; a run repeats exactly only at the same count.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: installs what is missing, then `make ci` |
| `make ci` | the bench, mutants and coverage under `signoff`, the unit testbenches, the Gray pointer proof, the partition flow through placement with the flow check, the floorplan check and its self-test, and `signoff run --early` on both levels; at the end it repeats each failed target with its last lines |
| `make place-lane_partition`, `make place-marlin_xc` | a level through synthesis, floorplan, power grid, scan and placement; each stage reruns when the content of its inputs changes |
| `make cts-lane_partition`, `make grt-lane_partition`, `make route-lane_partition`, `make final-lane_partition` | the partition's clock trees, global route with hold repair, detailed route, and final database with its GDS |
| `make signoff-lane_partition` | the whole `signoff` run of the partition on its final database, and its clock check |
| `make timing-lane_partition`, `make timing-marlin_xc` | worst paths per clock at placement |
| `make clocks-lane_partition`, `make clocks-lane_partition-selftest` | the partition's clock trees at SS and FF against the lane clock limits and the core_clk share; the self-test loads every other leaf and must fail |
| `make vt-share`, `make vt-share-selftest` | the SLVT share per level and over the chip; the self-test counts half the LVT cells as SLVT and must fail |
| `make -f tests/checks.mk units` | the unit testbenches in `tests/unit` |
| `make -f tests/checks.mk formal` | the Gray pointer proof at every `RX_ELASTIC_DEPTH` from 12 to 20 |
| `make -f tests/checks.mk xcheck` | the four-state reset simulation of the top in Icarus (about 16 minutes) |
| `make -f tests/checks.mk scan-shift NETLIST=... CHAINS=...` | a shift through every scan chain of a stitched netlist |
| `cd model && python3 -m unittest` | the reference model's self-tests |

The `tpram_128x64` views in `views/` are generated by `scripts/tpram_views.py` (`make views`). Every figure
that rests on them or on the kit's fakeram views is an estimate. The memory has no layout, so it stays an
empty cell in the partition's GDS.

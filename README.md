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

The design is **not signed off**. The RTL is complete and the top-level testbench passes. Both levels are
placed and the partition has its clock trees; routing, GDS and the full `signoff` run have not been reached.

The figures below come from commit 8512569; the RTL has not changed since d4795f8. Timing is at SS (0.63 V, 100 C) with 5% OCV, the
uncertainties of the specification, scan flip-flops in place, placement parasitics and ideal clocks. Figures
that rest on the memory views are estimates.

| Target (requirements) | Measured | From | State |
|---|---|---|---|
| pipeline accepts 0.87 blocks per core cycle (two OTU4 clients) | 0.876 | bench run `workload` | met |
| PTP stamp and residence time within 2.6 ns at the SerDes pins | worst residence error 1.50 ns, every stamp and correction checked | bench run `ptp` | met in simulation |
| 180 ns of lane skew absorbed, both protocols | passes with permuted lanes | bench runs `workload` (OTU4), `skew` (Ethernet and mixed) | met in simulation |
| core_clk 1.0 ns at SS, partition | +90.2 ps setup at placement | [runs/lane_partition_place.rst](runs/lane_partition_place.rst) | met at placement |
| rx_clk and tx_clk 2.289 ns at SS, partition | +950.4 ps and +885.8 ps | same | met at placement |
| partition after clock tree synthesis, SS and FF | setup +75.0 ps, hold +7.5 ps at FF; lane clock insertion 203 to 271 ps, spread 28 to 30 ps | [runs/lane_partition_cts.rst](runs/lane_partition_cts.rst) | global route overflows (490) |
| core_clk 1.0 ns at SS, top | -69.8 ps setup at placement (269 endpoints); the reset inputs of partitions 6 and 7 miss their 1,000 ps bound by up to 525.5 ps | [runs/marlin_xc_place.rst](runs/marlin_xc_place.rst) | open (target -50 ps at placement) |
| hold at FF | partition +7.5 ps after its clock tree; top not timed at FF | | open |
| skew 80 ps per lane clock, 100 ps core_clk; insertion 595 ps and 350 ps | partition trees only (core_clk 162 to 216 ps, 34 ps spread); no tree at the top | [runs/lane_partition_cts.rst](runs/lane_partition_cts.rst) | open |
| Gray buses: 250 ps bit-to-bit, 1.5 ns data path, eight instances | constrained (`set_max_delay` with reasons), not measured | | open |
| I/O delays (SerDes 1.0 ns, framer 450/500 ps, APB 4 ns) | in the constraints; early sign-off passes both levels | `make ci` | constrained, not signed off |
| SLVT at most 25% of cells | partition 2.1%; top 3.8% | placement records | met at placement |
| partition utilization 56% | 56.0% synthesized, 63.2% placed | [runs/lane_partition_place.rst](runs/lane_partition_place.rst) | met |
| channels between partitions at most 12 um | 10 um | top floorplan | met |
| static IR drop 3% per rail (2% top, 1% partition) | not analysed | | open |
| partition about 26,000 cells | 63,557 at `RX_ELASTIC_DEPTH` 12, the nearest legal depth | [runs/first_synthesis.rst](runs/first_synthesis.rst) | estimate corrected |
| top about 20,000 cells of its own | about 154,000 | same | estimate corrected; over sign-off's size bar |

Closed: the specification and interface manual, the reference model, the complete RTL of both levels, the
top-level testbench (eight runs pass, 23 of 23 bench items), six unit testbenches, the Gray pointer proof at
every depth from 12 to 20, the four-state reset simulation, the scan shift script, the constraints of both
modes, and the flow of both levels through placement with its checks.

Open, each with its figure in [signoff/pending](signoff/pending) or its run record: the top's placed timing
(core_clk -69.8 ps, led by the time base's `slot` reaching the egress scheduler across the die, and the reset
inputs of the east partitions, which enter on the west edge), the partition's global route (490 overflows
around the memory), the mutant bar (24 of 30 caught, 26 needed), the top's size against the locked planned
cells, the top's clock tree, routing, GDS and every sign-off check that needs them, and the project's own
skew, Gray-bus and flat-timing scripts, which need routed databases.
The locked planned sizes (52,000 and 40,000 cells) are twice the requirements' estimates; they are kept as
locked. The mutant check keeps four modules out of its draw because its baseline misreads their variable
part-select stores after Yosys writes them; their unit testbenches stand in.

## Building and testing

The sign-off tool is the installed `signoff` command, which the project needs and does not contain. The flow
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SymbiYosys and Python 3; the layout pictures also need ImageMagick. A clean
`make ci` takes about 31 minutes on this machine's kind.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration: installs what is missing, then `make ci` |
| `make ci` | the bench under `signoff` (lock, design, bench), the partition flow through placement with the flow check, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make place-lane_partition`, `make place-marlin_xc` | a level through synthesis, floorplan, power grid, scan and placement; each stage reruns when the content of its inputs changes |
| `make timing-lane_partition`, `make timing-marlin_xc` | worst paths per clock at placement |
| `make -f tests/checks.mk units` | the unit testbenches in `tests/unit` |
| `make -f tests/checks.mk formal` | the Gray pointer proof at every `RX_ELASTIC_DEPTH` from 12 to 20 |
| `make -f tests/checks.mk xcheck` | the four-state reset simulation of the top in Icarus (about 16 minutes) |
| `make -f tests/checks.mk scan-shift NETLIST=... CHAINS=...` | a shift through every scan chain of a stitched netlist |
| `cd model && python3 -m unittest` | the reference model's self-tests |

The `tpram_128x64` views in `views/` are generated by `scripts/tpram_views.py` (`make views`). Every figure
that rests on them or on the kit's fakeram views is an estimate.

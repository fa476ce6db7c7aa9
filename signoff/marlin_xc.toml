include = "signoff/marlin_xc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/marlin_xc/orfs/results/asap7/marlin_xc/base/1_2_yosys.v"
odb = "build/flow/marlin_xc/9_final.odb"
gds = "build/flow/marlin_xc/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marlin_xc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marlin_xc.sdc"]

# scan_out is idle in func and given the framer budget there, so that every
# output of the mode has a delay.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[macro]]
name = "lane_partition"
lef = "build/flow/lane_partition/views_final/lane_partition.lef"
gds = "build/flow/lane_partition/9_final.gds"
lib = { slow = "build/flow/lane_partition/views_final/lane_partition_slow.lib", typical = "build/flow/lane_partition/views_final/lane_partition_typical.lib", fast = "build/flow/lane_partition/views_final/lane_partition_fast.lib" }
report = "build/signoff/lane_partition/report.json"

[[macro]]
name = "tpram_128x64"
lef = "views/tpram_128x64.lef"
lib = { typical = "views/tpram_128x64.lib" }
model = ["models/tpram_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[power]
macro_mw.tpram_128x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n_a", "tx_rst_n_b", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n_a", "tx_rst_n_b", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchroniser released during scan shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by case analysis in each mode and set by the tester before a test starts"

# Yosys writes a store into a variable part-select (x[64*i +: 64] <= ...) as a
# shifted select with a negative start, and Verilator reads that start as 0, so
# the mutant baseline of these modules fails on the RTL as Yosys reads it. They
# are simulated as written; their unit benches cover them.
[[mutants.keep]]
module = "rx_lane_demux"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

[[mutants.keep]]
module = "egress_departure"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

[[mutants.keep]]
module = "egress_distributor"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

[[mutants.keep]]
module = "egress_fcs_update"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"

[files]
synth = "build/flow/lane_partition/orfs/results/asap7/lane_partition/base/1_2_yosys.v"
odb = "build/flow/lane_partition/9_final.odb"
gds = "build/flow/lane_partition/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition.sdc"]

[routing]
top_supply_layer = "M6"

# port budgets of the partition, derived from the top's in its SDC
[[timing.port]]
name = "serdes_rx_*"
modes = ["func"]
input_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = "serdes_tx_*"
modes = ["func"]
output_ns = [0.0, 1.0]
against = "pin"

# rx_pop comes from a register of the top, which needs only its
# clock-to-output and the wire across the band
[[timing.port]]
name = "rx_pop*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchroniser released during scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
reason = "Gray count of core_clk cycles from the top's register, sampled in rx_clk and tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_otn", "cfg_marker_spacing", "lane_base"]
reason = "static configuration from core_clk, changed only while the lane is in reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by case analysis in each mode and set by the tester before a test starts"

# Yosys writes a store into a variable part-select (x[64*i +: 64] <= ...) as a
# shifted select with a negative start, and Verilator reads that start as 0, so
# the mutant baseline of this module fails on the RTL as Yosys reads it. It is
# simulated as written, and its unit bench covers it.
[[mutants.keep]]
module = "rx_lane_demux"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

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

# Crossings into the partitions end at their pins here, since the partition
# is a hardened block; its own synchronisers stand behind those pins and the
# partition's sign-off proves them (signoff/lane_partition.toml).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n_a", "tx_rst_n_b"]
to = ["g_partition[*].u_partition.core_rst_n", "g_partition[*].u_partition.rx_rst_n", "g_partition[*].u_partition.tx_rst_n"]
modes = ["func"]
reason = "reset pins of the hardened partitions, each released through the partition's own reset synchronisers, which the partition's crossings check proves"

[[crossing]]
scheme = "other"
from = ["u_control.u_time_base.time_gray"]
to = ["g_partition[*].u_partition.time_gray"]
reason = "Gray count of core_clk cycles into each partition, sampled there by two-flop synchronisers in rx_clk and tx_clk, which the partition's crossings check proves; its bit-to-bit skew is the project's Gray-bus check"

[[crossing]]
scheme = "other"
from = ["partition_otn", "partition_spacing"]
to = ["g_partition[*].u_partition.cfg_otn", "g_partition[*].u_partition.cfg_marker_spacing"]
reason = "static lane configuration from core_clk, changed only while the lane is in reset and synchronised inside each partition, which the partition's crossings check proves"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
modes = ["func"]
reason = "chain inputs, read only in shift mode; in func scan_en is held low and the scan muxes inside the partition take the functional data"

[[crossing]]
scheme = "other"
from = ["g_partition[*].u_partition.scan_out", "u_control.u_apb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is the end of a scan chain and carries nothing in func, where scan_en is held low; the apb_clk registers have a chain of their own, whose last register is whichever APB register the stitching by location puts last"

# APB registers and the core_clk control: one request at a time by a
# four-phase handshake, the fields held while the request is raised
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.request", "u_control.u_access.acknowledge"]
reason = "four-phase request and acknowledge between apb_clk and core_clk, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.marker_spacing", "u_control.u_apb_regs.protocol", "u_control.u_apb_regs.ptp_enable"]
reason = "static configuration registers (the protocol is static in functional mode), synchronised bit by bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.inc_frac", "u_control.u_apb_regs.inc_ns"]
reason = "time-of-day increment, synchronised bit by bit into core_clk; a write may give a mix of old and new bits for one core_clk cycle, and the time of day then takes that one mixed step"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.request_write", "u_control.u_apb_regs.request_index", "u_control.u_apb_regs.request_data"]
reason = "request fields, held in apb_clk while the request is raised and taken in core_clk only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.set_sec", "u_control.u_apb_regs.set_ns", "u_control.u_apb_regs.adjust_ns"]
reason = "time-of-day operands, held in apb_clk while a command's request is raised and taken in core_clk only on the command start that follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_access.read_data", "u_control.u_time_of_day.snapshot_sec", "u_control.u_time_of_day.snapshot_ns"]
reason = "read data and the time-of-day snapshot, held in core_clk until the request drops and taken in apb_clk only once the synchronised acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins of the top's own domains, each released through its domain's reset synchroniser; the lane resets reach only the partitions (entry above)"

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

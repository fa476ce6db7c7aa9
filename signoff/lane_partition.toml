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

# lane clock and core_clk crossings inside the partition
[[crossing]]
scheme = "other"
from = ["receive.demux.word", "transmit.time_sync.q", "receive.elastic.entries"]
to = ["scan_out"]
reason = "scan_out is the end of a scan chain and carries nothing in func, where scan_en is held low; the chains are stitched by location, so the flip-flops that end them follow the placement (on the memory-east floorplan, receive.demux.word[40], transmit.time_sync.q[15], the second stage of the time synchroniser, and a word of receive.elastic.entries)"

[[crossing]]
scheme = "synchroniser"
from = ["receive.elastic.read_pointer.code", "receive.elastic.write_pointer.code", "receive.lock.id", "receive.lock.lane_locked", "receive.lock.lock_state", "transmit.depart_return.toggle", "transmit.lanes[*].fifo.read_count", "transmit.lanes[*].fifo.read_gray", "transmit.lanes[*].fifo.write_gray", "transmit.lanes[*].fifo.write_pointer"]
reason = "Gray pointers of the elastic buffer and the transmit FIFOs, the lane lock status and the departure toggle, each into a two-flop synchroniser; synthesis merges the top bit of a Gray pointer with the binary pointer or count, so those names carry it"

[[crossing]]
scheme = "reset"
from = ["transmit.running"]
reason = "rises once the transmit side leaves reset and reaches core_clk only through a two-flop synchroniser, as a reset release"

[[crossing]]
scheme = "qualified"
from = ["transmit.lanes[*].fifo.entry"]
to = ["transmit.gearbox.block", "transmit.gearbox.is_marker"]
reason = "FIFO words, read in tx_clk only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["transmit.depart_return.mailbox_lane", "transmit.depart_return.mailbox_valid", "transmit.depart_return.mailbox_index", "transmit.depart_return.mailbox_time"]
to = ["transmit.depart_return.depart_index", "transmit.depart_return.depart_lane", "transmit.depart_return.depart_strobe", "transmit.depart_return.depart_time"]
reason = "departure mailbox, held for four tx_clk cycles after its toggle and taken in core_clk when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["receive.elastic.entries"]
to = ["receive.elastic.read_data"]
reason = "elastic buffer words, read in core_clk only below the synchronised write pointer"

# Yosys writes a store into a variable part-select (x[64*i +: 64] <= ...) as a
# shifted select with a negative start, and Verilator reads that start as 0, so
# the mutant baseline of this module fails on the RTL as Yosys reads it. It is
# simulated as written, and its unit bench covers it.
[[mutants.keep]]
module = "rx_lane_demux"
reason = "tool: variable part-select stores are misread after Yosys writes them, so the baseline fails"

# RTL registers that synthesis merges or renames, so that the final netlist has
# no register of their name: the rtl check compares what they feed over its
# random runs. Seen in the check's points.txt on the final netlist of 2200c8a:
# - the top bit of each Gray pointer's binary count, merged with the top bit
#   of its Gray code (rx_gray_pointer in rx_elastic, tx_fifo);
# - the deskew's pending counts of lanes 1 to 4, kept in one word with lane 0;
# - check_block[47:46] of rx_lock, equal to two bits of check_llm_lane;
# - rx_elastic's write_address, kept as the write pointer's address.
[[retimed]]
registers = ["receive.deskew.pending*", "receive.elastic.read_count*", "receive.elastic.write_count*", "receive.elastic.write_address*", "receive.lock.check_block*", "transmit.lanes*.fifo.read_gray*", "transmit.lanes*.fifo.write_gray*"]
reason = "Yosys merges these RTL registers with equal ones (the top bits of the Gray codes and binary counts, the deskew pending counts, two bits of check_block) or keeps them under the pointer module's name (write_address), so the netlist has no register of their name"

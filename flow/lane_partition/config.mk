export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lane_partition
export DESIGN_NICKNAME = lane_partition

# sources
export SYNTH_HDL_FRONTEND = slang
PARTITION_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/marlin_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sync_cell.sv \
                       $(PROJECT_ROOT)/rtl/common/two_port_ram.sv \
                       $(PARTITION_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane_partition.sdc

# memory
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/views/tpram_128x64.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/views/tpram_128x64.lib

# libraries
# LVT comes first, so flops and clock buffers are LVT and SLVT is kept for
# failing paths. Synthesis maps at the slow corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# synthesis
# The stock adder map and ABC pass inside synth give slow arithmetic at 1 GHz.
# DFFHQx4 is barred from the Makefile, so every flop maps to DFFHQN.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# Utilization is counted over the core less the memory. Scan, repair, the
# clock trees and hold buffers add about a fifth to the synthesized cells,
# which took the partition from 56% at the floorplan to 66% after global
# route, and the detailed router could not finish that on M2 to M5. The
# synthesized cells therefore take 45.5%, so that the placed and routed
# cells stay within the specification's 56%. The aspect ratio grows by the
# same factor, which keeps the width of the plan's shape and adds height.
export CORE_UTILIZATION = 45.5
export CORE_ASPECT_RATIO = 2.198
export CORE_MARGIN = 1.08
export MEMORY_TOP = 0.75

# pins
# SerDes pins on the south edge, rx west and tx east of the lane clocks, and
# the core side, scan and test, resets and core_clk on the north edge.
export PINS_SOUTH_LOW = serdes_rx_data*
export PINS_SOUTH_CENTRE = rx_clk tx_clk
export PINS_SOUTH_HIGH = serdes_tx_data*
export PINS_NORTH_CENTRE = core_clk
export PINS_NORTH = *
export PIN_LAYERS_VERTICAL = M3 M5
export PIN_LAYERS_HORIZONTAL = M4
export PIN_CORNER_CLEARANCE = 2

# power grid
# The grid ends on M6, whose straps are the supply pins that the top joins
# from M7.
export PDN_TOP_LAYER = M6
export PDN_PIN_LAYER = M6

# placement
# The target density stays a little above the placed utilization, so that
# the cells spread over the whole core.
export PLACE_DENSITY = 0.60

# corners
# The stages from the clock tree on time the slow and fast corners in one
# session. The memory has only a typical view and is read into both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# The core_clk root buffer is moved to its pin. A leaf buffer that drove 50
# flip-flops passed 68 ps of slew at TT against the 60 ps limit, so the
# clusters hold up to 30.
export CTS_CLOCK_LAYER = M5
export CTS_PIN_ROOT_PORTS = core_clk
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50

# timing repair, in ps
# The block keeps 10 ps of hold margin, because hold inside a block reads
# worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4

# global route
# M2 and M3 carry most of the signal wiring and M4 and M5 a tenth to a fifth.
# At 0.15 on M2 and M3 the global route had no overflow, but the detailed
# router left thousands of M2 violations after three passes. At 0.5 and 0.3
# a quarter of the M2 wire moves up to M4 and M5, still without overflow,
# and the first detailed pass ends with a fifth fewer violations.
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0 M5 0
export GRT_CONGESTION_ITERATIONS = 50
export GRT_OVERFLOW_LIMIT = 20

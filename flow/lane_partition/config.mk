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

# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQN,
# which the scan swap replaces. override keeps the platform from resetting
# the list.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# synthesis
# The stock adder map and ABC pass inside synth give slow arithmetic at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export NUM_CORES = 4

# floorplan
# The plan's 70 by 125 um outline gives the aspect ratio. Utilization counts
# the synthesized cells over the core less the memory.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.7857
export CORE_MARGIN = 1.08

# placement
export PLACE_DENSITY = 0.70

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

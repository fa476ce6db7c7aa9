export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = marlin_xc
export DESIGN_NICKNAME = marlin_xc

# sources
# The partition is a black box, known from its Liberty view.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/marlin_pkg.sv \
                       $(filter-out %/marlin_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(PROJECT_ROOT)/rtl/marlin_xc.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/marlin_xc.sdc

# macros: partition views from its own flow, the kit's fakeram and the
# project's two-port memory
# Synthesis is pointed at a stand-in abstract made from the partition's port
# list (PARTITION_VIEWS on the command line), since the netlist only needs its
# ports. Every later stage reads the final partition's views.
export PARTITION_VIEWS = $(PROJECT_ROOT)/build/flow/lane_partition/views_final
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/views/tpram_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PARTITION_VIEWS)/lane_partition.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/views/tpram_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PARTITION_VIEWS)/lane_partition_slow.lib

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
export NUM_CORES = 6

# Every unit keeps its own module, so that cells and paths can be traced to
# it. Without the zero threshold small modules on ASAP7 are flattened.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the top's own stage scripts
export FLOORPLAN_SCRIPT = top_floorplan.tcl
export PLACE_SCRIPT = top_place.tcl

# floorplan
# The die is as wide as the row of partitions with 10 um channels. Its
# height holds the partition row and a band of about 145 um for the top's
# own cells. A 75 um band held them at 55 to 70% locally and its global
# route overflowed horizontally on M2, M4 and M6.
# The keep-out is the specification's 40 um square.
export DIE_HEIGHT = 360
export KEEPOUT_SIZE = 40
export CORE_MARGIN = 1.08

# power grid
# Straps reach M9, whose straps are the macro's supply pins under the chip's
# bumps. The partitions carry their supply pins on M6 and are joined from
# the top's M7 straps.
export PDN_TOP_LAYER = M9
export PDN_PIN_LAYER = M9

# placement
# The top's 154,800 cells take 23,300 um2, 19% of the band's free area. At
# a target density of 0.50 they filled a third of the band and left its
# east and west ends empty, and the first detailed route left 186,321
# violations in the crowded part. At 0.35 they spread over about half of it,
# which leaves more tracks for the buses that cross the band.
# Setup repair aims 20 ps above zero to leave room for routed wires.
export PLACE_DENSITY = 0.35
# The de01cf7 route left 830 of its 881 markers in one window at x = 320 to
# 380 um, y = 220 to 260 um, where the band's foot carries client A's
# transmit blocks westward from the egress distributor and partition 3's
# receive heads towards reorder A; its global route overflowed horizontally
# at x = 310 to 350 um, y = 229 to 242 um. No cells are placed at x = 300
# to 380 um, up to 30 um above the band's foot (top_floorplan.tcl).
export TOP_PLACEMENT_RELIEF = 300 221 380 251
# Placement runs in three sessions: global placement (top_place.tcl), then
# electrical repair (top_repair.tcl), then setup repair with Vt recovery
# (top_timing.tcl).
export SETUP_SLACK_MARGIN = 20

# corners
# The stages from the clock tree on time the slow and fast corners in one
# session. The memories have one view each, read into both.
MEMORY_LIBS = $(PROJECT_ROOT)/views/tpram_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/lane_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/lane_partition_fast.lib

# clock tree
# The partitions' core_clk pins form the macro tree, balanced against the
# latency in their views, and the memories' clock pins hang on the register
# tree. SLVT buffers and clusters of up to 30 flops within 60 um keep the
# leaf nets short enough that the tree needs no repair after balancing.
# The tree's wires are estimated on M6, where global route puts every clock
# net above the leaves (MIN_CLOCK_ROUTING_LAYER). On M5 the partition trunk
# cost about 45 ps of wire a stage at SS and took the partition pins to
# 405 ps; M6 has 0.61 times M5's resistance for about the same capacitance.
export CTS_SCRIPT = top_cts.tcl
export CTS_CLOCK_LAYER = M6
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
# A leaf whose loads still spread over more than 70 um is cut in two after
# the tree is balanced (top_leaf_split.tcl). On the tree of the 2200c8a top
# that cut 17 leaves, among them one of 30 flip-flops over 154 um that held
# the worst clock-pin slew and hold endpoint.
export CTS_LEAF_SPREAD = 70
# The partition tree (top_cts.tcl) has a buffer at least every 60 um of its
# runs, which lie 58 um above the band's foot (y = 280 um), just below the
# memories' halo. There the four-pass top's M6 held about 12,000 um in each
# 4 um of height, against 26,000 to 36,000 um within 30 um of the foot.
export CTS_PARTITION_SEGMENT = 60
export CTS_PARTITION_TREE_HEIGHT = 58
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves route on M6 and M7, the layers of the tree's
# wire estimate; the leaf nets route with the signals.
export MIN_CLOCK_ROUTING_LAYER = M6

# global route
# The top's global route repairs slew, setup and hold with the routed
# parasitics and routes the changes incrementally (top_global_route.tcl):
# with only the tree's repair on placement parasitics, setup went from
# -49.4 ps after the tree to -383.2 ps at global route.
export GRT_SCRIPT = top_global_route.tcl
# As in the partition, M2 and M3 give up part of their tracks to the
# cells' pin access.
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0 M5 0 M6 0 M7 0
# Each congestion pass of the top takes three to four minutes, so the
# passes are capped and the overflow that they leave goes to the detailed
# router. With the memories at the foot of the band five passes left 27,267
# tracks beside them. At the top of the band a probe of the placed top
# without its tree left 241.
export GRT_CONGESTION_ITERATIONS = 5
export GRT_OVERFLOW_LIMIT = 500

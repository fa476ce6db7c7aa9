FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD_THREADS ?= 4
# detailed routing repeats exactly only at a fixed thread count
ROUTE_THREADS ?= 8
SIGNOFF_JOBS ?= 4

BUILD := $(CURDIR)/build/flow
SIGNOFF_OUT := build/signoff

# DFFHQx4 has no scan twin. The platform sets its own list after reading the
# level's config.mk, so the list is given on the flow's command line.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The two-port memory has only the estimate views of its generator and no
# layout, so it stays an empty cell in the GDS, like the kit's fakeram.
GDS_ALLOW_EMPTY := tpram_128x64|fakeram.*|DFFHQN[VH][24].*

# A stage reruns when the content of its inputs changes, not their dates:
# each stage keeps the hashes of its inputs in a stamp that is rewritten
# only when they differ. The optional second argument adds the stage's
# settings from this Makefile (route passes, thread counts) to the stamp.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	$(if $(2),@echo 'settings: $(strip $(2))' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE views ci

# memory views
views: views/tpram_128x64.lef views/tpram_128x64.lib

$(BUILD)/views.sha256: FORCE
	$(call hash_inputs,scripts/tpram_views.py)

views/tpram_128x64.lef views/tpram_128x64.lib &: $(BUILD)/views.sha256
	$(PYTHON) scripts/tpram_views.py --out views

# A level may name its own script for a stage in its config.mk (for example
# FLOORPLAN_SCRIPT = top_floorplan.tcl), else the shared one is used.
stage_script = flow/scripts/$(or $(strip $(shell sed -n 's/^export  *$(2)  *=  *//p' flow/$(1)/config.mk)),$(3))

# flow of one level: ORFS synthesis, then the project's own stages
# $(1) level, $(2) RTL and other synthesis inputs
define level_flow
$(1)_ORFS = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(BUILD)/$(1)/orfs \
  FLOW_OUT=$$(BUILD)/$(1) \
  NUM_CORES=$$(or $$($(1)_THREADS),$$(OPENROAD_THREADS)) \
  DONT_USE_CELLS='$$(ASAP7_DONT_USE)'
$(1)_NETLIST = $$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
$(1)_STAT = $$(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt
$(1)_SCRIPTS = flow/scripts/session.tcl flow/$(1)/config.mk constraints/$(1).sdc
$(1)_FLOORPLAN = $$(call stage_script,$(1),FLOORPLAN_SCRIPT,floorplan.tcl) $$($(1)_FLOORPLAN_EXTRA)
$(1)_PDN = $$(call stage_script,$(1),PDN_SCRIPT,pdn.tcl)
$(1)_SCAN = $$(call stage_script,$(1),SCAN_SCRIPT,scan_swap.tcl)
$(1)_PLACE = $$(call stage_script,$(1),PLACE_SCRIPT,place.tcl) flow/scripts/scan_stitch.tcl $$($(1)_PLACE_EXTRA)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) timing-$(1)
synth-$(1): $$(BUILD)/$(1)/1_synth.done
floorplan-$(1): $$(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $$(BUILD)/$(1)/3_pdn.odb
scan-$(1): $$(BUILD)/$(1)/4_scan.odb
place-$(1): $$(BUILD)/$(1)/5_place.odb
timing-$(1): $$(BUILD)/$(1)/5_place_timing.rpt

$$(BUILD)/$(1)/1_synth.sha256: $(2) FORCE
	$$(call hash_inputs,$(2) flow/$(1)/config.mk constraints/$(1).sdc)

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so
# under a parallel make (make ci) it starts Yosys twice in one folder and one
# run reads the other's half-written mem.json. Synthesis runs as one job.
$$(BUILD)/$(1)/1_synth.done: $$(BUILD)/$(1)/1_synth.sha256
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) -j 1 synth $$($(1)_SYNTH_FLAGS)
	grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$$$" $$($(1)_STAT) | tail -1
	touch $$@

$$(BUILD)/$(1)/2_floorplan.sha256: $$(BUILD)/$(1)/1_synth.done $$($(1)_LAYOUT_VIEWS) FORCE
	$$(call hash_inputs,$$($(1)_NETLIST) $$($(1)_LAYOUT_VIEWS) $$($(1)_SCRIPTS) $$($(1)_FLOORPLAN))

$$(BUILD)/$(1)/2_floorplan.odb: $$(BUILD)/$(1)/2_floorplan.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$(firstword $$($(1)_FLOORPLAN)) RUN_LOG_NAME_STEM=2_floorplan

$$(BUILD)/$(1)/3_pdn.sha256: $$(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/2_floorplan.odb $$($(1)_SCRIPTS) $$($(1)_PDN))

$$(BUILD)/$(1)/3_pdn.odb: $$(BUILD)/$(1)/3_pdn.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_PDN) RUN_LOG_NAME_STEM=3_pdn

$$(BUILD)/$(1)/4_scan.sha256: $$(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/3_pdn.odb $$($(1)_SCRIPTS) $$($(1)_SCAN))

$$(BUILD)/$(1)/4_scan.odb: $$(BUILD)/$(1)/4_scan.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_SCAN) RUN_LOG_NAME_STEM=4_scan

$$(BUILD)/$(1)/5_place.sha256: $$(BUILD)/$(1)/4_scan.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/4_scan.odb $$($(1)_SCRIPTS) $$($(1)_PLACE))

$$(BUILD)/$(1)/5_place.odb: $$(BUILD)/$(1)/5_place.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$(firstword $$($(1)_PLACE)) RUN_LOG_NAME_STEM=5_place
	$$(foreach step,$$($(1)_PLACE_STEPS),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/$$(step).tcl RUN_LOG_NAME_STEM=5_$$(step) &&) true

# clock tree and global route
$(1)_CTS = $$(call stage_script,$(1),CTS_SCRIPT,cts.tcl)
$(1)_GRT = $$(call stage_script,$(1),GRT_SCRIPT,global_route.tcl)

.PHONY: cts-$(1) grt-$(1)
cts-$(1): $$(BUILD)/$(1)/6_cts.odb
grt-$(1): $$(BUILD)/$(1)/7_grt.odb

$$(BUILD)/$(1)/6_cts.sha256: $$(BUILD)/$(1)/5_place.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/5_place.odb $$($(1)_SCRIPTS) $$($(1)_CTS) $$($(1)_CTS_EXTRA))

$$(BUILD)/$(1)/6_cts.odb: $$(BUILD)/$(1)/6_cts.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_CTS) RUN_LOG_NAME_STEM=6_cts
	$$(foreach step,$$($(1)_CTS_STEPS),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/$$(step).tcl RUN_LOG_NAME_STEM=6_$$(step) &&) true

$$(BUILD)/$(1)/7_grt.sha256: $$(BUILD)/$(1)/6_cts.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/6_cts.odb $$($(1)_SCRIPTS) $$($(1)_GRT) $$($(1)_GRT_EXTRA),$$($(1)_GRT_FLAGS))

$$(BUILD)/$(1)/7_grt.odb: $$(BUILD)/$(1)/7_grt.sha256
	$$($(1)_ORFS) $$($(1)_GRT_FLAGS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_GRT) RUN_LOG_NAME_STEM=7_grt
	$$(foreach step,$$($(1)_GRT_STEPS),$$($(1)_ORFS) $$($(1)_GRT_FLAGS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/$$(step).tcl RUN_LOG_NAME_STEM=7_$$(step) &&) true

# detailed route and the final database with its GDS
$(1)_ROUTE = $$(call stage_script,$(1),ROUTE_SCRIPT,detail_route.tcl)

.PHONY: route-$(1) final-$(1)
route-$(1): $$(BUILD)/$(1)/8_route.odb
final-$(1): $$(BUILD)/$(1)/9_final.gds

$$(BUILD)/$(1)/8_route.sha256: $$(BUILD)/$(1)/7_grt.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/7_grt.odb $$($(1)_SCRIPTS) $$($(1)_ROUTE),\
	  threads $$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) $$($(1)_ROUTE_FLAGS))

$$(BUILD)/$(1)/8_route.odb: $$(BUILD)/$(1)/8_route.sha256
	$$($(1)_ORFS) NUM_CORES=$$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) $$($(1)_ROUTE_FLAGS) \
	  run RUN_SCRIPT=$$(CURDIR)/$$($(1)_ROUTE) RUN_LOG_NAME_STEM=8_route

# hold repair on the routed database
.PHONY: eco-$(1)
eco-$(1): $$(BUILD)/$(1)/8_eco.odb

$$(BUILD)/$(1)/8_eco.sha256: $$(BUILD)/$(1)/8_route.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/8_route.odb $$($(1)_SCRIPTS) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl \
	  $$(if $$($(1)_ECO_BUFFER_MODES),flow/scripts/eco_edits.tcl flow/scripts/eco_buffers.tcl flow/scripts/eco_buffers_apply.tcl flow/scripts/retry_access.sh)\
	  $$(if $$($(1)_ECO_ROUTE), flow/scripts/top_eco_extract.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_apply.tcl flow/scripts/retry_access.sh),\
	  $$(if $$($(1)_ECO_SKIP),skip,buffer modes $$($(1)_ECO_BUFFER_MODES) route threads $$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)))$$(if $$($(1)_ECO_ROUTE), route repair $$($(1)_ECO_ROUTE_FLAGS)))

# Levels that name ECO_BUFFER_MODES then get delay cells and clock leaf
# copies decided mode by mode (eco_buffers.tcl) and routed incrementally
# (eco_buffers_apply.tcl), and a last round of threshold-voltage swaps for
# the hold that the new wires take away.
$$(BUILD)/$(1)/8_eco.odb: $$(BUILD)/$(1)/8_eco.sha256
	$$(if $$($(1)_ECO_SKIP),cp $$(BUILD)/$(1)/8_route.odb $$@)
	$$(if $$($(1)_ECO_ROUTE),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=8_eco_extract)
	$$(if $$($(1)_ECO_ROUTE),rm -f $$(BUILD)/$(1)/8_eco_ripup.txt && \
	  sh flow/scripts/retry_access.sh $$(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/8_eco_route.log \
	  $$(BUILD)/$(1)/8_eco_ripup.txt \
	  $$($(1)_ORFS) NUM_CORES=$$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) $$($(1)_ECO_ROUTE_FLAGS) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=8_eco_route \
	  ECO_RIPUP=$$(BUILD)/$(1)/8_eco_ripup.txt)
	$$(if $$(findstring ECO_ROUTE_SWAPS_ONLY=1,$$($(1)_ECO_ROUTE_FLAGS)),$$($(1)_ORFS) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco_apply.tcl RUN_LOG_NAME_STEM=8_eco_apply)
	$$(if $$($(1)_ECO_SKIP)$$($(1)_ECO_ROUTE),,$$($(1)_ORFS) NUM_CORES=$$(ROUTE_THREADS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=8_eco)
	$$(if $$($(1)_ECO_SKIP)$$($(1)_ECO_ROUTE),,$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=8_eco_apply)
	$$(foreach mode,$$($(1)_ECO_BUFFER_MODES),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_buffers.tcl \
	  RUN_LOG_NAME_STEM=8_eco_buffers_$$(mode) ECO_MODE=$$(mode) ECO_BUFFER_MODES='$$($(1)_ECO_BUFFER_MODES)' &&) true
	$$(if $$($(1)_ECO_BUFFER_MODES),rm -f $$(BUILD)/$(1)/8_eco_ripup.txt && \
	  sh flow/scripts/retry_access.sh $$(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/8_eco_buffers_apply.log \
	  $$(BUILD)/$(1)/8_eco_ripup.txt \
	  $$($(1)_ORFS) NUM_CORES=$$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_buffers_apply.tcl RUN_LOG_NAME_STEM=8_eco_buffers_apply \
	  ECO_BUFFER_MODES='$$($(1)_ECO_BUFFER_MODES)' ECO_RIPUP=$$(BUILD)/$(1)/8_eco_ripup.txt)
	$$(if $$($(1)_ECO_BUFFER_MODES),$$($(1)_ORFS) NUM_CORES=$$(ROUTE_THREADS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=8_eco_after ECO_SOURCE=8_eco ECO_SWAPS=8_eco_swaps_after)
	$$(if $$($(1)_ECO_BUFFER_MODES),$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=8_eco_apply_after ECO_SOURCE=8_eco ECO_SWAPS=8_eco_swaps_after)

# repair with buffers on the ECO's database
# Levels that set ROUTE_REPAIR_FLAGS run top_eco_route.tcl once more, in a
# folder of its own (repair/), on a copy of the ECO's database as its routed
# input and with the route's markers: it times that database with its own
# extracted parasitics, repairs slew, capacitance and hold with new and
# resized cells, and routes their nets and the nets around the markers
# again (only the former where ROUTE_REPAIR_FLAGS holds ECO_ROUTE_MARKERS=0).
# A try that stops on a pin without an access point (DRT-1231) goes
# on from the repaired placement with the nets around that pin routed again
# (retry_access.sh). The final database is then made from repair/8_eco.odb
# (top_final.tcl).
$(1)_FINAL_SOURCE = $$(if $$($(1)_ROUTE_REPAIR_FLAGS),repair/8_eco,8_eco)
$(1)_FINAL_SCRIPT = flow/scripts/$$(if $$($(1)_ROUTE_REPAIR_FLAGS),top_final.tcl,final.tcl)
$(1)_REPAIR_ORFS = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(BUILD)/$(1)/repair/orfs \
  FLOW_OUT=$$(BUILD)/$(1)/repair \
  NUM_CORES=$$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) \
  DONT_USE_CELLS='$$(ASAP7_DONT_USE)'

.PHONY: repair-$(1)
repair-$(1): $$(BUILD)/$(1)/repair/8_eco.odb

$$(BUILD)/$(1)/repair.sha256: $$(BUILD)/$(1)/8_eco.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/8_eco.odb $$(BUILD)/$(1)/8_route_drc.rpt $$($(1)_SCRIPTS) \
	  flow/scripts/top_eco_extract.tcl flow/scripts/top_eco_route.tcl flow/scripts/retry_access.sh,\
	  threads $$(or $$($(1)_ROUTE_THREADS),$$(ROUTE_THREADS)) $$($(1)_ROUTE_REPAIR_FLAGS))

$$(BUILD)/$(1)/repair/8_eco.odb: $$(BUILD)/$(1)/repair.sha256
	rm -rf $$(BUILD)/$(1)/repair && mkdir -p $$(BUILD)/$(1)/repair/orfs
	cp $$(BUILD)/$(1)/8_eco.odb $$(BUILD)/$(1)/repair/8_route.odb
	$$(if $$(findstring ECO_ROUTE_MARKERS=0,$$($(1)_ROUTE_REPAIR_FLAGS)),: >,cp $$(BUILD)/$(1)/8_route_drc.rpt) \
	  $$(BUILD)/$(1)/repair/8_route_drc.rpt
	$$($(1)_REPAIR_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=8_eco_extract
	sh flow/scripts/retry_access.sh $$(BUILD)/$(1)/repair/orfs/logs/asap7/$(1)/base/8_eco_route.log \
	  $$(BUILD)/$(1)/repair/8_eco_ripup.txt \
	  $$($(1)_REPAIR_ORFS) $$($(1)_ROUTE_REPAIR_FLAGS) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=8_eco_route \
	  ECO_RIPUP=$$(BUILD)/$(1)/repair/8_eco_ripup.txt

$$(BUILD)/$(1)/9_final.sha256: $$(BUILD)/$(1)/$$($(1)_FINAL_SOURCE).odb $$($(1)_FINAL_EXTRA) FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/$$($(1)_FINAL_SOURCE).odb $$($(1)_SCRIPTS) $$($(1)_FINAL_SCRIPT) $$($(1)_FINAL_EXTRA))

$$(BUILD)/$(1)/9_final.odb $$(BUILD)/$(1)/9_final.spef $$(BUILD)/$(1)/9_final.gds &: $$(BUILD)/$(1)/9_final.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_FINAL_SCRIPT) RUN_LOG_NAME_STEM=9_final
	rm -f $$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_1_merged.gds $$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds
	$$($(1)_ORFS) do-gds GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' $$(if $$($(1)_FINAL_EXTRA),ADDITIONAL_GDS='$$($(1)_FINAL_EXTRA)')
	cp $$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $$(BUILD)/$(1)/9_final.gds

# worst paths per clock at placement, mode func at the slow corner
$$(BUILD)/$(1)/5_place_timing.rpt: $$(BUILD)/$(1)/5_place.odb flow/scripts/timing_report.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=5_place_timing \
	  REPORT_MODE=func REPORT_STAGE=5_place REPORT_FILE=$$@
endef

PARTITION_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv) views/tpram_128x64.lef views/tpram_128x64.lib
PARTITION_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/lane_partition/views/lane_partition_$(corner).lib) \
  $(BUILD)/lane_partition/views/lane_partition.lef
# views of the final partition, each corner in a session of its own
PARTITION_FINAL_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/lane_partition/views_final/lane_partition_$(corner).lib) \
  $(BUILD)/lane_partition/views_final/lane_partition.lef

# The partition is a black box in the top's netlist, so the top is
# synthesized against a stand-in abstract made from the partition's ports and
# never waits for the partition flow. Its layout stages use the real views.
PARTITION_PLACEHOLDER = $(BUILD)/marlin_xc/placeholder
PLACEHOLDER_VIEWS = $(PARTITION_PLACEHOLDER)/lane_partition.lef $(PARTITION_PLACEHOLDER)/lane_partition_slow.lib
TOP_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/marlin_xc.sv \
  views/tpram_128x64.lef views/tpram_128x64.lib $(PLACEHOLDER_VIEWS)
# The stand-in abstract has a slow view only, so synthesis reads one corner.
marlin_xc_SYNTH_FLAGS = PARTITION_VIEWS=$(PARTITION_PLACEHOLDER) CORNERS=
# the top's stages run at eight threads, the partition's at OPENROAD_THREADS
marlin_xc_THREADS = 8
# The top's layout reads the final partition's views: its abstract, whose
# obstructions are those of the partition's final shapes, and its clock
# latency. Laid out against the globally routed partition's abstract, the
# top's wires ran into the final partition's shapes (0.185 um of
# obstruction edge), which LVS found as shorts.
marlin_xc_LAYOUT_VIEWS = $(PARTITION_FINAL_VIEWS)
marlin_xc_FLOORPLAN_EXTRA = flow/scripts/top_pins.tcl
marlin_xc_PLACE_STEPS = top_repair top_timing
marlin_xc_PLACE_EXTRA = flow/scripts/top_pins.tcl flow/scripts/top_latency.tcl $(foreach step,$(marlin_xc_PLACE_STEPS),flow/scripts/$(step).tcl)
marlin_xc_CTS_STEPS = top_cts_repair
# The top's global route repairs with its parasitics and is routed again
# from scratch in a second session.
marlin_xc_GRT_STEPS = top_global_route_final
# The global route's overflow guard (GRT_OVERFLOW_LIMIT, 500 tracks in the
# level's config.mk) is raised to 1,000 here. With the register copies of
# 069f184 the first global route left 537 tracks in the router's layer
# table (M6 366, M7 167, M4 4), at most two tracks over in any gcell and six
# in the congestion report, in the band at x = 330 to 353 um, y = 230 to
# 242 um. The guard was set against a column of 176 tracks a gcell (d23e08c)
# that stalled the resizer's incremental routes; the repair now reads the
# routed parasitics back from SPEF and routes nothing incrementally, and
# thin overflow is left to the detailed router.
marlin_xc_GRT_FLAGS = GRT_OVERFLOW_LIMIT=1000
marlin_xc_GRT_EXTRA = flow/scripts/top_global_route_final.tcl flow/scripts/top_latency.tcl flow/scripts/top_balance.tcl flow/scripts/top_route_guard.tcl
# The top's detailed route stops after its ninth pass at the latest and goes
# on to the GDS with the violations that are left. At eight threads its passes took
# 49, 58, 47 and 25 minutes and left 120,525, 39,310, 32,657 and 3,734
# violations along the band above the partitions. The two levels' routers do not fit the machine's 47 GB side by
# side: beside the partition's router (22.8 GB at seven threads), the top's
# was stopped by the kernel at 25.9 GB with eight threads and at 25.8 GB with
# five, so its memory does not follow the thread count (peak 32.9 GB at
# eight). The top routes alone, once the partition's route has ended, at
# twelve threads: at eight, its first pass used 6 h 6 min of processor time
# in 48 min 47 s, so its passes scale with the threads.
# At twelve threads its four passes took 36, 38, 29 and 17 minutes and left
# 114,543, 34,464, 27,735 and 1,940 violations, still falling by a factor of
# fourteen in the last pass, so the route now goes on to its ninth pass; the
# router ends earlier when no violation is left.
marlin_xc_ROUTE_THREADS = 12
marlin_xc_ROUTE_FLAGS = DETAILED_ROUTE_END_ITERATION=8
# The route's extracted parasitics leave setup, hold and slew misses that
# the global route's estimate did not show, and its last markers sit in
# small clusters where pins crowd. The top's ECO stage (top_eco_extract.tcl,
# then top_eco_route.tcl) times the route with its own SPEF at both corners.
# With ECO_ROUTE_SWAPS_ONLY it repairs setup by threshold-voltage swaps
# alone, which keep every wire, and applies them on the routed database in a
# session of its own (top_eco_apply.tcl). Without it the same script also
# inserts buffers and delay cells and routes their nets and the nets around
# each marker again; the top runs that form after the swaps, as its repair
# stage.
marlin_xc_ECO_ROUTE = yes
marlin_xc_ECO_ROUTE_FLAGS = ECO_ROUTE_REPAIR=1 ECO_ROUTE_SETUP=1 ECO_ROUTE_SWAPS_ONLY=1
# The swaps leave the slew misses and hold misses of the route's extracted
# parasitics (1,451 pins over the slew limit and -31.9 ps of hold at FF in
# the flow's mode on de01cf7), and the route's markers. The repair stage
# (repair/) inserts buffers and delay cells for them, with the setup swaps
# kept, and routes those nets and the nets around each marker again. On
# de01cf7 its repair took the flow's mode from 1,451 slew pins to 360 and
# from -31.9 to -12.5 ps of hold at FF, with 1,391 buffers, 472 resized
# cells and 857 hold buffers.
# The stage is off for the top: on the de01cf7 route its incremental global
# route never ended. With the 7,644 nets of the repair and of the marker
# window above partition 3 it was still maze routing after 35 minutes at the
# default 50 rounds against congestion, after 25 minutes at ten and after 23
# at one; with only the 5,786 nets of the repair's new and resized cells
# (ECO_ROUTE_MARKERS=0, which gives the stage an empty marker report), after
# 32 minutes at one. Each try was stopped. To run the stage, give the level
# its flags, for example:
# marlin_xc_ROUTE_REPAIR_FLAGS = ECO_ROUTE_REPAIR=1 ECO_ROUTE_SETUP=0 \
#   ECO_ROUTE_CONGESTION_ITERATIONS=1 ECO_ROUTE_END_ITERATION=12 ECO_ROUTE_MARKERS=0
# the final partition's layout goes into the top's GDS
marlin_xc_FINAL_EXTRA = $(BUILD)/lane_partition/9_final.gds
marlin_xc_CTS_EXTRA = flow/scripts/top_latency.tcl flow/scripts/top_cts_repair.tcl flow/scripts/top_balance.tcl flow/scripts/top_leaf_split.tcl

$(BUILD)/marlin_xc/placeholder.sha256: FORCE
	$(call hash_inputs,rtl/partition/lane_partition.sv flow/scripts/top_partition_placeholder.tcl)

$(PLACEHOLDER_VIEWS) &: $(BUILD)/marlin_xc/placeholder.sha256
	tclsh flow/scripts/top_partition_placeholder.tcl $(PARTITION_PLACEHOLDER)

# The partition routes at seven threads.
# With the memory in the north-east corner, every marker that its route left
# from pass 30 on was a spacing or short between a signal's M3 or M4 wire and
# a supply via stack under the crowded north pins, and passes 40 to 45 stayed
# at the same 8 markers. The route therefore ends after pass 42 at the latest
# and removes the supply stacks at any marker left (ROUTE_PDN_TRIM in
# detail_route.tcl). With the memory on the east edge it converged to no
# marker in seven passes and 34 minutes.
lane_partition_ROUTE_THREADS = 7
lane_partition_ROUTE_FLAGS = DETAILED_ROUTE_END_ITERATION=42 ROUTE_PDN_TRIM=1

# hold at the ports and clock slew on the routed partition, shift mode first
lane_partition_ECO_BUFFER_MODES = shift func

# shift-mode hold at the partition's ports after the flow mode's repair
lane_partition_CTS_STEPS = cts_shift_hold
lane_partition_CTS_EXTRA = flow/scripts/cts_shift_hold.tcl

$(eval $(call level_flow,lane_partition,$(PARTITION_SOURCES)))
$(eval $(call level_flow,marlin_xc,$(TOP_SOURCES)))

# partition views of an earlier stage (the globally routed partition by
# default), for the top's early checks before the partition is final
PARTITION_VIEW_SOURCE ?= 7_grt

.PHONY: views-lane_partition views-final-lane_partition
views-lane_partition: $(PARTITION_VIEWS)

$(BUILD)/lane_partition/views.sha256: $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb FORCE
	$(call hash_inputs,$< $(lane_partition_SCRIPTS) flow/scripts/abstract.tcl)

$(PARTITION_VIEWS) &: $(BUILD)/lane_partition/views.sha256
	for corner in slow typical fast; do \
	  $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) VIEW_DIR=views || exit 1; \
	done

# views of the final partition
views-final-lane_partition: $(PARTITION_FINAL_VIEWS)

$(BUILD)/lane_partition/views_final.sha256: $(BUILD)/lane_partition/9_final.odb FORCE
	$(call hash_inputs,$< $(BUILD)/lane_partition/9_final.spef $(lane_partition_SCRIPTS) flow/scripts/abstract.tcl)

$(PARTITION_FINAL_VIEWS) &: $(BUILD)/lane_partition/views_final.sha256
	for corner in slow typical fast; do \
	  $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_final_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=9_final VIEW_DIR=views_final || exit 1; \
	done

# hand-off views of the final top, with the final partition's views, each
# corner in a session of its own; the abstract comes with the slow corner
TOP_VIEW_CORNERS = slow fast
TOP_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/marlin_xc/views_final/marlin_xc_$(corner).lib) \
  $(BUILD)/marlin_xc/views_final/marlin_xc.lef
.PHONY: views-marlin_xc
views-marlin_xc: $(TOP_VIEWS)

$(BUILD)/marlin_xc/views_final.sha256: $(BUILD)/marlin_xc/9_final.odb $(PARTITION_FINAL_VIEWS) FORCE
	$(call hash_inputs,$< $(BUILD)/marlin_xc/9_final.spef $(PARTITION_FINAL_VIEWS) $(marlin_xc_SCRIPTS) flow/scripts/top_views.tcl)

$(TOP_VIEWS) &: $(BUILD)/marlin_xc/views_final.sha256
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(marlin_xc_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_final_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=views_final PARTITION_VIEWS=$(BUILD)/lane_partition/views_final || exit 1; \
	done

# picture of a placed level
.PHONY: image-lane_partition image-marlin_xc
image-lane_partition image-marlin_xc: image-%: $(BUILD)/%/5_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* FLOW_OUT=$(BUILD)/$* IMAGE=$(BUILD)/$*/5_place.png \
	  openroad -exit -no_init -no_splash -threads $(OPENROAD_THREADS) flow/scripts/save_image.tcl

# picture of a level's latest database from the clock tree on
IMAGE_STAGE ?= 9_final
.PHONY: image-stage-lane_partition image-stage-marlin_xc
image-stage-lane_partition image-stage-marlin_xc: image-stage-%: $(BUILD)/%/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* FLOW_OUT=$(BUILD)/$* IMAGE=$(BUILD)/$*/$(IMAGE_STAGE).png IMAGE_STAGE=$(IMAGE_STAGE) \
	  openroad -exit -no_init -no_splash -threads $(OPENROAD_THREADS) flow/scripts/save_image.tcl

# flow check of the main partition through placement
# Every mode of the SDC is read on its own, and any unconstrained endpoint,
# unmatched constraint, illegal macro or unconnected supply fails it.
.PHONY: flow-check
flow-check: $(BUILD)/lane_partition/5_place.odb
	layout=1; for mode in flow func shift; do \
	  $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$$mode \
	    CHECK_MODE=$$mode CHECK_STAGE=5_place CHECK_LAYOUT=$$layout || exit 1; \
	  layout=0; \
	done

# the partition's clock trees at SS and FF, each corner in a session of its
# own, from its latest database with a tree
PARTITION_CLOCK_STAGE ?= 6_cts
.PHONY: clocks-lane_partition clocks-lane_partition-selftest
clocks-lane_partition: $(BUILD)/lane_partition/$(PARTITION_CLOCK_STAGE).odb
	status=0; \
	for corner in slow fast; do \
	  $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_partition_clocks.tcl \
	    RUN_LOG_NAME_STEM=clocks_$$corner CHECK_CORNER=$$corner CHECK_STAGE=$(PARTITION_CLOCK_STAGE) || status=1; \
	done; \
	exit $$status

# every other leaf of the trees loaded, which the check must fail
clocks-lane_partition-selftest: $(BUILD)/lane_partition/$(PARTITION_CLOCK_STAGE).odb
	if $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_partition_clocks.tcl \
	    RUN_LOG_NAME_STEM=clocks_selftest CHECK_CORNER=slow CHECK_STAGE=$(PARTITION_CLOCK_STAGE) CHECK_BREAK=1 \
	    > $(BUILD)/lane_partition/clocks_selftest.log 2>&1; then \
	  echo "clocks-lane_partition-selftest: the loaded trees passed"; exit 1; fi
	grep -q "^FAIL rx_clk_skew:" $(BUILD)/lane_partition/clocks_selftest.log
	grep -q "^FAIL tx_clk_skew:" $(BUILD)/lane_partition/clocks_selftest.log
	@echo "clocks-lane_partition-selftest: the loaded trees failed"

# SLVT share per level and over the chip (eight partitions and the top),
# from each level's latest database
VT_PARTITION_STAGE ?= 9_final
VT_TOP_STAGE ?= 9_final
VT_LEVELS = lane_partition:$(BUILD)/lane_partition/$(VT_PARTITION_STAGE).odb:8 \
  marlin_xc:$(BUILD)/marlin_xc/$(VT_TOP_STAGE).odb:1
.PHONY: vt-share vt-share-selftest
vt-share: $(BUILD)/lane_partition/$(VT_PARTITION_STAGE).odb $(BUILD)/marlin_xc/$(VT_TOP_STAGE).odb
	VT_LEVELS="$(VT_LEVELS)" openroad -exit -no_init -no_splash -threads 1 scripts/check_vt_share.tcl

# half the LVT cells counted as SLVT, which the check must fail
vt-share-selftest: $(BUILD)/lane_partition/$(VT_PARTITION_STAGE).odb
	if VT_BREAK=1 VT_LEVELS="lane_partition:$(BUILD)/lane_partition/$(VT_PARTITION_STAGE).odb:8" \
	    openroad -exit -no_init -no_splash -threads 1 scripts/check_vt_share.tcl > $(BUILD)/vt_selftest.log 2>&1; then \
	  echo "vt-share-selftest: the broken count passed"; exit 1; fi
	grep -q "^FAIL slvt_lane_partition:" $(BUILD)/vt_selftest.log
	@echo "vt-share-selftest: the broken count failed"

# floorplan and scan rules on the placed design
.PHONY: floorplan-check floorplan-check-selftest
floorplan-check: check-floorplan-lane_partition

.PHONY: check-floorplan-lane_partition check-floorplan-marlin_xc
check-floorplan-lane_partition check-floorplan-marlin_xc: check-floorplan-%: $(BUILD)/%/5_place.odb
	LEVEL=$* FLOW_OUT=$(BUILD)/$* FLOW_CONFIG=flow/$*/config.mk \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

# The check must fail on a copy of the placed partition that breaks its
# rules, and name every rule that was broken.
SELFTEST := $(BUILD)/floorplan_selftest
floorplan-check-selftest: $(BUILD)/lane_partition/2_floorplan.odb $(BUILD)/lane_partition/5_place.odb
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	sed -e 's/^export CORE_UTILIZATION = .*/export CORE_UTILIZATION = 60/' \
	    -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M6/' \
	    flow/lane_partition/config.mk > $(SELFTEST)/config.mk
	SOURCE=$(BUILD)/lane_partition OUT=$(SELFTEST) \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/break_floorplan.tcl
	LEVEL=lane_partition FLOW_OUT=$(SELFTEST) FLOW_CONFIG=$(SELFTEST)/config.mk \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > $(SELFTEST)/check.log 2>&1; \
	  status=$$?; cat $(SELFTEST)/check.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan-check-selftest: the broken copy passed"; exit 1; fi
	for rule in utilization_setting utilization routing_layers serdes_rx_pins core_side_pins \
	    memory_orientation memory_place scan_chains; do \
	  grep -q "^FAIL $$rule:" $(SELFTEST)/check.log || { echo "floorplan-check-selftest: $$rule not caught"; exit 1; }; \
	done
	@echo "floorplan-check-selftest: every broken rule was caught"

# sign-off's early checks on the placed partition and the synthesized top
.PHONY: early-lane_partition early-marlin_xc
early-lane_partition: $(BUILD)/lane_partition/5_place.odb
	signoff run signoff/lane_partition.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_lane_partition

early-marlin_xc: synth-marlin_xc $(PARTITION_VIEWS)
	signoff run signoff/marlin_xc.toml --early $(marlin_xc_NETLIST) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_marlin_xc

# whole sign-off of the partition on its final database, with the project's
# own checks that need it
.PHONY: signoff-lane_partition
signoff-lane_partition: $(BUILD)/lane_partition/9_final.odb $(BUILD)/lane_partition/9_final.gds
	signoff run signoff/lane_partition.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane_partition; \
	status=$$?; \
	$(MAKE) --no-print-directory clocks-lane_partition PARTITION_CLOCK_STAGE=9_final || status=1; \
	exit $$status

# the top's whole run reads the partition's report and its final views
signoff-marlin_xc: $(BUILD)/marlin_xc/9_final.odb $(BUILD)/marlin_xc/9_final.gds $(PARTITION_FINAL_VIEWS) \
  $(BUILD)/lane_partition/9_final.gds
	signoff run signoff/marlin_xc.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/marlin_xc

# every level from the committed files to GDS, the command on each, the
# top's hand-off views, and the project's own checks on the final databases
# and the RTL
.PHONY: signoff signoff-marlin_xc
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-lane_partition || status=1; \
	$(MAKE) --no-print-directory signoff-marlin_xc || status=1; \
	for target in views-marlin_xc flat-checks vt-share floorplan-check check-floorplan-marlin_xc xcheck rtl-equiv; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory -f tests/checks.mk scan-shift-final || status=1; \
	exit $$status

# continuous integration
.PHONY: ci-bench
ci-bench:
	signoff run signoff/marlin_xc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_bench

# Every part runs even when an earlier one fails, and make then fails. The
# bench and mutants, the partition flow and the top's synthesis run side by
# side, each target's output kept together. The end of the output repeats
# each failed target with the lines that it printed last.
CI_LOG := build/ci.log
# CI places the top against the views of the placed partition, with ideal
# clocks, so that it does not wait for the partition's tree and global route.
ci:
	mkdir -p build
	{ $(MAKE) --no-print-directory -k -j 3 --output-sync=target PARTITION_VIEW_SOURCE=5_place \
	    ci-bench flow-check floorplan-check \
	    floorplan-check-selftest early-lane_partition early-marlin_xc units formal formal-selftest 2>&1; \
	  echo $$? > $(CI_LOG).status; } | tee $(CI_LOG); \
	status=$$(cat $(CI_LOG).status); \
	echo "ci: make ended with status $$status"; \
	grep -n -B 30 -E '^make(\[[0-9]+\])?: \*\*\*' $(CI_LOG) | tail -n 120 || true; \
	exit $$status

include tests/checks.mk
include scripts/flat.mk

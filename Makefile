FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD_THREADS ?= 4

BUILD := $(CURDIR)/build/flow

# A stage reruns when the content of its inputs changes, not their dates:
# each stage keeps the hashes of its inputs in a stamp that is rewritten
# only when they differ.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE views

# memory views
views: views/tpram_128x64.lef views/tpram_128x64.lib

$(BUILD)/views.sha256: FORCE
	$(call hash_inputs,scripts/tpram_views.py)

views/tpram_128x64.lef views/tpram_128x64.lib &: $(BUILD)/views.sha256
	$(PYTHON) scripts/tpram_views.py --out views

# flow of one level: ORFS synthesis, then the project's own stages
# $(1) level, $(2) RTL and other synthesis inputs
define level_flow
$(1)_ORFS = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(BUILD)/$(1)/orfs \
  FLOW_OUT=$$(BUILD)/$(1) \
  NUM_CORES=$$(OPENROAD_THREADS)
$(1)_NETLIST = $$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
$(1)_SCRIPTS = flow/scripts/session.tcl flow/$(1)/config.mk constraints/$(1).sdc

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1)
synth-$(1): $$(BUILD)/$(1)/1_synth.done
floorplan-$(1): $$(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $$(BUILD)/$(1)/3_pdn.odb
scan-$(1): $$(BUILD)/$(1)/4_scan.odb
place-$(1): $$(BUILD)/$(1)/5_place.odb

$$(BUILD)/$(1)/1_synth.sha256: FORCE
	$$(call hash_inputs,$(2) flow/$(1)/config.mk constraints/$(1).sdc)

$$(BUILD)/$(1)/1_synth.done: $$(BUILD)/$(1)/1_synth.sha256
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) synth
	grep -A3 "cells$$$$" $$(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt | head -4
	touch $$@

$$(BUILD)/$(1)/2_floorplan.sha256: $$(BUILD)/$(1)/1_synth.done FORCE
	$$(call hash_inputs,$$($(1)_NETLIST) $$($(1)_SCRIPTS) flow/scripts/floorplan.tcl)

$$(BUILD)/$(1)/2_floorplan.odb: $$(BUILD)/$(1)/2_floorplan.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$$(BUILD)/$(1)/3_pdn.sha256: $$(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/2_floorplan.odb $$($(1)_SCRIPTS) flow/scripts/pdn.tcl)

$$(BUILD)/$(1)/3_pdn.odb: $$(BUILD)/$(1)/3_pdn.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$$(BUILD)/$(1)/4_scan.sha256: $$(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/3_pdn.odb $$($(1)_SCRIPTS) flow/scripts/scan_swap.tcl)

$$(BUILD)/$(1)/4_scan.odb: $$(BUILD)/$(1)/4_scan.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=4_scan

$$(BUILD)/$(1)/5_place.sha256: $$(BUILD)/$(1)/4_scan.odb FORCE
	$$(call hash_inputs,$$(BUILD)/$(1)/4_scan.odb $$($(1)_SCRIPTS) flow/scripts/place.tcl)

$$(BUILD)/$(1)/5_place.odb: $$(BUILD)/$(1)/5_place.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/place.tcl RUN_LOG_NAME_STEM=5_place
endef

PARTITION_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv) views/tpram_128x64.lef views/tpram_128x64.lib
PARTITION_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/lane_partition/views/lane_partition_$(corner).lib) \
  $(BUILD)/lane_partition/views/lane_partition.lef
TOP_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/marlin_xc.sv \
  views/tpram_128x64.lef views/tpram_128x64.lib $(PARTITION_VIEWS)

$(eval $(call level_flow,lane_partition,$(PARTITION_SOURCES)))
$(eval $(call level_flow,marlin_xc,$(TOP_SOURCES)))

# partition views for the top, from its latest database
# Until the partition is routed they come from placement, with ideal clocks.
PARTITION_VIEW_SOURCE ?= 5_place

.PHONY: views-lane_partition
views-lane_partition: $(PARTITION_VIEWS)

$(BUILD)/lane_partition/views.sha256: $(BUILD)/lane_partition/$(PARTITION_VIEW_SOURCE).odb FORCE
	$(call hash_inputs,$< $(lane_partition_SCRIPTS) flow/scripts/abstract.tcl)

$(PARTITION_VIEWS) &: $(BUILD)/lane_partition/views.sha256
	for corner in slow typical fast; do \
	  $(lane_partition_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) || exit 1; \
	done

# floorplan and scan rules on the placed design
.PHONY: check-floorplan-lane_partition check-floorplan-marlin_xc
check-floorplan-%: $(BUILD)/%/5_place.odb
	LEVEL=$* FLOW_OUT=$(BUILD)/$* openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# sign-off's early checks on the placed design
.PHONY: early-lane_partition early-marlin_xc
early-%: $(BUILD)/%/5_place.odb
	signoff run signoff/$*.toml --early $<

# flat timing across the hierarchy, one sta session per corner and mode
TOP_NETLIST ?= build/flow/marlin_xc/9_final.v
TOP_SPEF ?= build/flow/marlin_xc/9_final.spef
PARTITION_NETLIST ?= build/flow/lane_partition/9_final.v
PARTITION_SPEF ?= build/flow/lane_partition/9_final.spef
FLAT_OUT ?= build/flat

# One SPEF for the whole chip, in which every net across a partition pin is
# joined into one net. An empty FLAT_SPEF reads the two files apart, and the
# parasitics_boundary rule then fails.
FLAT_SPEF ?= $(FLAT_OUT)/marlin_xc_flat.spef

# Development runs may go without SPEF (FLAT_DEVELOPMENT=1, with FLAT_SPEF
# empty) and with ideal clocks (FLAT_IDEAL_CLOCKS=1, for a top without a
# tree). Their results say DEVELOPMENT and exit non-zero, so they never count
# as sign-off.
FLAT_DEVELOPMENT ?=
FLAT_IDEAL_CLOCKS ?=

# libraries
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VT = L R SL
flat_kit_libs = $(foreach vt,$(FLAT_VT), \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
# the memories have a typical view only, which both corners read
FLAT_MEMORY_LIBS = views/tpram_128x64.lib $(FLAT_LIB_DIR)/fakeram7_64x256.lib
FLAT_slow_LIBS = $(call flat_kit_libs,SS) $(FLAT_MEMORY_LIBS)
FLAT_fast_LIBS = $(call flat_kit_libs,FF) $(FLAT_MEMORY_LIBS)

# $(1) script, $(2) corner, $(3) mode, $(4) log, $(5) further settings
flat_sta = mkdir -p $(FLAT_OUT) && \
  $(5) FLAT_LIB_FILES="$(FLAT_$(2)_LIBS)" FLAT_CORNER=$(2) FLAT_MODE=$(3) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) \
  FLAT_SPEF=$(FLAT_SPEF) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
  sta -no_init -no_splash -exit scripts/$(1) > $(FLAT_OUT)/$(4).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|DEVELOPMENT)|rules failed|every rule passed' $(FLAT_OUT)/$(4).log; \
  test $$status -eq 0 && grep -q "every rule passed" $(FLAT_OUT)/$(4).log

.PHONY: flat-timing flat-clocks flat-gray flat-checks
.PHONY: flat-timing-selftest flat-clocks-selftest flat-gray-selftest flat-stitch-selftest flat-selftest

ifneq ($(FLAT_SPEF),)
$(FLAT_SPEF): $(TOP_SPEF) $(PARTITION_SPEF) scripts/stitch_spef.py
	@mkdir -p $(@D)
	python3 scripts/stitch_spef.py --top $(TOP_SPEF) --partition $(PARTITION_SPEF) --output $@
endif

# setup and hold in both modes at both corners, one session each
flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || status=1; \
	  done; \
	done; \
	exit $$status

flat-timing-%: $(FLAT_SPEF)
	@$(call flat_sta,flat_timing.tcl,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)),timing_$*)

# core_clk, rx and tx clock trees at the slow corner with OCV
flat-clocks: $(FLAT_SPEF)
	@$(call flat_sta,check_hierarchy_clocks.tcl,slow,func,clocks)

# Gray buses of every partition copy at the slow corner
flat-gray: $(FLAT_SPEF)
	@$(call flat_sta,check_gray_skew.tcl,slow,func,gray)

# failing setup endpoints at SS grouped by start and end register (a report)
.PHONY: flat-groups
flat-groups: $(FLAT_SPEF)
	@$(call flat_sta,flat_groups.tcl,slow,func,groups_func-slow); true

# each check runs even when an earlier one fails, and the target then fails
flat-checks:
	@status=0; \
	for check in flat-timing flat-clocks flat-gray; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each self-test breaks one input and must see its check fail on it.
# a slow wire on one time_gray bit of partition 3
flat-timing-selftest: $(FLAT_SPEF)
	@if $(call flat_sta,flat_timing.tcl,slow,func,timing_selftest,FLAT_BREAK=1); then \
	  echo "flat-timing-selftest: the slowed crossing passed"; exit 1; fi
	@grep -q "^FAIL setup_path_delay_func_slow:" $(FLAT_OUT)/timing_selftest.log
	@grep -q "^Endpoint: g_partition\[3\].u_partition/receive.time_sync.stage1\[5\]" $(FLAT_OUT)/timing_selftest.log
	@echo "flat-timing-selftest: the slowed crossing failed"

# a 100 ps wire on every other clock net of partition 2
flat-clocks-selftest: $(FLAT_SPEF)
	@if $(call flat_sta,check_hierarchy_clocks.tcl,slow,func,clocks_selftest,FLAT_BREAK=1); then \
	  echo "flat-clocks-selftest: the slowed trees passed"; exit 1; fi
	@grep -q "^FAIL core_clk_tree_p2:" $(FLAT_OUT)/clocks_selftest.log
	@grep -q "^FAIL rx_clk2_skew:" $(FLAT_OUT)/clocks_selftest.log
	@echo "flat-clocks-selftest: the slowed trees failed"

# a 300 ps wire into one time_gray bit of partition 5 at its receive synchronizer
flat-gray-selftest: $(FLAT_SPEF)
	@if $(call flat_sta,check_gray_skew.tcl,slow,func,gray_selftest,FLAT_BREAK=1); then \
	  echo "flat-gray-selftest: the delayed bit passed"; exit 1; fi
	@grep -q "^FAIL gray_skew_time_rx_p5:" $(FLAT_OUT)/gray_selftest.log
	@echo "flat-gray-selftest: the delayed bit failed"

# the partition SPEF without the port net of core_clk
STITCH_SELFTEST = $(FLAT_OUT)/stitch_selftest
flat-stitch-selftest:
	@mkdir -p $(STITCH_SELFTEST)
	@awk '/^\*NAME_MAP/ {names = 1} \
	  /^\*PORTS/ {names = 0} \
	  names && $$2 == "core_clk" {alias = $$1} \
	  /^\*D_NET/ {held = $$0; holding = 1; port = 0; next} \
	  holding {held = held "\n" $$0; \
	    if ($$1 == "*P" && ($$2 == "core_clk" || $$2 == alias)) port = 1; \
	    if ($$1 == "*END") {holding = 0; if (!port) print held}; next} \
	  {print}' $(PARTITION_SPEF) > $(STITCH_SELFTEST)/partition.spef
	@if python3 scripts/stitch_spef.py --top $(TOP_SPEF) --partition $(STITCH_SELFTEST)/partition.spef \
	    --output $(STITCH_SELFTEST)/flat.spef 2> $(STITCH_SELFTEST)/stitch.log; then \
	  echo "flat-stitch-selftest: the missing port net passed"; exit 1; fi
	@cat $(STITCH_SELFTEST)/stitch.log
	@grep -q "core_clk of net .* has no port net in" $(STITCH_SELFTEST)/stitch.log
	@test ! -e $(STITCH_SELFTEST)/flat.spef
	@echo "flat-stitch-selftest: the missing port net failed"

flat-selftest: flat-stitch-selftest flat-timing-selftest flat-clocks-selftest flat-gray-selftest

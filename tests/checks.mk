# keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD ?= $(CURDIR)/build/checks

.PHONY: xcheck scan-shift formal formal-selftest units

# four-state reset simulation
xcheck:
	@command -v iverilog > /dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
	XCHECK_WORK=$(CHECKS_BUILD)/xcheck tests/xcheck/run_xcheck.sh

# shift through every chain of a stitched netlist
# A partition alone needs SCAN_CLOCKS=core_clk, because the top switches its core clock.
scan-shift:
	@command -v verilator > /dev/null || { echo "SCAN FAIL: verilator not found"; exit 1; }
	@command -v yosys > /dev/null || { echo "SCAN FAIL: yosys not found"; exit 1; }
	@test -n "$(NETLIST)" || { echo "SCAN FAIL: give NETLIST (the top's netlist first, then its blocks')"; exit 1; }
	@test -n "$(CHAINS)" || { echo "SCAN FAIL: give CHAINS, the number of chains"; exit 1; }
	SCAN_WORK=$(CHECKS_BUILD)/scan_shift tests/scan/run_scan_shift.sh --chains $(CHAINS) \
	  $(if $(SCAN_TOP),--top $(SCAN_TOP)) $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) $(NETLIST)

# Gray pointer proof
formal:
	@command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }
	@command -v yosys > /dev/null || { echo "FAIL: yosys not found"; exit 1; }
	tests/formal/run_gray_proof.sh

# the proof must fail on a pointer that counts from zero (depth 12 wraps 23 -> 0)
formal-selftest:
	@command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }
	@out=$$(GRAY_PROOF_DIR=$(CHECKS_BUILD)/formal_selftest tests/formal/run_gray_proof.sh \
	  tests/cases/rx_gray_pointer_wrap_from_zero.sv); status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "FORMAL SELFTEST FAIL: the proof passed a pointer that counts from zero"; exit 1; fi; \
	echo "$$out" | grep -q '^FAIL depth 12 (FAIL' || { echo "FORMAL SELFTEST FAIL: depth 12 did not fail its proof"; exit 1; }; \
	echo "FORMAL SELFTEST PASS: the proof fails the pointer that counts from zero"

# unit benches
# Every script runs, and the target fails afterwards if any of them failed.
units:
	@command -v timeout > /dev/null || { echo "UNITS FAIL: timeout not found"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/units
	@scripts="$$(ls tests/unit/run_*.sh 2> /dev/null)"; \
	if [ -z "$$scripts" ]; then echo "UNITS FAIL: no tests/unit/run_*.sh"; exit 1; fi; \
	failed=0; \
	for script in $$scripts; do \
	  name=$$(basename $$script .sh); \
	  runner=bash; [ -x $$script ] && runner=; \
	  if timeout 1800 $$runner $$script > $(CHECKS_BUILD)/units/$$name.log 2>&1; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, log in $(CHECKS_BUILD)/units/$$name.log"; \
	    tail -5 $(CHECKS_BUILD)/units/$$name.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "UNITS FAIL: $$failed failed"; exit 1; fi; \
	echo "UNITS PASS"

.DEFAULT_GOAL := $(checks_default_goal)

# scan shift on the final netlists of both levels
# The partition's core_clk comes from the top's test clock mux, so alone it
# is named as a scan clock.
.PHONY: scan-shift-final
scan-shift-final:
	$(MAKE) -f tests/checks.mk scan-shift NETLIST=build/flow/lane_partition/9_final.v CHAINS=8 \
	  SCAN_TOP=lane_partition SCAN_CLOCKS=core_clk CHECKS_BUILD=$(CHECKS_BUILD)/partition
	$(MAKE) -f tests/checks.mk scan-shift NETLIST="build/flow/marlin_xc/9_final.v build/flow/lane_partition/9_final.v" \
	  CHAINS=80 SCAN_TOP=marlin_xc CHECKS_BUILD=$(CHECKS_BUILD)/top

# per-module equivalence of the top's RTL and its synthesized netlist
# The top's RTL does not fit in memory as one gate-level model, so every
# module of the hierarchical netlist is proved alone against its RTL.
# RTL names the RTL folder that the netlist was synthesized from.
RTL_EQUIV_WORK ?= $(CURDIR)/build/rtl_equiv
.PHONY: rtl-equiv rtl-equiv-selftest
rtl-equiv rtl-equiv-selftest: NETLIST ?= build/flow/marlin_xc/orfs/results/asap7/marlin_xc/base/1_2_yosys.v

rtl-equiv:
	@command -v yosys > /dev/null || { echo "RTL-EQUIV FAIL: yosys not found"; exit 1; }
	python3 scripts/rtl_module_equiv.py --netlist $(NETLIST) --work $(RTL_EQUIV_WORK) $(if $(RTL),--rtl $(RTL))

# The check must fail a netlist copy with one register input inverted. The
# ANF proof, which SAT reaches only after its time-out, is run alone on
# egress_crc_multiply: it must pass the netlist and fail a copy with one gate
# input inverted.
rtl-equiv-selftest:
	@command -v yosys > /dev/null || { echo "RTL-EQUIV SELFTEST FAIL: yosys not found"; exit 1; }
	@out=$$(python3 scripts/rtl_module_equiv.py --netlist $(NETLIST) --work $(RTL_EQUIV_WORK)/selftest \
	  --mutate $(if $(RTL),--rtl $(RTL))); status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "RTL-EQUIV SELFTEST FAIL: the check passed the changed netlist"; exit 1; fi; \
	echo "$$out" | grep -q '^not proved .* unproved: ' || { echo "RTL-EQUIV SELFTEST FAIL: the changed module did not fail its proof"; exit 1; }; \
	echo "RTL-EQUIV SELFTEST PASS: the check fails the changed netlist"
	@out=$$(python3 scripts/rtl_module_equiv.py --netlist $(NETLIST) --work $(RTL_EQUIV_WORK)/selftest_anf \
	  --anf --module egress_crc_multiply $(if $(RTL),--rtl $(RTL))); status=$$?; echo "$$out"; \
	if [ $$status -ne 0 ]; then echo "RTL-EQUIV SELFTEST FAIL: the ANF proof did not pass egress_crc_multiply"; exit 1; fi; \
	echo "$$out" | grep -q '^proved (ANF) ' || { echo "RTL-EQUIV SELFTEST FAIL: no module was proved by ANF"; exit 1; }
	@out=$$(python3 scripts/rtl_module_equiv.py --netlist $(NETLIST) --work $(RTL_EQUIV_WORK)/selftest_anf_mutation \
	  --anf --mutate-gate egress_crc_multiply $(if $(RTL),--rtl $(RTL))); status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "RTL-EQUIV SELFTEST FAIL: the ANF proof passed the changed netlist"; exit 1; fi; \
	echo "$$out" | grep -q '^not proved .* ANF: [0-9]* of [0-9]* outputs differ: ' || { echo "RTL-EQUIV SELFTEST FAIL: the changed module did not fail its ANF proof"; exit 1; }; \
	echo "RTL-EQUIV SELFTEST PASS: the ANF proof fails the changed netlist"

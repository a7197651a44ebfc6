# Kochab-EQA build. Every result lands under build/, which may be a link.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all ci model-test cases cases-check bench bench-lags bench-eye xcheck xcheck-rtl signoff clean

all: ci

# what CI runs on every landing
ci:
	scripts/ci.sh

# reference model and the cases it writes
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) -m model.generate --out tests/cases

cases-check:
	rm -rf build/cases && $(PYTHON) -m model.generate --out build/cases
	diff -r -q tests/cases build/cases

# testbench on the RTL through the sign-off command
bench:
	$(SIGNOFF) run signoff/kochab_eqa.toml --only lock,design,bench

# the bench at the other correlator sizes, which the sign-off bench cannot set
bench-lags:
	scripts/run_bench.sh 32
	scripts/run_bench.sh 40

# unit bench of the eye metric, with scans restarted over running ones
bench-eye:
	scripts/run_eye_bench.sh

-include flow/flow.mk
-include flow/column.mk
-include flow/backend.mk
-include flow/handoff.mk

# clock insertion and skew at SS and the utilization of a block database; the SPEF of the views serves the final one
CLOCK_TARGETS_DB ?= $(FLOW_BUILD)/final.odb
CLOCK_TARGETS_SPEF ?= $(if $(filter %/final.odb,$(CLOCK_TARGETS_DB)),$(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef)
CLOCK_TARGETS_OUT ?= build/clock_targets

.PHONY: clock-targets clock-targets-test
clock-targets: $(SLOW_LIBS)
	@mkdir -p $(CLOCK_TARGETS_OUT)
	@$(backend_env) CLOCK_TARGETS_DB=$(CLOCK_TARGETS_DB) CLOCK_TARGETS_SPEF=$(CLOCK_TARGETS_SPEF) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_targets.tcl > $(CLOCK_TARGETS_OUT)/clock_targets.log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(CLOCK_TARGETS_OUT)/clock_targets.log; exit $$status

# the check must reject a weak clk leaf (skew), weak buffers ahead of the axi_clk root (insertion) and a missing database
clock-targets-test: $(SLOW_LIBS)
	@$(backend_env) CLOCK_TARGETS_DB=$(CLOCK_TARGETS_DB) CLOCK_TARGETS_TEST_DIR=$(CLOCK_TARGETS_OUT)/test OPENROAD=$(OPENROAD) \
	  tests/clock_targets/run.sh

clean:
	rm -rf build/*

# both levels from the checkout to GDS, the sign-off command on each and the project's own checks; hours, outside CI
signoff:
	scripts/signoff.sh

# flat timing of the column against the block's Liberty views, after its check on bad inputs
FLAT_TIMING_OUT ?= build/flat_timing
.PHONY: flat-timing flat-timing-test
flat-timing: flat-timing-test
	FLAT_TIMING_OUT=$(FLAT_TIMING_OUT) PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVORS='$(VT_FLAVORS)' MACROS='$(MACROS)' scripts/flat_timing.sh

flat-timing-test:
	FLAT_TIMING_TEST_OUT=$(FLAT_TIMING_OUT)/tests tests/flat_timing/run.sh

# four-state reset simulation of the RTL as multiplexers and of the routed netlist, idle and with DSP traffic through
# reset, and its check on copies with planted faults; CI runs the RTL level, since it has no netlist
xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --selftest

xcheck-rtl:
	scripts/reset_xcheck.sh --rtl
	scripts/reset_xcheck.sh --selftest --rtl

# share of SLVT cells in the final netlist
VT_NETLIST ?= build/kochab_eqa/final.v
vt-mix:
	tests/vt_mix/run.sh
	scripts/vt_mix.py $(VT_NETLIST)

# scan shift through every chain of the routed netlist, and its check on bad inputs
scan-shift:
	scripts/scan_shift.sh
	scripts/scan_shift.sh --selftest

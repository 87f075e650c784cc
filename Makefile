# umbrine_rce build

SHELL := /bin/bash
CONFIG := signoff/umbrine_rce.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test test-rtl test-flow signoff-run signoff-own signoff-views check-upf-placed compare-timing bench toggle-coverage toggle-coverage-fail model-test cases early signoff clean-signoff

all: test

# model self-test
model-test:
	$(PYTHON) model/test_model.py

# regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# RTL testbench, coverage and mutants through sign-off
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# toggle coverage of the RTL testbench, at least 85% of the RTL's bits
toggle-coverage:
	$(PYTHON) scripts/toggle_coverage.py

# a truncated coverage file must be rejected
toggle-coverage-fail:
	@mkdir -p build/toggle
	@if $(PYTHON) scripts/toggle_coverage.py --coverage tests/cases/toggle_coverage_truncated.dat > build/toggle/fail.log 2>&1; then \
	  cat build/toggle/fail.log; echo "toggle-coverage-fail: the truncated file passed"; exit 1; \
	fi; \
	cat build/toggle/fail.log; \
	if grep -q "FAIL .*not a coverage record" build/toggle/fail.log; then \
	  echo "toggle-coverage-fail: the truncated file was rejected"; \
	else \
	  echo "toggle-coverage-fail: the script failed, but not on the truncated record"; exit 1; \
	fi

# constraints and taps on the globally placed database with its chains
early: global-place
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/db/3_2_scan.odb --out build/signoff/early

# power intent against the globally placed design
check-upf-placed: global-place
	$(MAKE) --no-print-directory check-upf check-upf-fail UPF_DATABASE=build/flow/db/3_2_scan.odb

# everything that CI runs, the RTL checks beside the flow through global placement and scan
test:
	$(MAKE) --no-print-directory -j 4 --output-sync=line test-rtl test-flow

test-rtl: model-test bench toggle-coverage toggle-coverage-fail

test-flow: global-place check-flow-faults check-floorplan check-floorplan-fail check-correlate-fail check-upf-placed early

# full sign-off and the own checks on the final layout, side by side
# Sign-off writes its figures to runs/signoff.csv (--record).
SIGNOFF_ARGS ?= --record
signoff: final gds
	$(MAKE) --no-print-directory -j 3 --output-sync=line signoff-run signoff-own signoff-views

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/umbrine_rce
	$(MAKE) --no-print-directory compare-timing

signoff-own: netlist-checks check-upf check-upf-fail pin-map pin-map-fail

# IR maps first, since the hand-off carries them
signoff-views: ir-final ir-final-fail
	$(MAKE) --no-print-directory handoff handoff-check handoff-fail

# the flow's and sign-off's ten worst endpoints of each side, in func mode
SIGNOFF_OUT ?= build/signoff/umbrine_rce
compare-timing:
	DATABASE=build/flow/db/6_final.odb SPEF=build/flow/db/6_final.spef SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func \
	  OUTPUT=$(SIGNOFF_OUT)/compare_timing.tsv FLOW_BUILD=build/flow openroad -threads 4 -exit -no_init scripts/compare_timing.tcl

include flow/flow.mk
include checks.mk
include handoff.mk
include ir.mk

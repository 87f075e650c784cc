# umbrine_rce build

SHELL := /bin/bash
CONFIG := signoff/umbrine_rce.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test bench model-test cases early signoff clean-signoff

all: test

# model self-test
model-test:
	$(PYTHON) model/test_model.py

# regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# RTL testbench and mutants through sign-off
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/bench

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/db/3_4_detail_place.odb --out build/signoff/early

# everything that CI runs
test: model-test bench place check-flow-faults check-floorplan check-floorplan-fail check-correlate-fail early

# full sign-off and the own checks on the final layout
signoff: final gds netlist-checks
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/umbrine_rce

include flow/flow.mk
include checks.mk

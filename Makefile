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

test-rtl: model-test bench bench-lanes toggle-coverage toggle-coverage-fail

test-flow: global-place check-flow-faults check-floorplan check-floorplan-fail check-correlate-fail check-upf-placed early

# Sign-off and the own checks of release 1.3's layout
# The layout is release 1.2's with a metal-only ECO (eco/release.mk). Its
# sign-off configuration also bars any change to release 1.2's cells, base
# layers and clock tree.
# Sign-off writes its figures to runs/signoff.csv (--record). Each group is a
# make of its own with its own job slots, so that a group's recipes never
# wait for another's: sign-off on JOBS threads, the own checks on OWN_JOBS
# slots and the IR maps and hand-off views on one, with HANDOFF_JOBS sessions
# inside the hand-off. The three groups run side by side (peaks of about 17,
# 3 and 7 GB). Each group's log goes to build/signoff/logs, and memory.log
# samples the machine's used memory.
SIGNOFF_ARGS ?= --record
OWN_JOBS ?= 2
SIGNOFF_LOGS = build/signoff/logs
GROUP_TIME = /usr/bin/time -f "%e s, %M KB peak"
SIGNOFF_GROUPS = run own views
SIGNOFF_TARGETS_run = signoff-run
SIGNOFF_TARGETS_own = -j $(OWN_JOBS) --output-sync=line signoff-own release-check-spares-table
SIGNOFF_TARGETS_views = signoff-views
signoff: release-layout
	@mkdir -p $(SIGNOFF_LOGS)
	@(while sleep 30; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; done) > $(SIGNOFF_LOGS)/memory.log & sampler=$$!; \
	pids=""; \
	$(foreach group,$(SIGNOFF_GROUPS),$(GROUP_TIME) $(MAKE) --no-print-directory $(SIGNOFF_TARGETS_$(group)) > $(SIGNOFF_LOGS)/$(group).log 2>&1 & pids="$$pids $(group):$$!"; ) \
	status=0; failed=""; \
	for entry in $$pids; do \
	  group=$${entry%%:*}; wait $${entry#*:}; result=$$?; \
	  if [ $$result -eq 0 ]; then echo "signoff: group $$group passed ($$(tail -1 $(SIGNOFF_LOGS)/$$group.log))"; \
	  else echo "signoff: group $$group failed, the end of $(SIGNOFF_LOGS)/$$group.log:"; tail -30 $(SIGNOFF_LOGS)/$$group.log; status=1; failed="$$failed $$group"; fi; \
	done; \
	kill $$sampler; \
	echo "signoff: peak memory in use $$(sort -n -k2 $(SIGNOFF_LOGS)/memory.log | tail -1 | cut -d' ' -f2) MB"; \
	grep -h "^SIGNOFF \|^compare-timing:\|^netlist-checks:\|^check-upf\|^pin-map\|^check-spares\|^release-check\|^ir-final\|^handoff" $(SIGNOFF_LOGS)/*.log; \
	if [ $$status -eq 0 ]; then echo "signoff: every group passed (a line '<target>: caught:' is the failure that a planted fault must give)"; \
	else echo "signoff: FAIL, group$$failed failed"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory compare-timing SIGNOFF_OUT=$(SIGNOFF_OUT) COMPARE_FLOW=$(COMPARE_FLOW)

signoff-own: netlist-checks check-upf check-upf-fail pin-map pin-map-fail check-spares check-spares-fail

# IR maps first, since the hand-off carries them
signoff-views: ir-final ir-final-fail
	$(MAKE) --no-print-directory handoff handoff-check handoff-fail

# the flow's and sign-off's ten worst endpoints of each side, in each mode
SIGNOFF_OUT ?= build/signoff/umbrine_rce
COMPARE_MODES = func shift off
compare-timing:
	@for mode in $(COMPARE_MODES); do \
	  DATABASE=$(COMPARE_FLOW)/db/6_final.odb SPEF=$(COMPARE_FLOW)/db/6_final.spef SIGNOFF_MODE=$$mode SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/$$mode \
	    OUTPUT=$(SIGNOFF_OUT)/compare_timing_$$mode.tsv FLOW_BUILD=$(COMPARE_FLOW) openroad -threads 4 -exit -no_init scripts/compare_timing.tcl || exit 1; \
	done

include flow/flow.mk
include eco/release.mk
include checks.mk
include handoff.mk
include ir.mk
include tb/lanes.mk

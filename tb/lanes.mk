# Testbench at other lane counts

# Sign-off builds the testbench at the RTL's default LANES only. Each other
# lane count gets a build of its own here, with RCE_TB_LANES set.
LANES_BUILD ?= build/lanes
LANES_VALUES ?= 2 8
LANES_RUNS ?= workload modes extremes stream registers power aon_reset resets min_resets frame_errors abort frame_tlast
LANES_JOBS ?= 4
LANES_PERIOD_NS ?= 0.8889
VERILATOR ?= verilator
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

LANES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES_DIR = $(abspath $(LANES_BUILD))
LANES_SOURCES := $(shell cd $(LANES_ROOT) && $(PYTHON) -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))")

# Kit models of the cells that the RTL instantiates, read where the kit keeps them
# The kit ships Verilog for RVT only, so the controller's LVT reset gates come
# from a copy with the cell names renamed, as for the netlist checks.
LANES_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LANES_CELL_SIMPLE = $(wildcard $(LANES_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_*.v)
LANES_CELL_SEQ = $(wildcard $(LANES_CELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

# The kit's SRAM model ORs each write into the old word, so the netlist
# simulation's model stands in for it
LANES_SRAM = tb/gate/fakeram_256x128.sv

.PHONY: bench-lanes

# Build one lane count at a time, so that Verilator keeps to LANES_JOBS threads
bench-lanes:
	@if [ -z "$(LANES_CELL_SIMPLE)" ] || [ -z "$(LANES_CELL_SEQ)" ]; then \
	  echo "bench-lanes: no kit cell models in $(LANES_CELL_DIR)"; exit 1; \
	fi
	@mkdir -p $(LANES_DIR)/cells
	@sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $(LANES_CELL_SIMPLE) > $(LANES_DIR)/cells/simple_lvt.v
	@cd $(LANES_ROOT); status=0; \
	for lanes in $(LANES_VALUES); do \
	  out=$(LANES_DIR)/lanes$$lanes; \
	  mkdir -p $$out; \
	  echo "bench-lanes: building the testbench at LANES = $$lanes in $$out"; \
	  $(VERILATOR) --binary --timing -j $(LANES_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	    -DRCE_TB_LANES=$$lanes --top-module umbrine_rce_tb --Mdir $$out/obj -o ../bench \
	    $(LANES_CELL_SIMPLE) $(LANES_CELL_SEQ) $(LANES_DIR)/cells/simple_lvt.v $(LANES_SRAM) $(LANES_SOURCES) \
	    > $$out/build.log 2>&1 || { tail -30 $$out/build.log; echo "bench-lanes: LANES = $$lanes does not build"; exit 1; }; \
	  for run in $(LANES_RUNS); do \
	    $$out/bench +verilator+seed+1 +verilator+quiet +test=$$run +period_ns=$(LANES_PERIOD_NS) > $$out/$$run.log 2>&1; \
	    result=$$?; \
	    last=$$(grep -v "^- " $$out/$$run.log | tail -n 1); \
	    if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$out/$$run.log; then \
	      latency=$$(grep "^FIGURE latency_cycles" $$out/$$run.log | cut -d" " -f3); \
	      echo "bench-lanes: LANES = $$lanes, $$run passed$${latency:+, latency $$latency cycles}"; \
	    else \
	      echo "bench-lanes: LANES = $$lanes, $$run failed, the errors in $$out/$$run.log:"; \
	      grep "^ERROR" $$out/$$run.log | head -8; \
	      echo "  last line: $$last"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-lanes: PASS at LANES = $(LANES_VALUES)"; else echo "bench-lanes: FAIL"; fi; \
	exit $$status

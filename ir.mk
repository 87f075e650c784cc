# Static IR drop of the routed design under the workload

IR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL = /bin/bash
IR_DB ?= build/flow/db/6_final.odb
IR_SPEF ?= $(basename $(IR_DB)).spef
IR_NETLIST ?= $(basename $(IR_DB)).v
IR_BUILD ?= build/ir
IR_PICTURES ?= runs/ir_final
IR_THREADS ?= 3
IR_LIMIT ?= 3.0
IR_PERIOD_NS ?= 0.8889
IR_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
IR_OPENROAD ?= openroad
IR_VERILATOR ?= verilator
IR_YOSYS ?= yosys

IR_DIR := $(abspath $(IR_BUILD))
IR_ACTIVITY ?= $(IR_DIR)/activity.txt
IR_PYTHON = $${PYTHON_EXE:-python3}
IR_TIME = /usr/bin/time -f "%C: %e s, %M KB peak"
IR_RAILS = VDD_SW VDD_AON VSS
IR_INPUTS = DATABASE=$(abspath $(IR_DB)) SPEF=$(abspath $(IR_SPEF)) IR_LIMIT=$(IR_LIMIT)

.PHONY: ir-final ir-final-fail ir-activity ir-netlist-changed

# Kit cell models at the slow corner, every threshold voltage
IR_LIBRARY_DIR = $(IR_FLOW_HOME)/platforms/asap7/lib/NLDM
IR_LIBERTY = $(foreach vt,L R SL,$(IR_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(IR_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(IR_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(IR_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(IR_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

$(IR_DIR)/cells.v: $(IR_ROOT)/scripts/ir_cells.py $(IR_LIBERTY)
	@mkdir -p $(IR_DIR)
	$(IR_PYTHON) $(IR_ROOT)/scripts/ir_cells.py --yosys $(IR_YOSYS) --output $@.tmp $(IR_LIBERTY)
	mv $@.tmp $@

# Note the netlist in use
# The note changes only with the netlist's path, size or time, so that another
# IR_DB rebuilds the simulation even when its netlist is older.
ir-netlist-changed:

$(IR_DIR)/netlist.txt: ir-netlist-changed
	@mkdir -p $(IR_DIR)
	@ls -lL --time-style=full-iso $(abspath $(IR_NETLIST)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "ir: new netlist $(IR_NETLIST)"; fi

# Netlist simulation of the testbench, with the window dump around it
# IR_BENCH_ROOT holds the testbench, which an ECO takes from its patched copy.
IR_BENCH_ROOT ?= $(IR_ROOT)
IR_SOURCES = $(IR_BENCH_ROOT)/tb/rce_stream_checker.sv $(IR_BENCH_ROOT)/tb/umbrine_rce_tb.sv $(IR_ROOT)/scripts/ir_window.sv $(IR_BENCH_ROOT)/tb/gate/fakeram_256x128.sv
IR_SIM = $(IR_DIR)/sim/Vir_window

$(IR_SIM): $(IR_SOURCES) $(IR_DIR)/netlist.txt $(IR_DIR)/cells.v
	@echo "ir: building the simulation of $(IR_NETLIST) (about 15 minutes)"
	cd $(IR_ROOT) && $(IR_TIME) $(IR_VERILATOR) --binary --timing --trace --trace-depth 3 --top-module ir_window \
	  --prefix Vir_window -o Vir_window -Mdir $(IR_DIR)/sim --build-jobs $(IR_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  $(IR_SOURCES) $(abspath $(IR_NETLIST)) $(IR_DIR)/cells.v > $(IR_DIR)/sim.log 2>&1 || { tail -20 $(IR_DIR)/sim.log; exit 1; }
	@tail -1 $(IR_DIR)/sim.log
	touch $@

# Run the workload once for its window, then again to dump the window
$(IR_DIR)/workload.log: $(IR_SIM)
	cd $(IR_ROOT) && $(IR_SIM) +test=workload +period_ns=$(IR_PERIOD_NS) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@grep -q "^BENCH PASS" $@.tmp || { tail -20 $@.tmp; echo "ir: the workload does not pass on the netlist"; exit 1; }
	@grep "^FIGURE overlap" $@.tmp || { echo "ir: the workload printed no overlap window"; exit 1; }
	mv $@.tmp $@

IR_WINDOW = from=$$(sed -n 's/^FIGURE overlap_start_ns //p' $(IR_DIR)/workload.log); \
  to=$$(sed -n 's/^FIGURE overlap_end_ns //p' $(IR_DIR)/workload.log)

$(IR_DIR)/window.vcd: $(IR_DIR)/workload.log
	$(IR_WINDOW); cd $(IR_ROOT) && $(IR_SIM) +test=workload +period_ns=$(IR_PERIOD_NS) +ir_vcd=$@.tmp \
	  +ir_from_ns=$$from +ir_to_ns=$$to > $(IR_DIR)/window.log 2>&1 || { tail -20 $(IR_DIR)/window.log; exit 1; }
	@grep "^ir_window" $(IR_DIR)/window.log
	@grep -q "^ir_window: window closed" $(IR_DIR)/window.log || { echo "ir: the dump did not reach the end of the window"; exit 1; }
	mv $@.tmp $@

$(IR_DIR)/activity.txt: $(IR_DIR)/window.vcd $(IR_ROOT)/scripts/ir_activity.py
	$(IR_WINDOW); $(IR_PYTHON) $(IR_ROOT)/scripts/ir_activity.py --vcd $< --scope ir_window.bench.dut --inputs ir_window \
	  --from-ns $$from --to-ns $$to --clock clk --access 'u_sram/bank_clk$$' --output $@.tmp
	mv $@.tmp $@

ir-activity: $(IR_DIR)/activity.txt

# Analyze each rail and draw its map
# A rail over the limit fails the target after its map is drawn.
ir-final: $(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)/reports $(dir $(IR_PICTURES))
	cd $(IR_ROOT) && set -o pipefail && $(IR_INPUTS) IR_REPORTS=$(IR_DIR)/reports ACTIVITY=$(abspath $(IR_ACTIVITY)) $(IR_TIME) \
	  $(IR_OPENROAD) -threads $(IR_THREADS) -exit -no_init flow/scripts/ir_final.tcl 2>&1 | tee $(IR_DIR)/ir_final.log
	cd $(IR_ROOT) && for rail in $(IR_RAILS); do \
	  $(IR_PYTHON) scripts/ir_maps.py --reports $(IR_DIR)/reports --nets $$rail --limit $(IR_LIMIT) --mark-worst --output $(IR_PICTURES)_$$rail.png || exit 1; \
	done
	@cat $(IR_DIR)/reports/summary.txt
	@! grep -q " over$$" $(IR_DIR)/reports/summary.txt || { echo "ir-final: a rail is over the $(IR_LIMIT)% limit"; exit 1; }

# Activity from another netlist must stop the analysis
IR_FAULT_ACTIVITY = tests/cases/ir_activity_rtl_names.txt

ir-final-fail:
	@mkdir -p $(IR_DIR)/fail
	@cd $(IR_ROOT) && if $(IR_INPUTS) IR_REPORTS=$(IR_DIR)/fail ACTIVITY=$(IR_ROOT)/$(IR_FAULT_ACTIVITY) $(IR_OPENROAD) -threads $(IR_THREADS) -exit -no_init flow/scripts/ir_final.tcl > $(IR_DIR)/fail/ir_final.log 2>&1; then \
	  echo "ir-final-fail: the analysis accepted $(IR_FAULT_ACTIVITY)"; exit 1; \
	elif grep -q "flow: FAIL .*activity" $(IR_DIR)/fail/ir_final.log; then \
	  grep "flow: FAIL .*activity" $(IR_DIR)/fail/ir_final.log | sed 's/^/ir-final-fail: caught: /'; \
	  echo "ir-final-fail: the foreign activity was refused"; \
	else \
	  tail -5 $(IR_DIR)/fail/ir_final.log; echo "ir-final-fail: the analysis failed, but not on the activity"; exit 1; \
	fi

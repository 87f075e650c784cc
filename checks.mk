# Netlist checks on the final layout

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL = /bin/bash
FINAL_DB ?= build/flow/db/6_final.odb
FINAL_NETLIST ?= build/flow/db/6_final.v
CHECKS_BUILD ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp

CHECKS_DIR := $(abspath $(CHECKS_BUILD))
CHECKS_DB := $(abspath $(FINAL_DB))
CHECKS_NETLIST := $(abspath $(FINAL_NETLIST))
CHECKS_OPENROAD = $(OPENROAD) -threads 1 -exit -no_init

.PHONY: checks-inputs-changed netlist-checks check-crossings check-crossings-fail sim-power-x sim-power-x-fail sim-reset-x sim-reset-x-fail sim-scan sim-scan-fail
.PHONY: sim-power-x-packet sim-power-x-packet-fail sim-power-x-transform sim-power-x-transform-fail sim-power-x-waiting sim-power-x-waiting-fail
.PHONY: sim-power-x-abort-flag-fail sim-power-x-late-clamp-fail
.PRECIOUS: $(CHECKS_DIR)/%/design.odb $(CHECKS_DIR)/%/design.v $(CHECKS_DIR)/%/domains.txt $(CHECKS_DIR)/%/lists.done $(CHECKS_DIR)/%/gate.vvp $(CHECKS_DIR)/%/gate_power.vvp

netlist-checks: check-crossings check-crossings-fail sim-power-x sim-power-x-fail sim-reset-x sim-reset-x-fail sim-scan sim-scan-fail
netlist-checks: sim-power-x-packet sim-power-x-packet-fail sim-power-x-transform sim-power-x-transform-fail
netlist-checks: sim-power-x-waiting sim-power-x-waiting-fail sim-power-x-abort-flag-fail sim-power-x-late-clamp-fail

# Kit cell models for every threshold voltage
# The kit ships Verilog for RVT only. The LVT and SLVT cells have the same
# function, so run-time copies are made with the cell names renamed.
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)

$(CHECKS_DIR)/cells/models.done: $(KIT_CELL_MODELS)
	@if [ -z "$(KIT_CELL_MODELS)" ]; then echo "checks: no kit cell models in $(KIT_CELL_DIR)"; exit 1; fi
	@mkdir -p $(dir $@)
	@for model in $(KIT_CELL_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(dir $@)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@echo "checks: cell models for LVT and SLVT written to $(dir $@)"
	@touch $@

# Inputs of each run: a copy of the final design, or a copy with a planted fault
# The copies are renewed only when a final file changes, so that a new
# FINAL_DB or FINAL_NETLIST reruns everything downstream.
checks-inputs-changed:

$(CHECKS_DIR)/final/inputs: $(CHECKS_DB) $(CHECKS_NETLIST) checks-inputs-changed
	@mkdir -p $(dir $@)
	@ls -lL --time-style=full-iso $(CHECKS_DB) $(CHECKS_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "checks: new final database or netlist"; fi

$(CHECKS_DIR)/final/design.odb: $(CHECKS_DIR)/final/inputs
	cp $(CHECKS_DB) $@.tmp && mv $@.tmp $@

$(CHECKS_DIR)/final/design.v: $(CHECKS_DIR)/final/inputs
	cp $(CHECKS_NETLIST) $@.tmp && mv $@.tmp $@

$(CHECKS_DIR)/%/design.odb $(CHECKS_DIR)/%/design.v: $(CHECKS_DIR)/final/design.odb $(CHECKS_ROOT)/tests/cases/netlist_faults.tcl
	@mkdir -p $(dir $@)
	cd $(CHECKS_ROOT) && DATABASE=$< FAULT=$* BAD_DATABASE=$(CHECKS_DIR)/$*/design.odb BAD_NETLIST=$(CHECKS_DIR)/$*/design.v \
	  $(CHECKS_OPENROAD) tests/cases/netlist_faults.tcl

# Supply and placement of every cell
$(CHECKS_DIR)/%/domains.txt: $(CHECKS_DIR)/%/design.odb $(CHECKS_ROOT)/scripts/domain_map.tcl
	cd $(CHECKS_ROOT) && DATABASE=$< MAP=$@ $(CHECKS_OPENROAD) scripts/domain_map.tcl

# Lists for the testbench: switched nets, always-on flip-flops, chains
$(CHECKS_DIR)/%/lists.done: $(CHECKS_DIR)/%/design.v $(CHECKS_DIR)/%/domains.txt $(CHECKS_ROOT)/scripts/gate_sim_lists.tcl
	cd $(CHECKS_ROOT) && NETLIST=$< MAP=$(CHECKS_DIR)/$*/domains.txt OUTPUT=$(CHECKS_DIR)/$*/lists $(CHECKS_OPENROAD) scripts/gate_sim_lists.tcl
	@touch $@

# Netlist simulations, with and without the switched-domain force list
# Icarus warns that it skips the conditional path delays of the kit's models,
# which a zero-delay simulation does not use, so the compile log is shown only
# when the compile fails.
GATE_TB_ROOT ?= $(CHECKS_ROOT)
GATE_TB = $(GATE_TB_ROOT)/tb/gate/rce_gate_tb.sv $(GATE_TB_ROOT)/tb/gate/fakeram_256x128.sv
GATE_MODELS = $(KIT_CELL_MODELS) $(KIT_CELL_DIR)/empty.v $(CHECKS_DIR)/cells/*.v

$(CHECKS_DIR)/%/gate.vvp: $(CHECKS_DIR)/%/lists.done $(CHECKS_DIR)/cells/models.done $(GATE_TB)
	@echo "checks: compiling $(CHECKS_DIR)/$*/design.v"
	cd $(CHECKS_ROOT) && $(IVERILOG) -g2012 -I $(CHECKS_DIR)/$*/lists -s rce_gate_tb -o $@.tmp \
	  $(GATE_TB) $(CHECKS_DIR)/$*/design.v $(GATE_MODELS) > $@.log 2>&1 || { grep -v "sorry: ifnone" $@.log; exit 1; }
	mv $@.tmp $@

$(CHECKS_DIR)/%/gate_power.vvp: $(CHECKS_DIR)/%/lists.done $(CHECKS_DIR)/cells/models.done $(GATE_TB)
	@echo "checks: compiling $(CHECKS_DIR)/$*/design.v with the switched-domain force list (a few minutes)"
	cd $(CHECKS_ROOT) && $(IVERILOG) -g2012 -DPOWER_DOWN -I $(CHECKS_DIR)/$*/lists -s rce_gate_tb -o $@.tmp \
	  $(GATE_TB) $(CHECKS_DIR)/$*/design.v $(GATE_MODELS) > $@.log 2>&1 || { grep -v "sorry: ifnone" $@.log; exit 1; }
	mv $@.tmp $@

# Run one simulation and keep its log
define gate_run
	@mkdir -p $(CHECKS_DIR)/logs
	cd $(CHECKS_ROOT) && set -o pipefail && stdbuf -oL $(VVP) -n $(1) +test=$(2) 2>&1 | tee $(3)
	grep -q "gate: PASS" $(3)
endef

# Run one simulation on a planted fault, which must fail with the given message
# A planted-fault target prints the failure that it expects after
# "<target>: caught:", and its log keeps the whole output.
define gate_fail_run
	@mkdir -p $(CHECKS_DIR)/logs
	@cd $(CHECKS_ROOT); if stdbuf -oL $(VVP) -n $(1) +test=$(2) > $(3) 2>&1; then tail -5 $(3); echo "$@: the simulation passed the planted fault"; exit 1; fi; \
	if grep -q "$(4)" $(3); then grep -m1 "$(4)" $(3) | sed 's/^/$@: caught: /'; echo "$@: the planted fault was caught"; \
	else tail -5 $(3); echo "$@: the simulation failed, but without '$(4)'"; exit 1; fi
endef

# Crossing check on the database and on the netlist
check-crossings: $(CHECKS_DIR)/final/domains.txt $(CHECKS_DIR)/final/design.v
	@mkdir -p $(CHECKS_DIR)/logs
	@cd $(CHECKS_ROOT); status=0; \
	for source in DATABASE=$(CHECKS_DIR)/final/design.odb NETLIST=$(CHECKS_DIR)/final/design.v; do \
	  env $$source MAP=$< $(CHECKS_OPENROAD) scripts/check_crossings.tcl 2>&1 | tee $(CHECKS_DIR)/logs/check_crossings_$${source%%=*}.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# A clamp moved out of the region and a port that bypasses its clamp must fail
check-crossings-fail: $(CHECKS_DIR)/crossing/domains.txt $(CHECKS_DIR)/crossing/design.v
	@mkdir -p $(CHECKS_DIR)/logs
	@cd $(CHECKS_ROOT) && for source in DATABASE=$(CHECKS_DIR)/crossing/design.odb NETLIST=$(CHECKS_DIR)/crossing/design.v; do \
	  log=$(CHECKS_DIR)/logs/check_crossings_fail_$${source%%=*}.log; \
	  if env $$source MAP=$< $(CHECKS_OPENROAD) scripts/check_crossings.tcl > $$log 2>&1; then \
	    echo "check-crossings-fail: the check passed the planted faults ($${source%%=*})"; exit 1; \
	  fi; \
	  for message in "without a clamp" "not always-on cells in PD_AON"; do \
	    if ! grep -q "FAIL.*$$message" $$log; then \
	      echo "check-crossings-fail: no failure '$$message' ($${source%%=*}), see $$log"; exit 1; \
	    fi; \
	  done; \
	  grep "FAIL" $$log | sed 's/^/check-crossings-fail: caught: /'; \
	  echo "check-crossings-fail: both planted faults caught ($${source%%=*})"; \
	done

# Power-down and power-up with the switched domain unknown
sim-power-x: $(CHECKS_DIR)/final/gate_power.vvp
	$(call gate_run,$<,power_x,$(CHECKS_DIR)/logs/sim_power_x.log)

# An open clamp must let the unknown switched domain out
sim-power-x-fail: $(CHECKS_DIR)/clamp_open/gate_power.vvp
	$(call gate_fail_run,$<,power_x,$(CHECKS_DIR)/logs/sim_power_x_fail.log,FAIL.*while off: unknown ports {.*tap_tvalid)

# Power-down inside a tap packet, ended by the abort beat
sim-power-x-packet: $(CHECKS_DIR)/final/gate_power.vvp
	$(call gate_run,$<,power_x_packet,$(CHECKS_DIR)/logs/sim_power_x_packet.log)

sim-power-x-packet-fail: $(CHECKS_DIR)/clamp_open/gate_power.vvp
	$(call gate_fail_run,$<,power_x_packet,$(CHECKS_DIR)/logs/sim_power_x_packet_fail.log,FAIL.*while off: unknown ports {.*tap_tvalid)

# A tap packet closed without the abort flag must be found
sim-power-x-abort-flag-fail: $(CHECKS_DIR)/abort_flag_low/gate_power.vvp
	$(call gate_fail_run,$<,power_x_packet,$(CHECKS_DIR)/logs/sim_power_x_abort_flag_fail.log,FAIL.*is not the abort beat)

# Power-down while the transform runs
sim-power-x-transform: $(CHECKS_DIR)/final/gate_power.vvp
	$(call gate_run,$<,power_x_transform,$(CHECKS_DIR)/logs/sim_power_x_transform.log)

sim-power-x-transform-fail: $(CHECKS_DIR)/clamp_open/gate_power.vvp
	$(call gate_fail_run,$<,power_x_transform,$(CHECKS_DIR)/logs/sim_power_x_transform_fail.log,FAIL.*while off: unknown ports {.*tap_tvalid)

# Power-up with a frame mark waiting on the tone port
sim-power-x-waiting: $(CHECKS_DIR)/final/gate_power.vvp
	$(call gate_run,$<,power_x_waiting,$(CHECKS_DIR)/logs/sim_power_x_waiting.log)

sim-power-x-waiting-fail: $(CHECKS_DIR)/clamp_open/gate_power.vvp
	$(call gate_fail_run,$<,power_x_waiting,$(CHECKS_DIR)/logs/sim_power_x_waiting_fail.log,FAIL.*while off: unknown ports {.*tap_tvalid)

# A tone port that opens after the datapath is ready must lose the frame
sim-power-x-late-clamp-fail: $(CHECKS_DIR)/tone_clamp_late/gate_power.vvp
	$(call gate_fail_run,$<,power_x_waiting,$(CHECKS_DIR)/logs/sim_power_x_late_clamp_fail.log,FAIL.*frame was not taken whole)

# Control outputs after both resets from an unknown start
sim-reset-x: $(CHECKS_DIR)/final/gate.vvp
	$(call gate_run,$<,reset_x,$(CHECKS_DIR)/logs/sim_reset_x.log)

# A control output from an unreset register must be found
sim-reset-x-fail: $(CHECKS_DIR)/unreset_output/gate.vvp
	$(call gate_fail_run,$<,reset_x,$(CHECKS_DIR)/logs/sim_reset_x_fail.log,FAIL.*unknown ports {.*irq)

# Scan shift through every chain
sim-scan: $(CHECKS_DIR)/final/gate.vvp
	$(call gate_run,$<,scan,$(CHECKS_DIR)/logs/sim_scan.log)

# A flip-flop that does not shift must break its chain
sim-scan-fail: $(CHECKS_DIR)/scan_enable_low/gate.vvp
	$(call gate_fail_run,$<,scan,$(CHECKS_DIR)/logs/sim_scan_fail.log,FAIL.*chain 3: .* bits wrong)

# Power intent against the layout
# The database is a variable, so that CI can run both targets on the globally
# placed design (build/flow/db/3_2_scan.odb), which has its domains already.
UPF_FILE ?= flow/umbrine_rce.upf
UPF_DATABASE ?= $(FINAL_DB)
UPF_BUILD ?= build/upf
UPF_DIR := $(abspath $(UPF_BUILD))
UPF_OPENROAD = $(OPENROAD) -threads 2 -exit -no_init

.PHONY: check-upf check-upf-fail

check-upf: $(abspath $(UPF_DATABASE))
	@mkdir -p $(UPF_DIR)
	cd $(CHECKS_ROOT) && set -o pipefail && DATABASE=$< UPF=$(abspath $(UPF_FILE)) \
	  $(UPF_OPENROAD) scripts/check_upf.tcl 2>&1 | tee $(UPF_DIR)/check_upf.log

# The domain clock gate listed in the switched domain must fail
check-upf-fail: $(abspath $(UPF_DATABASE))
	@mkdir -p $(UPF_DIR)
	@cd $(CHECKS_ROOT); log=$(UPF_DIR)/check_upf_fail.log; \
	if DATABASE=$< UPF=tests/cases/upf_wrong_element.upf $(UPF_OPENROAD) scripts/check_upf.tcl > $$log 2>&1; then \
	  echo "check-upf-fail: the check passed the planted fault, see $$log"; exit 1; \
	fi; \
	if grep -q "check-upf: FAIL .*element u_domain_clock_gate of PD_SW" $$log; then \
	  grep "check-upf: FAIL" $$log | sed 's/^/check-upf-fail: caught: /'; \
	  echo "check-upf-fail: the planted fault was caught"; \
	else \
	  tail -5 $$log; \
	  echo "check-upf-fail: the check failed, but not on element u_domain_clock_gate"; exit 1; \
	fi

# Pin map of the final layout for the integration notes
PIN_MAP_BUILD ?= build/pin_map
PIN_MAP_DIR := $(abspath $(PIN_MAP_BUILD))
.PHONY: pin-map pin-map-fail

pin-map: $(CHECKS_DB)
	@mkdir -p $(PIN_MAP_DIR)
	cd $(CHECKS_ROOT) && set -o pipefail && DATABASE=$< TABLE=$(PIN_MAP_DIR)/pin_map.rst $(CHECKS_OPENROAD) scripts/pin_map.tcl 2>&1 | tee $(PIN_MAP_DIR)/pin_map.log

# A removed and a moved pin must fail
pin-map-fail: $(CHECKS_DB)
	@mkdir -p $(PIN_MAP_DIR)
	cd $(CHECKS_ROOT) && DATABASE=$< BAD_DATABASE=$(PIN_MAP_DIR)/faults.odb $(CHECKS_OPENROAD) tests/cases/pin_map_faults.tcl > $(PIN_MAP_DIR)/faults.log 2>&1
	@cd $(CHECKS_ROOT); if DATABASE=$(PIN_MAP_DIR)/faults.odb TABLE=$(PIN_MAP_DIR)/faults.rst $(CHECKS_OPENROAD) scripts/pin_map.tcl > $(PIN_MAP_DIR)/pin_map_fail.log 2>&1; then \
	  echo "pin-map-fail: the moved and removed pins passed"; exit 1; \
	elif grep -q "FAIL tap_tdata\[5\] is on the west edge" $(PIN_MAP_DIR)/pin_map_fail.log && grep -q "FAIL pwr_ack has no placed pin" $(PIN_MAP_DIR)/pin_map_fail.log; then \
	  grep FAIL $(PIN_MAP_DIR)/pin_map_fail.log | sed 's/^/pin-map-fail: caught: /'; echo "pin-map-fail: both faults were caught"; \
	else tail -5 $(PIN_MAP_DIR)/pin_map_fail.log; echo "pin-map-fail: the check failed, but not on both faults"; exit 1; fi

# Spare cells of the final layout
.PHONY: check-spares check-spares-fail
SPARE_FAULTS = floating outside
# The table of spares that an ECO uses, if the database is an ECO's
USED_SPARES ?=

check-spares: $(CHECKS_DIR)/final/design.odb
	@mkdir -p $(CHECKS_DIR)/logs
	cd $(CHECKS_ROOT) && set -o pipefail && DATABASE=$< USED_SPARES=$(USED_SPARES) $(CHECKS_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(CHECKS_DIR)/logs/check_spares.log

$(CHECKS_DIR)/spares/%.odb: $(CHECKS_DIR)/final/design.odb $(CHECKS_ROOT)/tests/cases/spare_faults.tcl
	@mkdir -p $(dir $@)
	cd $(CHECKS_ROOT) && DATABASE=$< FAULT=$* BAD_DATABASE=$@.tmp $(CHECKS_OPENROAD) tests/cases/spare_faults.tcl && mv $@.tmp $@

# A spare with a floating input and one outside its region must each fail
check-spares-fail: $(foreach fault,$(SPARE_FAULTS),$(CHECKS_DIR)/spares/$(fault).odb)
	@mkdir -p $(CHECKS_DIR)/logs
	@cd $(CHECKS_ROOT); for fault in $(SPARE_FAULTS); do \
	  case $$fault in \
	    floating) message="spare inputs not tied.*" ;; \
	    outside) message="spare cells outside their domain's region" ;; \
	  esac; \
	  log=$(CHECKS_DIR)/logs/check_spares_fail_$$fault.log; \
	  if DATABASE=$(CHECKS_DIR)/spares/$$fault.odb USED_SPARES=$(USED_SPARES) $(CHECKS_OPENROAD) scripts/check_spares.tcl > $$log 2>&1; then \
	    echo "check-spares-fail: the check passed the planted fault $$fault, see $$log"; exit 1; \
	  fi; \
	  if ! grep -q "check-spares: FAIL 1 $$message" $$log; then \
	    tail -5 $$log; echo "check-spares-fail: the check failed, but not on the planted fault $$fault"; exit 1; \
	  fi; \
	  grep -A1 --no-group-separator "check-spares: FAIL 1 " $$log | sed 's/^/check-spares-fail: caught: /'; \
	  echo "check-spares-fail: the planted fault $$fault was caught"; \
	done

# Mutant proofs
# Each mutant that the testbench cannot catch is proved equivalent to the RTL
# at the ports, one proof at a time under PROOF_SECONDS. A mutant whose proof
# rests on an invariant gets it proved first, on both copies from reset, under
# the same limit. The proofs run on the RTL alone, so no final database is
# needed.
PROOF_DIR := $(CHECKS_DIR)/proof
PROOF_SECONDS ?= 600
PROOF_MUTANTS = smoother_reset smoother_done power_clock_test scan_clamp_gate
PROOF_SCRIPT = $(CHECKS_ROOT)/scripts/proof/prove_mutant.sh
PROOF_CASES = $(CHECKS_ROOT)/tests/cases/mutants

.PHONY: prove-mutants prove-mutants-fail

prove-mutants:
	@mkdir -p $(PROOF_DIR)/logs
	@failed=""; \
	for mutant in $(PROOF_MUTANTS); do \
	  PROOF_SECONDS=$(PROOF_SECONDS) $(PROOF_SCRIPT) $$mutant $(PROOF_CASES)/$$mutant.patch $(PROOF_DIR)/$$mutant \
	    2>&1 | tee $(PROOF_DIR)/logs/$$mutant.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "prove-mutants: FAIL, not proved:$$failed"; exit 1; fi; \
	echo "prove-mutants: PASS, all $(words $(PROOF_MUTANTS)) mutants equivalent at the ports"

# A mutant that the testbench catches, the test_mode mutant without its
# interface rule, and the unchanged design's smoother invariant on the
# smoother_done mutant must all fail
prove-mutants-fail:
	@mkdir -p $(PROOF_DIR)/logs
	@for case in abort_edge:abort_edge power_clock_test:power_clock_test_no_rule smoother_done:smoother_done_invariant; do \
	  mutant=$${case%%:*}; run=$${case##*:}; log=$(PROOF_DIR)/logs/$$run.log; \
	  rule=; [ $$run != power_clock_test_no_rule ] || rule=none; \
	  invariant=; [ $$run != smoother_done_invariant ] || invariant=mutant; \
	  PROOF_RULE=$$rule PROOF_INVARIANT=$$invariant PROOF_SECONDS=$(PROOF_SECONDS) \
	    $(PROOF_SCRIPT) $$mutant $(PROOF_CASES)/$$mutant.patch $(PROOF_DIR)/$$run 2>&1 | tee $$log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "prove-mutants-fail: the proof passed $$run"; exit 1; fi; \
	  if ! grep -q -E "FAIL \((not proved equivalent|invariant .* not proved on the gate copy) in" $$log; then \
	    echo "prove-mutants-fail: the proof of $$run stopped before its verdict, see $$log"; exit 1; \
	  fi; \
	  echo "prove-mutants-fail: $$run was not proved, as it must not be"; \
	done

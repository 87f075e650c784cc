# umbrine_rce implementation flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 14
OPENROAD ?= openroad
export TMPDIR ?= /tmp
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

STAMPS = $(FLOW_BUILD)/stamps
DB = $(FLOW_BUILD)/db
LOGS = $(FLOW_BUILD)/logs
REPORTS = $(FLOW_BUILD)/reports
TIME = /usr/bin/time -f "%C: %e s, %M KB peak"

include $(FLOW_DIR)/synth.mk

# Own stages, in order, each a script that writes one database
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
STAGE_COMMON = $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/checks.tcl $(FLOW_DIR)/sdc/umbrine_rce.sdc
STAGES = 2_1_floorplan 2_2_macros 2_3_domains 2_4_taps 2_5_pdn 2_6_pins 3_1_global_place 3_2_scan 3_3_repair 3_4_detail_place

# Write a stamp only when the content of its inputs changes
# Only the hashes are kept, so that a build folder can be moved. Each make
# writes its own temporary file, so that two makes in one folder do not race.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(1) | cut -d" " -f1 > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

# A stage writes its database under a temporary name and renames it when
# complete, so a database that exists is whole: keep it when a later step of
# the same recipe (extraction, timing report) is interrupted.
.PRECIOUS: $(DB)/%.odb

.PHONY: synth floorplan global-place place cts route final gds route-picture clock-report correlate check-correlate-fail check-floorplan check-floorplan-fail check-flow-faults ir-estimate picture flow-clean FORCE
FORCE:

$(STAMPS)/1_synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(DB)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(DB) $(LOGS)
	$(ORFS) clean_synth
	# Synthesis sees the project in SYNTH_ROOT (see synth.mk)
	rm -rf $(SYNTH_ROOT) && mkdir -p $(SYNTH_ROOT)/build/flow $(FLOW_BUILD)/orfs && \
	  cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/flow $(SYNTH_ROOT)/ && ln -s $(FLOW_BUILD)/orfs $(SYNTH_ROOT)/build/flow/orfs
	# Run the two steps one after the other: under make -j the platform's
	# make started do-yosys before canonicalization had written its input
	$(ORFS_SYNTH) do-yosys-canonicalize 2>&1 | tee $(LOGS)/1_synth_canonicalize.log
	$(TIME) $(ORFS_SYNTH) do-yosys 2>&1 | tee $(LOGS)/1_synth.log
	rm -rf $(SYNTH_ROOT)
	cp $(SYNTH_NETLIST) $@
	# Keep the netlist's checksum, which a clean build's record gives
	cd $(DB) && sha256sum 1_synth.v | tee 1_synth.v.sha256

synth: $(DB)/1_synth.v

# One rule for each own stage: its script, the shared scripts and the database before it
define stage_rule
$(STAMPS)/$(1): $(2) FORCE
	$$(call content_stamp,$(FLOW_SCRIPTS)/$(1).tcl $(STAGE_COMMON) $(2))

$(DB)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) INPUT=$(2) OUTPUT=$$@ $(TIME) $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(FLOW_SCRIPTS)/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage_rule,2_1_floorplan,$(DB)/1_synth.v))
$(eval $(call stage_rule,2_2_macros,$(DB)/2_1_floorplan.odb))
$(eval $(call stage_rule,2_3_domains,$(DB)/2_2_macros.odb))
$(eval $(call stage_rule,2_4_taps,$(DB)/2_3_domains.odb))
$(eval $(call stage_rule,2_5_pdn,$(DB)/2_4_taps.odb))
$(eval $(call stage_rule,2_6_pins,$(DB)/2_5_pdn.odb))
$(eval $(call stage_rule,3_1_global_place,$(DB)/2_6_pins.odb))
$(eval $(call stage_rule,3_2_scan,$(DB)/3_1_global_place.odb))
$(eval $(call stage_rule,3_3_repair,$(DB)/3_2_scan.odb))
$(eval $(call stage_rule,3_4_detail_place,$(DB)/3_3_repair.odb))

# Clock tree to GDS, whose stages share late.tcl as well
LATE_COMMON = $(STAGE_COMMON) $(FLOW_SCRIPTS)/late.tcl

# A stage's own helper sessions (NAME_*.tcl) count among its inputs, and so
# does a script of another stage that it sources (the fourth argument). The
# detailed routes, of the design and of the routed ECO, take most of the run
# and get more threads.
define late_stage_rule
$(STAMPS)/$(1): $(2) FORCE
	$$(call content_stamp,$(FLOW_SCRIPTS)/$(1).tcl $(wildcard $(FLOW_SCRIPTS)/$(1)_*.tcl) $(LATE_COMMON) $(4) $(2))

$(DB)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) INPUT=$(2) OUTPUT=$$@ $(TIME) $(OPENROAD) -threads $(3) -exit -no_init $(FLOW_SCRIPTS)/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call late_stage_rule,4_1_cts,$(DB)/3_4_detail_place.odb,$(FLOW_THREADS)))
$(eval $(call late_stage_rule,4_2_cts_repair,$(DB)/4_1_cts.odb,$(FLOW_THREADS)))
$(eval $(call late_stage_rule,5_1_global_route,$(DB)/4_2_cts_repair.odb,$(FLOW_THREADS)))
$(eval $(call late_stage_rule,5_2_detail_route,$(DB)/5_1_global_route.odb,$(ROUTE_THREADS),$(FLOW_SCRIPTS)/5_3_eco_names.tcl))
$(eval $(call late_stage_rule,5_3_eco,$(DB)/5_2_detail_route.odb,$(ROUTE_THREADS)))
$(eval $(call late_stage_rule,5_4_fill,$(DB)/5_3_eco.odb,$(FLOW_THREADS)))
$(eval $(call late_stage_rule,6_final,$(DB)/5_4_fill.odb,$(FLOW_THREADS)))

# Stream the final layout with the kit's cell layouts
# The kit has no layout for fakeram_256x128, so its cell stays empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DB)/6_final.gds: $(DB)/6_final.odb $(PROJECT_ROOT)/scripts/merge_gds.py
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/merge_gds.py --def $(DB)/6_final.def --top umbrine_rce \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty fakeram_256x128 --output $@ 2>&1 | tee $(LOGS)/6_final_gds.log

# Skew, insertion delay and clock-pin slew at each corner and mode
# The nine sessions run three at a time.
CLOCK_CORNERS = slow typical fast
CLOCK_MODES = func shift off
CLOCK_JOBS ?= 3
CLOCK_DB ?= $(DB)/6_final.odb
CLOCK_LOGS ?= $(LOGS)
clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_LOGS)
	@cd $(PROJECT_ROOT) && for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do echo "$$corner $$mode"; done; done | \
	  xargs -P $(CLOCK_JOBS) -L 1 sh -c 'CORNER=$$0 MODE=$$1 DATABASE=$< SPEF=$(basename $(CLOCK_DB)).spef $(OPENROAD) -threads 2 -exit -no_init scripts/clock_report.tcl > $(CLOCK_LOGS)/clock_report_$$0_$$1.log 2>&1' ; \
	  status=$$?; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    grep -h "^clock-report\|flow: FAIL" $(CLOCK_LOGS)/clock_report_$${corner}_$${mode}.log || { echo "clock-report: $$corner $$mode printed nothing"; status=1; }; \
	  done; done; exit $$status

cts: $(DB)/4_2_cts_repair.odb

route: $(DB)/5_4_fill.odb

final: $(DB)/6_final.odb

gds: $(DB)/6_final.gds


floorplan: $(DB)/2_6_pins.odb

global-place: $(DB)/3_2_scan.odb

place: $(DB)/3_4_detail_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/db $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# Floorplan and scan targets of the globally placed design
FLOORPLAN_DB ?= $(DB)/3_2_scan.odb
FLOORPLAN_PLACEMENT ?= global
check-floorplan: $(FLOORPLAN_DB)
	cd $(PROJECT_ROOT) && DATABASE=$< PLACEMENT=$(FLOORPLAN_PLACEMENT) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a database with one bank turned must fail
check-floorplan-fail: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_BUILD)/cases
	cd $(PROJECT_ROOT) && DATABASE=$< BAD_DATABASE=$(FLOW_BUILD)/cases/turned_bank.odb $(OPENROAD) -exit -no_init tests/cases/floorplan_turned_bank.tcl
	cd $(PROJECT_ROOT) && if DATABASE=$(FLOW_BUILD)/cases/turned_bank.odb PLACEMENT=$(FLOORPLAN_PLACEMENT) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_fail.log 2>&1; then \
	  echo "check-floorplan-fail: the check passed a turned bank"; exit 1; \
	else grep "FAIL bank" $(LOGS)/check_floorplan_fail.log && echo "check-floorplan-fail: the turned bank was caught"; fi
	@if [ "$(FLOORPLAN_PLACEMENT)" = global ]; then \
	  grep "FAIL .*without a keep-out blockage" $(LOGS)/check_floorplan_fail.log && echo "check-floorplan-fail: the missing keep-out was caught" \
	  || { echo "check-floorplan-fail: the missing keep-out was not caught"; exit 1; }; fi

# Each stage check must stop the flow on its planted fault
FLOW_FAULTS = query endpoint macro supply grid escaped wires clockload
check-flow-faults: $(DB)/2_6_pins.odb
	@mkdir -p $(LOGS)
	@cd $(PROJECT_ROOT) && for fault in $(FLOW_FAULTS); do \
	  if FLOW_BUILD=$(FLOW_BUILD) INPUT=$< FAULT=$$fault $(OPENROAD) -exit -no_init tests/cases/flow_fault.tcl > $(LOGS)/flow_fault_$$fault.log 2>&1; then \
	    echo "check-flow-faults: $$fault was not caught"; exit 1; \
	  elif grep -q "flow: FAIL" $(LOGS)/flow_fault_$$fault.log; then \
	    echo "check-flow-faults: $$fault caught: $$(grep 'flow: FAIL' $(LOGS)/flow_fault_$$fault.log | head -1)"; \
	  else \
	    echo "check-flow-faults: $$fault stopped without the check's message"; tail -5 $(LOGS)/flow_fault_$$fault.log; exit 1; \
	  fi; \
	done

# Static IR estimate on the placed grid, with maps of the rails
ir-estimate: $(DB)/3_4_detail_place.odb
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) INPUT=$< $(TIME) $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(FLOW_SCRIPTS)/ir_estimate.tcl 2>&1 | tee $(LOGS)/ir_estimate.log
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/ir_maps.py --reports $(REPORTS)/ir --nets VDD_SW VSS VDD_AON --limit 3.0 --output runs/ir_place.png

# Picture of the placed design for the README
picture: $(DB)/3_4_detail_place.odb
	cd $(PROJECT_ROOT) && DATABASE=$< BOXES=$(REPORTS)/place_boxes.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/place_boxes.txt runs/place.png

# Placement estimate of the wires against the kit's extraction, per net class
CORRELATE_DB ?= $(DB)/5_2_detail_route.odb
correlate: $(CORRELATE_DB)
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(FLOW_BUILD) INPUT=$< CORRELATE_DIR=$(REPORTS)/correlate $(TIME) $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(FLOW_SCRIPTS)/correlate.tcl 2>&1 | tee $(LOGS)/correlate.log
	cd $(PROJECT_ROOT) && python3 scripts/correlate.py --extracted $(REPORTS)/correlate/extracted.spef --estimated $(REPORTS)/correlate/estimated_slow.spef \
	  --clock-nets $(REPORTS)/correlate/clock_nets.txt | tee $(REPORTS)/correlate/correlation.txt

# The comparison must stop on a SPEF line that it cannot read
check-correlate-fail:
	@cd $(PROJECT_ROOT) && if python3 scripts/correlate.py --extracted tests/cases/correlate_bad.spef --estimated tests/cases/correlate_bad.spef \
	  --clock-nets /dev/null > /dev/null 2>&1; then echo "check-correlate-fail: a bad SPEF was read"; exit 1; \
	else echo "check-correlate-fail: the bad SPEF was refused"; fi

# Picture of the final layout
route-picture: $(DB)/6_final.odb
	cd $(PROJECT_ROOT) && DATABASE=$< BOXES=$(REPORTS)/route_boxes.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/route_boxes.txt runs/route.png

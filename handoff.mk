# Hand-off views

HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL = /bin/bash
OPENROAD ?= openroad
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = $(OPENROAD) -threads 1 -exit -no_init

# Inputs
# The views are made from the final database as it stands. make final gds
# builds it, and HANDOFF_DB can name the database of an ECO instead.
HANDOFF_DB ?= build/flow/db/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_SPEF ?= $(HANDOFF_DB:.odb=.spef)
HANDOFF_UPF ?= flow/umbrine_rce.upf
HANDOFF_SDC ?= flow/sdc/umbrine_rce.sdc
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(HANDOFF_UPF) $(HANDOFF_SDC)
# IR maps of the final layout, one for each supply rail
HANDOFF_IR_MAPS ?= runs/ir_final_VDD_SW.png runs/ir_final_VDD_AON.png

# Every session runs on one thread, at most HANDOFF_JOBS at a time.
HANDOFF_JOBS ?= 4
HANDOFF_DIR ?= build/handoff
HANDOFF_CASES ?= build/handoff-cases
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift off
# The views' port timing may differ from the flat layout's by this much (ps).
# The largest gap on route-3 was 7.7 ps, on tone_tready, whose long output
# wire the view's load table does not follow exactly.
HANDOFF_TIMING_TOLERANCE ?= 10

HANDOFF_GDS_VIEW = $(HANDOFF_DIR)/gds/umbrine_rce.gds
HANDOFF_LEF = $(HANDOFF_DIR)/lef/umbrine_rce.lef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/umbrine_rce_$(corner).lib)
HANDOFF_MIN_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/umbrine_rce_$(corner)_min.lib)
HANDOFF_NETLIST = $(HANDOFF_DIR)/verilog/umbrine_rce.v
HANDOFF_PHYSICAL = $(HANDOFF_DIR)/verilog/umbrine_rce_physical.v
HANDOFF_SPEF_VIEW = $(HANDOFF_DIR)/spef/umbrine_rce_all_corners.spef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/umbrine_rce_$(mode).sdc)
HANDOFF_UPF_VIEW = $(HANDOFF_DIR)/upf/umbrine_rce.upf
HANDOFF_IR_VIEWS = $(addprefix $(HANDOFF_DIR)/ir/,$(notdir $(HANDOFF_IR_MAPS)))
HANDOFF_VIEWS = $(HANDOFF_GDS_VIEW) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MIN_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) \
  $(HANDOFF_SPEF_VIEW) $(HANDOFF_SDCS) $(HANDOFF_UPF_VIEW) $(HANDOFF_IR_VIEWS)

.PHONY: handoff handoff-views handoff-check handoff-check-views handoff-fail handoff-fail-cases handoff-clean

# The views are made and read back by makes of handoff.mk alone, which would
# otherwise take this file's defaults. Every setting that the calling make
# may give (eco/release.mk names the ECO's database) is passed on.
HANDOFF_SETTINGS = OPENROAD HANDOFF_PYTHON HANDOFF_DB HANDOFF_GDS HANDOFF_SPEF HANDOFF_UPF HANDOFF_SDC HANDOFF_IR_MAPS \
  HANDOFF_JOBS HANDOFF_DIR HANDOFF_CASES HANDOFF_TIMING_TOLERANCE
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_MK) -j $(HANDOFF_JOBS) $(foreach setting,$(HANDOFF_SETTINGS),$(setting)='$($(setting))')

# The manifest's first line names the database and its SHA-256. The calling
# make checks that it names its own database: views of another database fail.
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.txt
define handoff_manifest_head
# umbrine_rce hand-off views, made from $(HANDOFF_DB) (sha256 $$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1))
endef
define handoff_manifest_check
if [ "$$(head -1 $(1))" = "$(handoff_manifest_head)" ]; then \
  echo "handoff: the views are made from $(HANDOFF_DB) (sha256 $$(sha256sum $(HANDOFF_DB) | cut -c1-12))"; \
else \
  echo "handoff: FAIL $(1) begins '$$(head -1 $(1))', not the views of $(HANDOFF_DB) (sha256 $$(sha256sum $(HANDOFF_DB) | cut -c1-12)); make handoff-clean, then make handoff"; exit 1; \
fi
endef

# Build the views, up to HANDOFF_JOBS sessions at a time
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$input ]; then echo "handoff: FAIL $$input is missing (make final gds builds the layout)"; exit 1; fi; \
	done
	@for map in $(HANDOFF_IR_MAPS); do \
	  if [ ! -f $$map ]; then echo "handoff: FAIL IR map $$map is missing (the final IR analysis writes it, or HANDOFF_IR_MAPS names others)"; exit 1; fi; \
	done
	@for view in $(HANDOFF_GDS) $(HANDOFF_SPEF); do \
	  if [ $$view -ot $(HANDOFF_DB) ]; then echo "handoff: FAIL $$view is older than $(HANDOFF_DB) (make gds writes it again)"; exit 1; fi; \
	done
	$(HANDOFF_MAKE) handoff-views
	@$(call handoff_manifest_check,$(HANDOFF_MANIFEST))

handoff-views: $(HANDOFF_MANIFEST)

# Copy the layout, parasitics, power intent and IR maps
# The GDS is the flow's stream of the final DEF merged with the kit's cell
# layouts. The kit has no layout for fakeram_256x128, so that cell is empty.
$(HANDOFF_GDS_VIEW): $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_SPEF_VIEW): $(HANDOFF_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_UPF_VIEW): $(HANDOFF_UPF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_IR_VIEWS) &: $(HANDOFF_IR_MAPS)
	@mkdir -p $(HANDOFF_DIR)/ir
	cp $^ $(HANDOFF_DIR)/ir/

# Write the abstract and both netlists
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) &: $(HANDOFF_DB) scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/verilog
	VIEW=layout DATABASE=$(HANDOFF_DB) LEF=$(HANDOFF_LEF) NETLIST=$(HANDOFF_NETLIST) PHYSICAL_NETLIST=$(HANDOFF_PHYSICAL) \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/layout.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/layout.log

# Resolve each mode's constraints on the layout
$(HANDOFF_DIR)/sdc/umbrine_rce_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) /opt/signoff/sdc.tcl scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS) $(dir $@)
	VIEW=sdc MODE=$* DATABASE=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF) CONSTRAINTS=$(HANDOFF_SDC) SDC=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/sdc_$*.log

# Leave the driving cells out of the timing views' constraints
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without one and the top adds its own.
$(HANDOFF_WORK)/umbrine_rce_model.sdc: $(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell " $< > $@.tmp
	@grep -q "^create_clock " $@.tmp || { echo "handoff: FAIL $@ has no clock"; exit 1; }
	mv $@.tmp $@

# Write each corner's late and early timing views in a session of its own
define handoff_lib
$(HANDOFF_DIR)/lib/umbrine_rce_$(1).lib $(HANDOFF_DIR)/lib/umbrine_rce_$(1)_min.lib &: $(HANDOFF_WORK)/umbrine_rce_model.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/lib
	VIEW=model CORNER=$(1) DATABASE=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF) SDC=$$< \
	  LIBERTY=$(HANDOFF_DIR)/lib/umbrine_rce_$(1).lib MIN_LIBERTY=$(HANDOFF_DIR)/lib/umbrine_rce_$(1)_min.lib \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/lib_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lib_$(1).log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/lib_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(corner))))

# Record the size and checksum of every view
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	@{ echo "$(handoff_manifest_head)"; \
	  echo "# bytes sha256 file"; \
	  for view in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	    echo "$$(stat -c %s $(HANDOFF_DIR)/$$view) $$(sha256sum $(HANDOFF_DIR)/$$view | cut -d' ' -f1) $$view"; \
	  done; } > $@.tmp
	mv $@.tmp $@
	@cat $@

# Read the views back
handoff-check:
	@$(call handoff_manifest_check,$(HANDOFF_MANIFEST))
	$(HANDOFF_MAKE) handoff-check-views

HANDOFF_CHECK_LOGS = netlist physical abstract gds
handoff-check-views: $(foreach step,$(HANDOFF_CHECK_LOGS),$(HANDOFF_CHECK)/$(step).log)
	@grep -h "^handoff-check: \(PASS\|FAIL\|note\)" $(HANDOFF_CHECK)/flat_*.log $^
	@echo "handoff-check: every view read back"

# Report the check's lines, and its log's end when it stops without them
handoff_report = grep "^handoff-check:" $(1) || tail -20 $(1)

# Record the database's ports, straps and instances
$(HANDOFF_CHECK)/reference.tcl: $(HANDOFF_DB) scripts/check_handoff.tcl
	@mkdir -p $(dir $@)
	STEP=reference DATABASE=$(HANDOFF_DB) REFERENCE=$@ INSTANCES=$(HANDOFF_CHECK)/instances.txt \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_CHECK)/reference.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/reference.log; exit 1; }

$(HANDOFF_CHECK)/netlist.log: $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(HANDOFF_CHECK)/reference.tcl
	STEP=netlist KIND=logic REFERENCE=$(HANDOFF_CHECK)/reference.tcl INSTANCES=$(HANDOFF_CHECK)/instances.txt NETLIST=$< SDCS="$(HANDOFF_SDCS)" \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $@.tmp 2>&1 || { $(call handoff_report,$@.tmp); exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK)/physical.log: $(HANDOFF_PHYSICAL) $(HANDOFF_CHECK)/reference.tcl
	STEP=netlist KIND=physical REFERENCE=$(HANDOFF_CHECK)/reference.tcl INSTANCES=$(HANDOFF_CHECK)/instances.txt NETLIST=$< \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $@.tmp 2>&1 || { $(call handoff_report,$@.tmp); exit 1; }
	mv $@.tmp $@

# Time the flat layout at each corner
$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF_VIEW) $(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc scripts/check_handoff.tcl
	@mkdir -p $(dir $@)
	STEP=flat CORNER=$* NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF_VIEW) SDC=$(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc SLACKS=$@.tmp \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_CHECK)/flat_$*.log 2>&1 || { $(call handoff_report,$(HANDOFF_CHECK)/flat_$*.log); exit 1; }
	mv $@.tmp $@

# Abstract, late and early timing views and their port timing against the
# flat layout
HANDOFF_FLAT = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt)
handoff_abstract_check = STEP=abstract REFERENCE=$(HANDOFF_CHECK)/reference.tcl SDC=$(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc \
  FLAT=$(HANDOFF_CHECK) TOLERANCE=$(HANDOFF_TIMING_TOLERANCE) $(HANDOFF_OPENROAD) scripts/check_handoff.tcl

$(HANDOFF_CHECK)/abstract.log: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MIN_LIBS) $(HANDOFF_FLAT) $(HANDOFF_CHECK)/reference.tcl
	LEF=$(HANDOFF_LEF) LIBERTIES="$(HANDOFF_LIBS)" MIN_LIBERTIES="$(HANDOFF_MIN_LIBS)" WORK=$(HANDOFF_CHECK) \
	  $(handoff_abstract_check) > $@.tmp 2>&1 || { $(call handoff_report,$@.tmp); exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK)/gds.log: $(HANDOFF_GDS_VIEW) $(HANDOFF_CHECK)/reference.tcl scripts/check_handoff_gds.py
	$(HANDOFF_PYTHON) scripts/check_handoff_gds.py --gds $< --reference $(HANDOFF_CHECK)/reference.tcl > $@.tmp 2>&1 || { $(call handoff_report,$@.tmp); exit 1; }
	mv $@.tmp $@

# Each check must catch its planted fault
handoff-fail:
	$(HANDOFF_MAKE) handoff-fail-cases
	@mkdir -p $(HANDOFF_CASES)/manifest_other_database
	@$(HANDOFF_PYTHON) tests/cases/handoff_faults.py manifest_other_database $(HANDOFF_MANIFEST) $(HANDOFF_CASES)/manifest_other_database/manifest.txt
	@log=$(HANDOFF_CASES)/manifest_other_database.log; \
	if ( $(call handoff_manifest_check,$(HANDOFF_CASES)/manifest_other_database/manifest.txt) ) > $$log 2>&1; then \
	  echo "handoff-fail: manifest_other_database was not caught"; cat $$log; exit 1; \
	elif grep -q "^handoff: FAIL .*not the views of $(HANDOFF_DB)" $$log; then \
	  echo "handoff-fail: manifest_other_database caught: $$(grep -m1 '^handoff: FAIL' $$log)"; \
	else \
	  echo "handoff-fail: manifest_other_database stopped without the check's message"; tail -5 $$log; exit 1; \
	fi

# Arguments: case, damaged file, the view it is made from, the check that
# must stop on it and the start of that check's message
define handoff_case
handoff-fail-$(1): $(3) tests/cases/handoff_faults.py scripts/check_handoff.tcl scripts/check_handoff_gds.py $(HANDOFF_CHECK)/reference.tcl
	@mkdir -p $(HANDOFF_CASES)/$(1)
	@$(HANDOFF_PYTHON) tests/cases/handoff_faults.py $(1) $(3) $(HANDOFF_CASES)/$(1)/$(2)
	@if $(4) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "handoff-fail: $(1) was not caught"; grep "^handoff-check:" $(HANDOFF_CASES)/$(1).log; exit 1; \
	elif grep -q "^handoff-check: FAIL $(5)" $(HANDOFF_CASES)/$(1).log; then \
	  echo "handoff-fail: $(1) caught: $$$$(grep -m1 '^handoff-check: FAIL $(5)' $(HANDOFF_CASES)/$(1).log)"; \
	else \
	  echo "handoff-fail: $(1) stopped without the check's message"; tail -5 $(HANDOFF_CASES)/$(1).log; exit 1; \
	fi
endef

handoff_netlist_check = STEP=netlist REFERENCE=$(HANDOFF_CHECK)/reference.tcl INSTANCES=$(HANDOFF_CHECK)/instances.txt $(HANDOFF_OPENROAD) scripts/check_handoff.tcl
handoff_case_dir = $(HANDOFF_CASES)/$(1)/$(2)

$(eval $(call handoff_case,netlist_missing_instance,umbrine_rce.v,$(HANDOFF_NETLIST),\
  KIND=logic NETLIST=$(call handoff_case_dir,netlist_missing_instance,umbrine_rce.v) $(handoff_netlist_check),netlist))
$(eval $(call handoff_case,physical_missing_instance,umbrine_rce_physical.v,$(HANDOFF_PHYSICAL),\
  KIND=physical NETLIST=$(call handoff_case_dir,physical_missing_instance,umbrine_rce_physical.v) $(handoff_netlist_check),netlist))
$(eval $(call handoff_case,sdc_source_line,umbrine_rce_func.sdc,$(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc,\
  KIND=logic NETLIST=$(HANDOFF_NETLIST) SDCS=$(call handoff_case_dir,sdc_source_line,umbrine_rce_func.sdc) $(handoff_netlist_check),sdc))
$(eval $(call handoff_case,sdc_unmatched_port,umbrine_rce_func.sdc,$(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc,\
  KIND=logic NETLIST=$(HANDOFF_NETLIST) SDCS=$(call handoff_case_dir,sdc_unmatched_port,umbrine_rce_func.sdc) $(handoff_netlist_check),sdc))
$(foreach case,lef_pin_removed lef_power_layer lef_pin_moved,$(eval $(call handoff_case,$(case),umbrine_rce.lef,$(HANDOFF_LEF),\
  LEF=$(call handoff_case_dir,$(case),umbrine_rce.lef) LIBERTIES="$(HANDOFF_LIBS)" MIN_LIBERTIES="$(HANDOFF_MIN_LIBS)" WORK=$(HANDOFF_CASES)/$(case) $(handoff_abstract_check),lef)))
$(eval $(call handoff_case,liberty_pin_removed,umbrine_rce_tt.lib,$(HANDOFF_DIR)/lib/umbrine_rce_tt.lib,\
  LEF=$(HANDOFF_LEF) LIBERTIES="$(HANDOFF_DIR)/lib/umbrine_rce_ss.lib $(call handoff_case_dir,liberty_pin_removed,umbrine_rce_tt.lib) $(HANDOFF_DIR)/lib/umbrine_rce_ff.lib" \
  MIN_LIBERTIES="$(HANDOFF_MIN_LIBS)" WORK=$(HANDOFF_CASES)/liberty_pin_removed $(handoff_abstract_check),liberty))
$(eval $(call handoff_case,liberty_arc_scaled,umbrine_rce_ss.lib,$(HANDOFF_DIR)/lib/umbrine_rce_ss.lib,\
  LEF=$(HANDOFF_LEF) LIBERTIES="$(call handoff_case_dir,liberty_arc_scaled,umbrine_rce_ss.lib) $(HANDOFF_DIR)/lib/umbrine_rce_tt.lib $(HANDOFF_DIR)/lib/umbrine_rce_ff.lib" \
  MIN_LIBERTIES="$(HANDOFF_MIN_LIBS)" WORK=$(HANDOFF_CASES)/liberty_arc_scaled $(handoff_abstract_check),timing: ss))
$(eval $(call handoff_case,liberty_hold_scaled,umbrine_rce_ss_min.lib,$(HANDOFF_DIR)/lib/umbrine_rce_ss_min.lib,\
  LEF=$(HANDOFF_LEF) LIBERTIES="$(HANDOFF_LIBS)" \
  MIN_LIBERTIES="$(call handoff_case_dir,liberty_hold_scaled,umbrine_rce_ss_min.lib) $(HANDOFF_DIR)/lib/umbrine_rce_tt_min.lib $(HANDOFF_DIR)/lib/umbrine_rce_ff_min.lib" \
  WORK=$(HANDOFF_CASES)/liberty_hold_scaled $(handoff_abstract_check),hold: ss))
$(eval $(call handoff_case,spef_missing_net,umbrine_rce_all_corners.spef,$(HANDOFF_SPEF_VIEW),\
  STEP=flat CORNER=tt NETLIST=$(HANDOFF_NETLIST) SPEF=$(call handoff_case_dir,spef_missing_net,umbrine_rce_all_corners.spef) \
  SDC=$(HANDOFF_DIR)/sdc/umbrine_rce_func.sdc SLACKS=$(HANDOFF_CASES)/spef_missing_net/flat_tt.txt $(HANDOFF_OPENROAD) scripts/check_handoff.tcl,spef))
$(foreach case,gds_wrong_top gds_wrong_size,$(eval $(call handoff_case,$(case),umbrine_rce.gds,$(HANDOFF_GDS_VIEW),\
  $(HANDOFF_PYTHON) scripts/check_handoff_gds.py --gds $(call handoff_case_dir,$(case),umbrine_rce.gds) --reference $(HANDOFF_CHECK)/reference.tcl,gds)))

HANDOFF_FAULTS = netlist_missing_instance physical_missing_instance sdc_source_line sdc_unmatched_port lef_pin_removed lef_power_layer \
  lef_pin_moved liberty_pin_removed liberty_arc_scaled liberty_hold_scaled spef_missing_net gds_wrong_top gds_wrong_size

# The flat timing is taken from the good views, so build it first.
$(foreach case,liberty_pin_removed liberty_arc_scaled liberty_hold_scaled lef_pin_removed lef_power_layer lef_pin_moved,handoff-fail-$(case)): $(HANDOFF_FLAT)

.PHONY: $(foreach case,$(HANDOFF_FAULTS),handoff-fail-$(case))
handoff-fail-cases: $(foreach case,$(HANDOFF_FAULTS),handoff-fail-$(case))
	@echo "handoff-fail: all $(words $(HANDOFF_FAULTS)) planted faults caught"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CASES)

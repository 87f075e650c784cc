# Release 1.3: release 1.2's layout with a metal-only ECO
#
# Release 1.3's RTL differs from release 1.2's in the abort_raise term of
# rce_core (see the plan, Release 1.3). Its layout is release 1.2's, which
# the flow rebuilds from a copy of the tree whose RTL eco/release_1_2.patch
# turns back into release 1.2's, and a metal-only session on release 1.2's
# final database that wires two spare cells (eco/abort_order.tcl). The
# flow's stamps hash file contents, not paths, so the copy's stages keep the
# stamps of release 1.2's build. make signoff signs off the ECO's layout.

# Release 1.2's layout, from the copy
BASE_BUILD ?= build/base
BASE_DIR := $(abspath $(BASE_BUILD))
BASE_SRC = $(BASE_DIR)/src
BASE_FLOW = $(BASE_DIR)/flow
BASE_DB = $(BASE_FLOW)/db
BASE_PATCH = $(PROJECT_ROOT)/eco/release_1_2.patch
BASE_COPIED = rtl flow scripts design.json
BASE_COPIED_FILES = $(shell cd $(PROJECT_ROOT) && find $(BASE_COPIED) -type f | sort)

# The ECO's build
RELEASE_BUILD ?= build/release
RELEASE_DIR := $(abspath $(RELEASE_BUILD))
RELEASE_FLOW = $(RELEASE_DIR)/flow
RELEASE_DB = $(RELEASE_FLOW)/db
RELEASE_MAP = $(PROJECT_ROOT)/eco/abort_order.tcl
RELEASE_SPARES = $(PROJECT_ROOT)/eco/abort_order_spares.tsv

# The ECO's layout is the one that the sign-off run, the own checks, the IR
# maps, the hand-off views and the timing comparison read
SIGNOFF_CONFIG ?= signoff/umbrine_rce_eco2.toml
COMPARE_FLOW ?= $(RELEASE_BUILD)/flow
FINAL_DB ?= $(RELEASE_BUILD)/flow/db/6_final.odb
FINAL_NETLIST ?= $(RELEASE_BUILD)/flow/db/6_final.v
USED_SPARES ?= $(RELEASE_SPARES)
IR_DB ?= $(FINAL_DB)
HANDOFF_DB ?= $(FINAL_DB)

.PHONY: base-layout release-synth release-layout release-check-spares-table release-picture release-clock-report

# Copy the tree and turn its RTL back into release 1.2's
# cp -p keeps the files' times, so that the copy's GDS rule, which also
# depends on the date of scripts/merge_gds.py, does not run again.
$(BASE_DIR)/stamps/src: FORCE
	$(call content_stamp,$(BASE_PATCH) $(addprefix $(PROJECT_ROOT)/,$(BASE_COPIED_FILES)))

$(BASE_SRC)/.patched: $(BASE_DIR)/stamps/src
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	cd $(PROJECT_ROOT) && cp -rp --parents $(BASE_COPIED) $(BASE_SRC)/
	cd $(BASE_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(BASE_PATCH)
	touch $@
	@echo "release: release 1.2's RTL in $(BASE_SRC)"

# Release 1.2's layout, by the copy's flow
base-layout: $(BASE_SRC)/.patched
	$(MAKE) --no-print-directory -f $(BASE_SRC)/flow/flow.mk FLOW_BUILD=$(BASE_FLOW) FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) gds

# Netlist of release 1.3's RTL for the equivalence check
# Synthesis maps modules whose RTL is unchanged with other cells once any
# module changes, and the check cannot always prove two mappings equal. The
# netlist therefore takes rce_core, the module that the change touches, from
# the synthesis of release 1.3's RTL (the flow's own, build/flow) and every
# other module from release 1.2's, which sign-off proved equal to its layout.
RELEASE_CHANGED_MODULES = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' $(BASE_PATCH))

$(RELEASE_FLOW)/stamps/1_synth: base-layout $(DB)/1_synth.v FORCE
	$(call content_stamp,$(BASE_DB)/1_synth.v $(DB)/1_synth.v $(PROJECT_ROOT)/eco/merge_synth.py $(BASE_PATCH))

$(RELEASE_DB)/1_synth.v: $(RELEASE_FLOW)/stamps/1_synth
	@mkdir -p $(RELEASE_DB)
	python3 $(PROJECT_ROOT)/eco/merge_synth.py --base $(BASE_DB)/1_synth.v --patched $(DB)/1_synth.v \
	  --take $(RELEASE_CHANGED_MODULES) --output $@.tmp
	mv $@.tmp $@
	cd $(RELEASE_DB) && sha256sum 1_synth.v | tee 1_synth.v.sha256

release-synth: $(RELEASE_DB)/1_synth.v

# Wire the spares and route the touched nets in metal
$(RELEASE_FLOW)/stamps/6_1_eco: base-layout FORCE
	$(call content_stamp,$(BASE_DB)/6_final.odb $(PROJECT_ROOT)/eco/spare_eco.tcl $(PROJECT_ROOT)/eco/spare_eco_apply.tcl $(RELEASE_MAP) $(RELEASE_SPARES) $(LATE_COMMON))

$(RELEASE_DB)/6_1_eco.odb: $(RELEASE_FLOW)/stamps/6_1_eco
	@mkdir -p $(RELEASE_DB) $(RELEASE_FLOW)/logs $(RELEASE_FLOW)/reports
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(RELEASE_FLOW) INPUT=$(BASE_DB)/6_final.odb OUTPUT=$@ \
	  SPARES=$(RELEASE_SPARES) ECO_MAP=$(RELEASE_MAP) \
	  $(TIME) $(OPENROAD) -threads $(ROUTE_THREADS) -exit -no_init eco/spare_eco.tcl 2>&1 | tee $(RELEASE_FLOW)/logs/6_1_eco.log

# Final views of the ECO, by the flow's final stage
$(RELEASE_FLOW)/stamps/6_final: $(RELEASE_DB)/6_1_eco.odb FORCE
	$(call content_stamp,$(FLOW_SCRIPTS)/6_final.tcl $(FLOW_SCRIPTS)/6_final_timing.tcl $(LATE_COMMON) $(RELEASE_DB)/6_1_eco.odb)

$(RELEASE_DB)/6_final.odb: $(RELEASE_FLOW)/stamps/6_final
	@mkdir -p $(RELEASE_FLOW)/logs $(RELEASE_FLOW)/reports
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(RELEASE_FLOW) INPUT=$(RELEASE_DB)/6_1_eco.odb OUTPUT=$@ \
	  $(TIME) $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(FLOW_SCRIPTS)/6_final.tcl 2>&1 | tee $(RELEASE_FLOW)/logs/6_final.log

$(RELEASE_DB)/6_final.gds: $(RELEASE_DB)/6_final.odb $(PROJECT_ROOT)/scripts/merge_gds.py
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/merge_gds.py --def $(RELEASE_DB)/6_final.def --top umbrine_rce \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty fakeram_256x128 --output $@ 2>&1 | tee $(RELEASE_FLOW)/logs/6_final_gds.log

# Masks that the ECO changes, against release 1.2's GDS
$(RELEASE_FLOW)/stamps/masks: base-layout $(RELEASE_DB)/6_final.gds FORCE
	$(call content_stamp,$(BASE_DB)/6_final.gds $(RELEASE_DB)/6_final.gds $(PROJECT_ROOT)/eco/compare_masks.py)

$(RELEASE_FLOW)/reports/masks.txt: $(RELEASE_FLOW)/stamps/masks
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} eco/compare_masks.py --before $(BASE_DB)/6_final.gds --after $(RELEASE_DB)/6_final.gds \
	  --top umbrine_rce --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@.tmp > $(RELEASE_FLOW)/logs/compare_masks.log 2>&1 \
	  || { tail -5 $(RELEASE_FLOW)/logs/compare_masks.log; exit 1; }
	mv $@.tmp $@
	@cat $@

release-layout: $(RELEASE_DB)/1_synth.v $(RELEASE_DB)/6_final.gds $(RELEASE_FLOW)/reports/masks.txt

# The table of used spares on release 1.2's layout must fail, since there
# every listed spare is still tied
release-check-spares-table: base-layout
	@mkdir -p $(RELEASE_DIR)/checks/logs
	@log=$(RELEASE_DIR)/checks/logs/check_spares_table.log; \
	if DATABASE=$(BASE_DB)/6_final.odb USED_SPARES=$(RELEASE_SPARES) $(OPENROAD) -threads 1 -exit -no_init scripts/check_spares.tcl > $$log 2>&1; then \
	  echo "release-check-spares-table: the check passed release 1.2's layout with the used spares listed"; exit 1; \
	elif grep -q "check-spares: FAIL [0-9]* faults on the used spares" $$log; then \
	  grep -A1 "check-spares: FAIL [0-9]* faults on the used spares" $$log | sed 's/^/release-check-spares-table: caught: /'; echo "release-check-spares-table: the table on an unchanged layout was caught"; \
	else tail -5 $$log; echo "release-check-spares-table: the check failed, but not on the used spares"; exit 1; fi

# Picture of the ECO's layout for the README, with the used spares and the rerouted nets
release-picture: $(RELEASE_DB)/6_final.odb
	cd $(PROJECT_ROOT) && DATABASE=$< BOXES=$(RELEASE_FLOW)/reports/route_boxes.txt USED_SPARES=$(RELEASE_SPARES) \
	  ECO_NETS=$(RELEASE_FLOW)/reports/eco_rerouted.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/layout_picture.py $(RELEASE_FLOW)/reports/route_boxes.txt runs/route.png

# Clock report of the ECO's layout
release-clock-report: $(RELEASE_DB)/6_final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_LOGS=$(RELEASE_FLOW)/logs

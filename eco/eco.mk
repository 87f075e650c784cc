# Release 1.2: the frame TLAST ECO on release 1.1's layout
#
# The Makefile no longer includes this file: the frame TLAST change is in the
# RTL, and the ECO, its patch and its sign-off configuration run at commit
# 819e1ab, whose Makefile includes it.
#
# Release 1.1's RTL, testbench, constraints and flow stay as they are. The
# change to the RTL and the testbench is a patch, applied to a copy under
# ECO_BUILD; that copy is synthesized by the flow's own synthesis, and the
# ECO itself is a metal-only session on release 1.1's final database.

ECO_BUILD ?= build/eco
ECO_DIR := $(abspath $(ECO_BUILD))
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_DB = $(ECO_FLOW)/db
ECO_PATCH = $(PROJECT_ROOT)/eco/frame_tlast.patch
ECO_SPARES = $(PROJECT_ROOT)/eco/spares.tsv
ECO_CONFIG = signoff/umbrine_rce_eco1.toml
ECO_SIGNOFF = $(ECO_BUILD)/signoff/umbrine_rce_eco1
ECO_COPIED = rtl tb flow design.json
ECO_COPIED_FILES = $(shell cd $(PROJECT_ROOT) && find $(ECO_COPIED) -type f | sort)

.PHONY: eco-src eco-synth eco-layout eco-bench eco-test eco-signoff-run eco-signoff-own eco-signoff-views eco-check-spares-table eco-route-picture

# Apply the patch to a copy
# The copy's design.json names its own files, so that sign-off reads the
# patched RTL and testbench from the project's root.
$(ECO_DIR)/stamps/src: FORCE
	$(call content_stamp,$(ECO_PATCH) $(addprefix $(PROJECT_ROOT)/,$(ECO_COPIED_FILES)))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	cd $(PROJECT_ROOT) && python3 -c 'import json, os, sys; \
	  prefix = os.path.relpath(sys.argv[1]) + "/"; design = json.load(open(sys.argv[2])); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $(ECO_SRC)/design.json
	@echo "eco: patched copy in $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

# Synthesize the patched RTL with the flow's synthesis
ECO_SYNTH = $(ECO_DIR)/synth/db/1_synth.v

$(ECO_SYNTH): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f $(ECO_SRC)/flow/flow.mk FLOW_BUILD=$(ECO_DIR)/synth FLOW_THREADS=$(FLOW_THREADS) $@

# Netlist of the patched RTL for the equivalence check
# Synthesis maps a module differently once any other module changes: the
# twiddle multipliers, whose RTL the patch leaves alone, came out with other
# cells (2,137 for 2,206), and the check could not prove the two mappings
# equal. The netlist therefore takes the modules of the changed RTL files
# from the patched synthesis and every other module from release 1.1's,
# which signoff-11 proved equal to the layout. The register that the ECO
# builds from a spare flip-flop takes that cell's name, so that the check
# pairs the two.
ECO_CHANGED_MODULES = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' $(ECO_PATCH))
ECO_REGISTER_MAP = rce_core:frame_tlast_q=spare_crossbar_04_flop

$(ECO_DB)/1_synth.v: $(ECO_SYNTH) $(DB)/1_synth.v $(PROJECT_ROOT)/eco/merge_synth.py $(ECO_PATCH)
	@mkdir -p $(ECO_DB)
	python3 $(PROJECT_ROOT)/eco/merge_synth.py --base $(DB)/1_synth.v --patched $(ECO_SYNTH) \
	  --take $(ECO_CHANGED_MODULES) --rename $(ECO_REGISTER_MAP) --output $@.tmp
	mv $@.tmp $@
	cd $(ECO_DB) && sha256sum 1_synth.v | tee 1_synth.v.sha256

eco-synth: $(ECO_DB)/1_synth.v

# Map the change onto the spares and route it in metal
ECO_ROUTE_INPUTS = $(DB)/6_final.odb $(PROJECT_ROOT)/eco/frame_tlast.tcl $(PROJECT_ROOT)/eco/frame_tlast_apply.tcl $(ECO_SPARES) $(LATE_COMMON)

$(ECO_FLOW)/stamps/6_1_eco: $(DB)/6_final.odb FORCE
	$(call content_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_DB)/6_1_eco.odb: $(ECO_FLOW)/stamps/6_1_eco
	@mkdir -p $(ECO_DB) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(ECO_FLOW) INPUT=$(DB)/6_final.odb OUTPUT=$@ SPARES=$(ECO_SPARES) \
	  $(TIME) $(OPENROAD) -threads $(ROUTE_THREADS) -exit -no_init eco/frame_tlast.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_1_eco.log

# Final views of the ECO, by the final stage of the flow
$(ECO_FLOW)/stamps/6_final: $(ECO_DB)/6_1_eco.odb FORCE
	$(call content_stamp,$(FLOW_SCRIPTS)/6_final.tcl $(FLOW_SCRIPTS)/6_final_timing.tcl $(LATE_COMMON) $(ECO_DB)/6_1_eco.odb)

$(ECO_DB)/6_final.odb: $(ECO_FLOW)/stamps/6_final
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cd $(PROJECT_ROOT) && FLOW_BUILD=$(ECO_FLOW) INPUT=$(ECO_DB)/6_1_eco.odb OUTPUT=$@ \
	  $(TIME) $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(FLOW_SCRIPTS)/6_final.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_final.log

$(ECO_DB)/6_final.gds: $(ECO_DB)/6_final.odb $(PROJECT_ROOT)/scripts/merge_gds.py
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/merge_gds.py --def $(ECO_DB)/6_final.def --top umbrine_rce \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty fakeram_256x128 --output $@ 2>&1 | tee $(ECO_FLOW)/logs/6_final_gds.log

# Masks that the ECO changes, against release 1.1's GDS
$(ECO_FLOW)/reports/masks.txt: $(DB)/6_final.gds $(ECO_DB)/6_final.gds $(PROJECT_ROOT)/eco/compare_masks.py
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} eco/compare_masks.py --before $(DB)/6_final.gds --after $(ECO_DB)/6_final.gds \
	  --top umbrine_rce --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@.tmp > $(ECO_FLOW)/logs/compare_masks.log 2>&1 \
	  || { tail -5 $(ECO_FLOW)/logs/compare_masks.log; exit 1; }
	mv $@.tmp $@
	@cat $@

eco-layout: $(ECO_DB)/1_synth.v $(ECO_DB)/6_final.gds $(ECO_FLOW)/reports/masks.txt

# Testbench, coverage and mutants of the patched RTL
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/bench

# Sign-off of the ECO's layout, then the comparison with the flow's timing
eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory compare-timing COMPARE_FLOW=$(ECO_BUILD)/flow SIGNOFF_OUT=$(ECO_SIGNOFF)

# Own checks on the ECO's layout, with the patched netlist testbench and the
# table of used spares
ECO_OWN_VARS = FINAL_DB=$(ECO_BUILD)/flow/db/6_final.odb FINAL_NETLIST=$(ECO_BUILD)/flow/db/6_final.v \
  CHECKS_BUILD=$(ECO_BUILD)/checks UPF_BUILD=$(ECO_BUILD)/upf PIN_MAP_BUILD=$(ECO_BUILD)/pin_map \
  GATE_TB_ROOT=$(ECO_SRC) USED_SPARES=$(ECO_SPARES)
eco-signoff-own: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO_OWN_VARS) signoff-own eco-check-spares-table

# The table of used spares on release 1.1's layout must fail, since there
# every listed spare is still tied
eco-check-spares-table:
	@mkdir -p $(ECO_DIR)/checks/logs
	@log=$(ECO_DIR)/checks/logs/check_spares_table.log; \
	if DATABASE=$(DB)/6_final.odb USED_SPARES=$(ECO_SPARES) $(OPENROAD) -threads 1 -exit -no_init scripts/check_spares.tcl > $$log 2>&1; then \
	  echo "eco-check-spares-table: the check passed release 1.1's layout with the used spares listed"; exit 1; \
	elif grep -q "check-spares: FAIL [0-9]* faults on the used spares" $$log; then \
	  grep -A1 "check-spares: FAIL [0-9]* faults on the used spares" $$log; echo "eco-check-spares-table: the table on an unchanged layout was caught"; \
	else tail -5 $$log; echo "eco-check-spares-table: the check failed, but not on the used spares"; exit 1; fi

# IR maps and hand-off views of the ECO's layout
ECO_IR_PICTURES = runs/eco1/ir_final
ECO_VIEW_VARS = IR_DB=$(ECO_BUILD)/flow/db/6_final.odb IR_BUILD=$(ECO_BUILD)/ir IR_PICTURES=$(ECO_IR_PICTURES) IR_BENCH_ROOT=$(ECO_SRC) \
  HANDOFF_DB=$(ECO_BUILD)/flow/db/6_final.odb HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_CASES=$(ECO_BUILD)/handoff-cases \
  HANDOFF_IR_MAPS="$(ECO_IR_PICTURES)_VDD_SW.png $(ECO_IR_PICTURES)_VDD_AON.png"
eco-signoff-views: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) ir-final ir-final-fail
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) handoff handoff-check handoff-fail

# The patched copy's testbench for CI
eco-test: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out $(ECO_BUILD)/signoff/test

# Picture of the ECO's layout, with the used spares and the rerouted nets
eco-route-picture: $(ECO_DB)/6_final.odb
	@mkdir -p runs/eco1
	cd $(PROJECT_ROOT) && DATABASE=$< BOXES=$(ECO_FLOW)/reports/route_boxes.txt USED_SPARES=$(ECO_SPARES) \
	  ECO_NETS=$(ECO_FLOW)/reports/eco_rerouted.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	cd $(PROJECT_ROOT) && $${PYTHON_EXE:-python3} scripts/layout_picture.py $(ECO_FLOW)/reports/route_boxes.txt runs/eco1/route.png

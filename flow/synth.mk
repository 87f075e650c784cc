# Synthesis settings of the flow

# Synthesis by the stock flow
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin and is barred so that every register maps to
# DFFHQN, which the floorplan swaps for SDFH.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The stock flow's make with the project's folder of flow settings (1) and
# work folder (2)
orfs_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(1)/config.mk \
  WORK_HOME=$(2) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(ORFS_DONT_USE)"
ORFS = $(call orfs_make,$(FLOW_DIR),$(FLOW_BUILD)/orfs)
# Synthesis sees the project in a folder of fixed length
# From one input, synthesis gave different netlists in checkouts whose paths
# differed only in the length of one folder name (folder names of 2, 8, 13
# and 39 characters gave four netlists; four of 13 characters gave one), and
# with HOME unset, set to an empty folder or set to /root (three netlists),
# and the same netlist on every repeat of one setting. Yosys and ABC read the
# checkout's paths (source files, the platform's work folders and the ABC
# constraints under them) and HOME. Synthesis therefore runs with an empty
# HOME, TMPDIR /tmp, a copy of the sources (the Verilog reader resolves
# links) and a link to the work folder under SYNTH_ROOT, whose path has 38
# characters whatever the checkout's: the length of the root of build
# clean-67c43ac.
SYNTH_ROOT = /tmp/umbrine_rce_synth_$(shell printf %s '$(PROJECT_ROOT)' | sha256sum | cut -c1-15)
ORFS_SYNTH = env HOME= TMPDIR=/tmp $(call orfs_make,$(SYNTH_ROOT)/flow,$(SYNTH_ROOT)/build/flow/orfs)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/umbrine_rce/base
SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/sdc/umbrine_rce.sdc $(FLOW_DIR)/synth.mk


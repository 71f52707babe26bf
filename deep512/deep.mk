# ============================================================================
# deep.mk
# Build targets of the 512-sample derivative dpd_adapt_512
# ============================================================================

# The derivative is the 1.2 RTL (rtl/ with the ECO's patch) with every capture
# 512 samples long in 512-deep capture memories. Its RTL and testbench are
# copies of the 1.2 ones with the derivative's patches applied after the
# ECO's, so rtl/, tb/ and the 1.2 build stay as they are.
DEEP_DIR        := build/deep512
DEEP_CONFIG     := signoff/$(TOP)_512.toml
DEEP_DESIGN     := deep512/design.json
DEEP_PATCHES    := deep512/rtl.patch deep512/tb.patch
# The 256x32 wrapper leaves the derivative, whose combined capture is 512 deep
DEEP_RTL_FILES  := $(filter-out rtl/sram_1p_256x32.sv,$(sort $(wildcard rtl/*.sv))) rtl/sram_1p_512x32.sv rtl/sram_1p_512x64.sv
DEEP_RTL        := $(addprefix $(DEEP_DIR)/,$(DEEP_RTL_FILES))
DEEP_TB         := $(addprefix $(DEEP_DIR)/,$(ECO_TB_FILES))
DEEP_NETLIST    := $(DEEP_DIR)/flow/synth.v

.PHONY: deep-sources

# ----------------------------------------------------------------------------
# Patched RTL and testbench
# ----------------------------------------------------------------------------
deep-sources: $(DEEP_DIR)/sources.done

$(DEEP_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_TB_FILES) $(ECO_PATCHES) $(DEEP_PATCHES))

$(DEEP_DIR)/sources.done: $(DEEP_DIR)/sources.stamp
	rm -rf $(DEEP_DIR)/rtl $(DEEP_DIR)/tb
	mkdir -p $(DEEP_DIR)/rtl $(DEEP_DIR)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(DEEP_DIR)/rtl/
	cp $(ECO_TB_FILES) $(DEEP_DIR)/tb/
	for patch in $(ECO_PATCHES) $(DEEP_PATCHES); do patch -s -p1 -d $(DEEP_DIR) < $$patch || exit 1; done
	rm -f $(DEEP_DIR)/rtl/sram_1p_256x32.sv
	touch $@

$(DEEP_RTL) $(DEEP_TB): $(DEEP_DIR)/sources.done

# ----------------------------------------------------------------------------
# Cases of 512 samples
# ----------------------------------------------------------------------------
# The reference model writes them into deep512/cases, and the check compares
# the committed files with its output
.PHONY: deep-cases deep-model-check

deep-cases:
	$(PYTHON) model/generate_cases.py --length 512

deep-model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/generate_cases.py --length 512 --check

# ----------------------------------------------------------------------------
# Constraints and layout scripts of the derivative
# ----------------------------------------------------------------------------
# The compact outline's scripts (flow/ with the grade's and the compact
# patches) with the derivative's own patch on top, and the 135 MHz
# constraints unchanged
DEEP_FLOW_PATCHES := grade150/flow.patch compact/flow.patch deep512/flow.patch
DEEP_MASTERS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DEEP_COPY         := $(DEEP_DIR)/scripts
DEEP_SDC_FILES    := $(addprefix $(DEEP_COPY)/,$(sort $(wildcard constraints/*.sdc)))
DEEP_FLOW_DIR     := $(DEEP_DIR)/flow

DEEP_ARGS = BUILD=$(DEEP_DIR) FLOW_SCRIPTS=$(DEEP_COPY)/flow \
	RTL_SOURCES="$(DEEP_RTL)" SDC_FILES="$(DEEP_SDC_FILES)" SRAM_MASTERS="$(DEEP_MASTERS)" \
	SYNTH_SDC=$(DEEP_COPY)/constraints/flow.sdc FLOW_SDC=$(DEEP_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(DEEP_DESIGN)

$(DEEP_COPY)/sources.stamp: FORCE
	$(call stamp,$(COMPACT_SOURCES) $(DEEP_FLOW_PATCHES))

$(DEEP_COPY)/sources.done: $(DEEP_COPY)/sources.stamp
	rm -rf $(DEEP_COPY)/flow $(DEEP_COPY)/constraints
	mkdir -p $(DEEP_COPY)/flow $(DEEP_COPY)/constraints
	cp $(sort $(wildcard flow/*)) $(DEEP_COPY)/flow/
	cp $(sort $(wildcard constraints/*.sdc)) $(DEEP_COPY)/constraints/
	for patch in $(DEEP_FLOW_PATCHES); do patch -s -p1 -d $(DEEP_COPY) < $$patch || exit 1; done
	touch $@

$(DEEP_SDC_FILES): $(DEEP_COPY)/sources.done

# ----------------------------------------------------------------------------
# Any target of the Makefile on the derivative
# ----------------------------------------------------------------------------
# make deep-synth, deep-place, deep-route, deep-check-scan and so on
deep-%: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	$(MAKE) $(DEEP_ARGS) $*

# ----------------------------------------------------------------------------
# Floorplan trials
# ----------------------------------------------------------------------------
# A trial is the derivative's scripts with the settings of one file in
# deep512/trials/ appended, built in a folder of its own through the global
# route after the clock tree from the derivative's netlist. It reports the
# floorplan check, the use of each channel and of the passage across R1 and
# R2 before and after the tree, placed timing by path class, and the drop of
# the virus, of the capture and of every BIST group at 1.25 times their own
# power on the placed design.
DEEP_TRIAL          ?= d1
DEEP_TRIAL_DIR      := build/deep512_trials/$(DEEP_TRIAL)
DEEP_TRIAL_COPY     := $(DEEP_TRIAL_DIR)/scripts
DEEP_TRIAL_FLOW_DIR := $(DEEP_TRIAL_DIR)/flow
DEEP_TRIAL_SDC      := $(addprefix $(DEEP_TRIAL_COPY)/,$(sort $(wildcard constraints/*.sdc)))
DEEP_TRIAL_ARGS = BUILD=$(DEEP_TRIAL_DIR) FLOW_SCRIPTS=$(DEEP_TRIAL_COPY)/flow \
	RTL_SOURCES="$(DEEP_RTL)" SDC_FILES="$(DEEP_TRIAL_SDC)" SRAM_MASTERS="$(DEEP_MASTERS)" \
	SYNTH_SDC=$(DEEP_TRIAL_COPY)/constraints/flow.sdc FLOW_SDC=$(DEEP_TRIAL_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(DEEP_DESIGN)

.PHONY: deep-trial deep-trial-sources

deep-trial-sources: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	mkdir -p $(DEEP_TRIAL_COPY)
	rm -rf $(DEEP_TRIAL_COPY)/flow.new && cp -r $(DEEP_COPY)/flow $(DEEP_TRIAL_COPY)/flow.new
	cat deep512/trials/$(DEEP_TRIAL).tcl >> $(DEEP_TRIAL_COPY)/flow.new/settings.tcl
	printf '\n# A trial goes on past an overflow, to measure it\nset route_overflow_allowed 1\n' \
	  >> $(DEEP_TRIAL_COPY)/flow.new/settings.tcl
	if ! diff -r -q $(DEEP_TRIAL_COPY)/flow.new $(DEEP_TRIAL_COPY)/flow > /dev/null 2>&1; then \
	  rm -rf $(DEEP_TRIAL_COPY)/flow $(DEEP_TRIAL_COPY)/constraints; mv $(DEEP_TRIAL_COPY)/flow.new $(DEEP_TRIAL_COPY)/flow; \
	  cp -r $(DEEP_COPY)/constraints $(DEEP_TRIAL_COPY)/constraints; \
	else rm -rf $(DEEP_TRIAL_COPY)/flow.new; fi

# The trial takes the derivative's netlist, whose stamp holds the same inputs
deep-trial: deep-trial-sources
	$(MAKE) deep-synth
	mkdir -p $(DEEP_TRIAL_FLOW_DIR)
	cmp -s $(DEEP_DIR)/flow/synth.stamp $(DEEP_TRIAL_FLOW_DIR)/synth.stamp || \
	  (cp $(DEEP_DIR)/flow/synth.stamp $(DEEP_TRIAL_FLOW_DIR)/synth.stamp && cp $(DEEP_NETLIST) $(DEEP_TRIAL_FLOW_DIR)/synth.v)
	$(MAKE) $(DEEP_TRIAL_ARGS) $(DEEP_TRIAL_FLOW_DIR)/09_route_global.odb
	status=0; \
	$(MAKE) $(DEEP_TRIAL_ARGS) check-floorplan > $(DEEP_TRIAL_DIR)/check_floorplan.log 2>&1 || status=1; \
	$(MAKE) $(DEEP_TRIAL_ARGS) timing-classes > $(DEEP_TRIAL_DIR)/timing_classes.log 2>&1 || status=1; \
	$(call ROUTE_USE,$(DEEP_TRIAL_FLOW_DIR)/07_global_route.odb,$(DEEP_TRIAL_DIR)/route_use_placed,$(DEEP_TRIAL) placed) || status=1; \
	$(call ROUTE_USE,$(DEEP_TRIAL_FLOW_DIR)/09_route_global.odb,$(DEEP_TRIAL_DIR)/route_use_tree,$(DEEP_TRIAL) after the tree) || status=1; \
	exit $$status

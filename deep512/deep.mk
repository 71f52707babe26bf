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

include deep512/power.mk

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

# The derivative's own virus case and BIST wrapper bench
DEEP_BENCH_ARGS = TAP_CENTRES=deep512/tap_centres.txt VIRUS_CASE=deep512/cases/virus/capture.hex BIST_FAULT_TB=$(DEEP_DIR)/tb/bist_fault_tb.sv \
	BIST_FAULT_CASES="$(DEEP_BIST_FAULT_CASES)"
# The faults of 1.2 and two in the upper half of deep macros, so that the
# ninth address bit is tested
DEEP_BIST_FAULT_CASES := output_stuck0_cap_module5:5 output_stuck1_cap_combined:8 output_stuck0_coefficients:12 \
	cell_stuck1_equation_module1:10 cell_flip_cap_module2:2 coupling_down_cap_module0:0 \
	coupling_same_bit_equation_combiner:11 coupling_same_bit_odd_equation_module0:9 \
	cell_stuck0_cap_module6_high:6 coupling_half_cap_combined:8

DEEP_ARGS = BUILD=$(DEEP_DIR) FLOW_SCRIPTS=$(DEEP_COPY)/flow SCRIPT_SETTINGS=$(DEEP_COPY)/flow/settings.tcl \
	RTL_SOURCES="$(DEEP_RTL)" SDC_FILES="$(DEEP_SDC_FILES)" SRAM_MASTERS="$(DEEP_MASTERS)" \
	SYNTH_SDC=$(DEEP_COPY)/constraints/flow.sdc FLOW_SDC=$(DEEP_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(DEEP_DESIGN) $(DEEP_BENCH_ARGS)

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
	SCRIPT_SETTINGS=$(DEEP_TRIAL_COPY)/flow/settings.tcl \
	RTL_SOURCES="$(DEEP_RTL)" SDC_FILES="$(DEEP_TRIAL_SDC)" SRAM_MASTERS="$(DEEP_MASTERS)" \
	SYNTH_SDC=$(DEEP_TRIAL_COPY)/constraints/flow.sdc FLOW_SDC=$(DEEP_TRIAL_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(DEEP_DESIGN) $(DEEP_BENCH_ARGS)

# Placed timing takes the least lead that the tree must give a deep macro
DEEP_PLACED_LEAD := 0.35

# The derivative's plan has five macro rows, R6 being empty
DEEP_ROUTE_USE = ROUTE_USE_DB=$(1) ROUTE_USE_OUT=$(2).txt $(PNR_CMD) scripts/route_use.tcl > $(2).log 2>&1 \
	|| (tail -20 $(2).log; exit 1); $(PYTHON) scripts/route_use.py $(2).txt --rows 5 --map $(2).png --title "$(3)" > $(2).rpt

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
	$(MAKE) $(DEEP_TRIAL_ARGS) CLASS_MACRO_LEAD=$(DEEP_PLACED_LEAD) timing-classes > $(DEEP_TRIAL_DIR)/timing_classes.log 2>&1 \
	  || status=1; \
	SCRIPT_SETTINGS=$(DEEP_TRIAL_COPY)/flow/settings.tcl \
	CLASS_DB=$(DEEP_TRIAL_FLOW_DIR)/09_route_global.odb CLASS_TABLE=$(DEEP_TRIAL_DIR)/timing_classes_tree.txt \
	  $(PNR_CMD) scripts/timing_classes.tcl > $(DEEP_TRIAL_DIR)/timing_classes_tree.log 2>&1 || status=1; \
	$(call DEEP_ROUTE_USE,$(DEEP_TRIAL_FLOW_DIR)/07_global_route.odb,$(DEEP_TRIAL_DIR)/route_use_placed,$(DEEP_TRIAL) placed) || status=1; \
	$(call DEEP_ROUTE_USE,$(DEEP_TRIAL_FLOW_DIR)/09_route_global.odb,$(DEEP_TRIAL_DIR)/route_use_tree,$(DEEP_TRIAL) after the tree) || status=1; \
	$(MAKE) $(DEEP_TRIAL_ARGS) IR_FIGURES=$(DEEP_TRIAL_DIR)/figures check-ir > $(DEEP_TRIAL_DIR)/check_ir.log 2>&1 || status=1; \
	$(MAKE) $(DEEP_TRIAL_ARGS) IR_FIGURES=$(DEEP_TRIAL_DIR)/figures capture-power > $(DEEP_TRIAL_DIR)/capture_power.log 2>&1 \
	  || status=1; \
	$(MAKE) $(DEEP_TRIAL_ARGS) bist-power > $(DEEP_TRIAL_DIR)/bist_power.log 2>&1 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the derivative's database
# ----------------------------------------------------------------------------
# Every own check of the compact outline on the routed derivative, each with
# the bad input that it must fail on, the clock tree with the least lead of
# the deep macros, and the drop of the capture window
DEEP_CHECK_ARGS := SCAN_STAGE=$(DEEP_FLOW_DIR)/final.odb SCAN_NETLIST=$(DEEP_FLOW_DIR)/final.v \
	CLOCK_DB=$(DEEP_FLOW_DIR)/final.odb CLOCK_SPEF=$(DEEP_FLOW_DIR)/final_%.spef \
	CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(DEEP_FLOW_DIR)/reports/macro_schedule.txt CLOCK_MIN_LEAD=0.35 \
	IR_DB=$(DEEP_FLOW_DIR)/final.odb IR_SPEF=$(DEEP_FLOW_DIR)/final.spef IR_FIGURES=doc/figures/deep512
DEEP_CHECKS     := check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x \
	check-clock-tree check-clock-tree-bad check-clock-tree-pairs-bad bist-read-slack bist-read-slack-bad \
	check-ir check-ir-bad check-ir-grid-bad capture-power capture-power-tap-bad capture-window-bad \
	bist-power bist-power-tap-bad check-power-method check-power-method-bad \
	views check-pin-order-bad check-capture-mask-bad check-spares-bad timing-classes hold-classes

# The same placed database held to another frozen core and to an aspect
# ratio range that excludes its outline must fail the floorplan check
.PHONY: deep-floorplan-outline-bad deep-pin-order-taps-bad

deep-floorplan-outline-bad: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	$(MAKE) $(DEEP_ARGS) $(DEEP_FLOW_DIR)/06_detail_place.odb
	mkdir -p $(DEEP_DIR)/tests
	sed -e 's/^set frozen_core .*/set frozen_core         {2473.92 1519.56}/' \
	  -e 's/^set aspect_range .*/set aspect_range        {1.3 1.5}/' \
	  $(DEEP_COPY)/flow/settings.tcl > $(DEEP_DIR)/tests/outline_settings.tcl
	! $(PYTHON) scripts/check_floorplan.py --settings $(DEEP_DIR)/tests/outline_settings.tcl \
	  --scan-def $(DEEP_FLOW_DIR)/03_scan_swap.def --chains $(DEEP_FLOW_DIR)/scan_chains.txt \
	  --def $(DEEP_FLOW_DIR)/06_detail_place.def > $(DEEP_DIR)/tests/outline.log 2>&1
	grep -q "^FAIL  frozen core: rows span 2473.44 x 1519.56 um, frozen 2473.92 x 1519.56 um" $(DEEP_DIR)/tests/outline.log
	grep -q "^FAIL  aspect ratio: .* aspect ratio 1.599, range 1.3 to 1.5" $(DEEP_DIR)/tests/outline.log
	test "$$(grep -c '^FAIL' $(DEEP_DIR)/tests/outline.log)" = 2
	@echo "deep-floorplan-outline-bad: another frozen core and a range without the outline fail the check as they must"

# The derivative's pin table held to the tap centres of 1.2 must fail
deep-pin-order-taps-bad: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	$(MAKE) $(DEEP_ARGS) $(DEEP_DIR)/views/$(TOP)_pins.txt
	mkdir -p $(DEEP_DIR)/tests
	! $(PYTHON) scripts/check_pin_order.py $(DEEP_DIR)/views/$(TOP)_pins.txt > $(DEEP_DIR)/tests/taps_1.2.log 2>&1
	grep -q "^FAIL  tap centres VDD: 5 of 5 taps away" $(DEEP_DIR)/tests/taps_1.2.log
	grep -q "^FAIL  tap centres VSS: 5 of 5 taps away" $(DEEP_DIR)/tests/taps_1.2.log
	@echo "deep-pin-order-taps-bad: the taps held to the centres of 1.2 fail the check as they must"

.PHONY: deep-checks signoff-1.5

deep-checks: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	status=0; \
	rm -rf $(DEEP_DIR)/checks; \
	for check in $(DEEP_CHECKS); do $(MAKE) $(DEEP_ARGS) $(DEEP_CHECK_ARGS) $$check || status=1; done; \
	$(MAKE) deep-floorplan-outline-bad || status=1; \
	$(MAKE) deep-pin-order-taps-bad || status=1; \
	$(MAKE) deep-check-bist-faults deep-check-bist-faults-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run of the derivative's configuration, then its own
# checks
signoff-1.5: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	$(MAKE) $(DEEP_ARGS) gds
	status=0; \
	$(SIGNOFF) run $(DEEP_CONFIG) || status=1; \
	$(MAKE) deep-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed derivative with the two upper signal layers over the cells
.PHONY: deep-picture
deep-picture: doc/figures/deep512_routed.png

doc/figures/deep512_routed.png: $(DEEP_FLOW_DIR)/final.def $(DEEP_COPY)/sources.done
	mkdir -p doc/figures
	PICTURE_DEF=$(DEEP_FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=4.2 PICTURE_LAYERS="Metal4 Metal5" \
	$(VIEW_CMD) $(DEEP_COPY)/flow/picture.tcl > $(DEEP_DIR)/picture.log 2>&1 || (tail -20 $(DEEP_DIR)/picture.log; exit 1)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model's cases, the derivative's flow through stitching with the
# equivalence proof and floorplan check, and the early sign-off of its placed
# design. The derivative's testbench, coverage and mutants run on the RTL of
# 1.5.1 (ci-ps1): the testbench's reset_clk run fails on the RTL of 1.5, which
# lacks the PS-1 mend.
.PHONY: ci-deep

ci-deep: $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
	$(MAKE) deep-model-check
	$(SIGNOFF) run $(DEEP_CONFIG) --only lock,design --out $(CI_OUT)_deep
	$(MAKE) $(DEEP_ARGS) flow-ci place
	$(SIGNOFF) run $(DEEP_CONFIG) --early $(DEEP_FLOW_DIR)/06_detail_place.def --out $(CI_OUT)_deep_early

ci: ci-deep

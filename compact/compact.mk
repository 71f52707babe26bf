# ============================================================================
# compact.mk
# Build targets of the compact outline dpd_adapt_compact
# ============================================================================

# The derivative is the 1.2 RTL at 135 MHz laid out again from synthesis in a
# smaller outline. Its layout scripts are the grade's (flow/ with the grade's
# patch) with the derivative's own patch on top, and its constraints are the
# 135 MHz ones unchanged. Every target of the Makefile runs on them in a build
# folder of its own, so no other build reads anything of the derivative.
COMPACT_DIR       := build/compact
COMPACT_CONFIG    := signoff/$(TOP)_compact.toml
COMPACT_DESIGN    := compact/design.json
COMPACT_PATCHES   := grade150/flow.patch compact/flow.patch
COMPACT_SOURCES   := $(sort $(wildcard flow/*)) $(sort $(wildcard constraints/*.sdc))
COMPACT_COPY      := $(COMPACT_DIR)/scripts
COMPACT_SDC_FILES := $(addprefix $(COMPACT_COPY)/,$(sort $(wildcard constraints/*.sdc)))
COMPACT_FLOW_DIR  := $(COMPACT_DIR)/flow

COMPACT_ARGS = BUILD=$(COMPACT_DIR) FLOW_SCRIPTS=$(COMPACT_COPY)/flow \
	RTL_SOURCES="$(ECO_RTL)" SDC_FILES="$(COMPACT_SDC_FILES)" \
	SYNTH_SDC=$(COMPACT_COPY)/constraints/flow.sdc FLOW_SDC=$(COMPACT_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(COMPACT_DESIGN) TAP_CENTRES=compact/tap_centres.txt

.PHONY: compact-sources

# ----------------------------------------------------------------------------
# Constraints and scripts of the derivative
# ----------------------------------------------------------------------------
compact-sources: $(COMPACT_COPY)/sources.done $(ECO_DIR)/sources.done

$(COMPACT_COPY)/sources.stamp: FORCE
	$(call stamp,$(COMPACT_SOURCES) $(COMPACT_PATCHES))

$(COMPACT_COPY)/sources.done: $(COMPACT_COPY)/sources.stamp
	rm -rf $(COMPACT_COPY)/flow $(COMPACT_COPY)/constraints
	mkdir -p $(COMPACT_COPY)/flow $(COMPACT_COPY)/constraints
	cp $(sort $(wildcard flow/*)) $(COMPACT_COPY)/flow/
	cp $(sort $(wildcard constraints/*.sdc)) $(COMPACT_COPY)/constraints/
	for patch in $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_COPY) < $$patch || exit 1; done
	touch $@

$(COMPACT_SDC_FILES): $(COMPACT_COPY)/sources.done

# ----------------------------------------------------------------------------
# Any target of the Makefile on the derivative
# ----------------------------------------------------------------------------
# make compact-place, compact-route, compact-views, compact-check-scan and so on
compact-%: compact-sources
	$(MAKE) $(COMPACT_ARGS) $*

# ----------------------------------------------------------------------------
# Floorplan trials
# ----------------------------------------------------------------------------
# A trial is the derivative's scripts with the settings of one file in
# compact/trials/ appended, built in a folder of its own through the global
# route after the clock tree. It reports the floorplan check, the use of each
# channel and of the passage across R1 and R2 before and after the tree,
# placed timing by path class, and the drop of the virus and of every BIST
# group at the virus's scale of their own power on the placed design.
TRIAL            ?= t1
TRIAL_DIR        := build/compact_trials/$(TRIAL)
TRIAL_COPY       := $(TRIAL_DIR)/scripts
TRIAL_FLOW_DIR   := $(TRIAL_DIR)/flow
TRIAL_SDC_FILES  := $(addprefix $(TRIAL_COPY)/,$(sort $(wildcard constraints/*.sdc)))
TRIAL_ARGS = BUILD=$(TRIAL_DIR) FLOW_SCRIPTS=$(TRIAL_COPY)/flow \
	RTL_SOURCES="$(ECO_RTL)" SDC_FILES="$(TRIAL_SDC_FILES)" \
	SYNTH_SDC=$(TRIAL_COPY)/constraints/flow.sdc FLOW_SDC=$(TRIAL_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(COMPACT_DESIGN)
ROUTE_USE = ROUTE_USE_DB=$(1) ROUTE_USE_OUT=$(2).txt $(PNR_CMD) scripts/route_use.tcl > $(2).log 2>&1 \
	|| (tail -20 $(2).log; exit 1); $(PYTHON) scripts/route_use.py $(2).txt --map $(2).png --title "$(3)" > $(2).rpt

.PHONY: compact-trial compact-trial-sources compact-route-use-1.2

compact-trial-sources: compact-sources
	mkdir -p $(TRIAL_COPY)
	rm -rf $(TRIAL_COPY)/flow.new && cp -r $(COMPACT_COPY)/flow $(TRIAL_COPY)/flow.new
	cat compact/trials/$(TRIAL).tcl >> $(TRIAL_COPY)/flow.new/settings.tcl
	printf '\n# A trial goes on past an overflow, to measure it\nset route_overflow_allowed 1\n' \
	  >> $(TRIAL_COPY)/flow.new/settings.tcl
	if ! diff -r -q $(TRIAL_COPY)/flow.new $(TRIAL_COPY)/flow > /dev/null 2>&1; then \
	  rm -rf $(TRIAL_COPY)/flow $(TRIAL_COPY)/constraints; mv $(TRIAL_COPY)/flow.new $(TRIAL_COPY)/flow; \
	  cp -r $(COMPACT_COPY)/constraints $(TRIAL_COPY)/constraints; \
	else rm -rf $(TRIAL_COPY)/flow.new; fi

compact-trial: compact-trial-sources
	$(MAKE) $(TRIAL_ARGS) $(TRIAL_FLOW_DIR)/09_route_global.odb
	status=0; \
	$(MAKE) $(TRIAL_ARGS) check-floorplan > $(TRIAL_DIR)/check_floorplan.log 2>&1 || status=1; \
	$(MAKE) $(TRIAL_ARGS) timing-classes > $(TRIAL_DIR)/timing_classes.log 2>&1 || status=1; \
	$(call ROUTE_USE,$(TRIAL_FLOW_DIR)/07_global_route.odb,$(TRIAL_DIR)/route_use_placed,$(TRIAL) placed) || status=1; \
	$(call ROUTE_USE,$(TRIAL_FLOW_DIR)/09_route_global.odb,$(TRIAL_DIR)/route_use_tree,$(TRIAL) after the tree) || status=1; \
	$(MAKE) $(TRIAL_ARGS) IR_FIGURES=$(TRIAL_DIR)/figures check-ir > $(TRIAL_DIR)/check_ir.log 2>&1 || status=1; \
	$(MAKE) $(TRIAL_ARGS) bist-power > $(TRIAL_DIR)/bist_power.log 2>&1 || status=1; \
	exit $$status

# The same measure on release 1.2's layout, whose placement and tree are
# those of 1.1 under a metal-only ECO
compact-route-use-1.2: $(FLOW_DIR)/09_route_global.odb
	mkdir -p $(COMPACT_DIR)/route_use_1.2
	$(call ROUTE_USE,$(FLOW_DIR)/07_global_route.odb,$(COMPACT_DIR)/route_use_1.2/placed,1.2 placed)
	$(call ROUTE_USE,$(FLOW_DIR)/09_route_global.odb,$(COMPACT_DIR)/route_use_1.2/tree,1.2 after the tree)
	cat $(COMPACT_DIR)/route_use_1.2/placed.rpt $(COMPACT_DIR)/route_use_1.2/tree.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The derivative's flow through stitching with the equivalence proof and
# floorplan check, and the early sign-off of its placed design
.PHONY: ci-compact

ci-compact: compact-sources
	$(MAKE) $(COMPACT_ARGS) flow-ci place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_FLOW_DIR)/06_detail_place.def --out $(CI_OUT)_compact_early

ci: ci-compact

# ----------------------------------------------------------------------------
# Own checks on the derivative's database
# ----------------------------------------------------------------------------
# Every own check of the 135 MHz block and of the grade on the routed
# derivative, each with the bad input that it must fail on. The grade's bad
# input of the BIST drop, its layout without the spine straps, reads the
# same as the layout with them here, because no cell stands on the spine's
# short rails, so the derivative's is its layout fed at one tap a rail.
COMPACT_CHECK_ARGS := SCAN_STAGE=$(COMPACT_FLOW_DIR)/final.odb SCAN_NETLIST=$(COMPACT_FLOW_DIR)/final.v \
	CLOCK_DB=$(COMPACT_FLOW_DIR)/final.odb CLOCK_SPEF=$(COMPACT_FLOW_DIR)/final_%.spef \
	CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(COMPACT_FLOW_DIR)/reports/macro_schedule.txt \
	IR_DB=$(COMPACT_FLOW_DIR)/final.odb IR_SPEF=$(COMPACT_FLOW_DIR)/final.spef IR_FIGURES=doc/figures/compact
COMPACT_CHECKS     := check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x \
	check-clock-tree check-clock-tree-bad check-clock-tree-pairs-bad bist-read-slack bist-read-slack-bad \
	check-ir check-ir-bad check-ir-grid-bad bist-power bist-power-tap-bad check-power-method check-power-method-bad \
	views check-pin-order-bad check-capture-mask-bad check-spares-bad timing-classes hold-classes

# The same placed database held to another frozen core and to an aspect
# ratio range that excludes its outline must fail the floorplan check
.PHONY: check-floorplan-outline-bad

check-floorplan-outline-bad: compact-sources $(COMPACT_FLOW_DIR)/06_detail_place.odb
	mkdir -p $(COMPACT_DIR)/tests
	sed -e 's/^set frozen_core .*/set frozen_core         {2180.64 1409.94}/' \
	  -e 's/^set aspect_range .*/set aspect_range        {1.3 1.5}/' \
	  $(COMPACT_COPY)/flow/settings.tcl > $(COMPACT_DIR)/tests/outline_settings.tcl
	! $(PYTHON) scripts/check_floorplan.py --settings $(COMPACT_DIR)/tests/outline_settings.tcl \
	  --scan-def $(COMPACT_FLOW_DIR)/03_scan_swap.def --chains $(COMPACT_FLOW_DIR)/scan_chains.txt \
	  --def $(COMPACT_FLOW_DIR)/06_detail_place.def > $(COMPACT_DIR)/tests/outline.log 2>&1
	grep -q "^FAIL  frozen core: rows span 2180.16 x 1409.94 um, frozen 2180.64 x 1409.94 um" $(COMPACT_DIR)/tests/outline.log
	grep -q "^FAIL  aspect ratio: .* aspect ratio 1.518, range 1.3 to 1.5" $(COMPACT_DIR)/tests/outline.log
	test "$$(grep -c '^FAIL' $(COMPACT_DIR)/tests/outline.log)" = 2
	@echo "check-floorplan-outline-bad: another frozen core and a range without the outline fail the check as they must"

# The derivative's pin table held to the tap centres of 1.2 must fail
.PHONY: check-pin-order-taps-bad

check-pin-order-taps-bad: compact-sources
	$(MAKE) $(COMPACT_ARGS) $(COMPACT_DIR)/views/$(TOP)_pins.txt
	mkdir -p $(COMPACT_DIR)/tests
	! $(PYTHON) scripts/check_pin_order.py $(COMPACT_DIR)/views/$(TOP)_pins.txt > $(COMPACT_DIR)/tests/taps_1.2.log 2>&1
	grep -q "^FAIL  tap centres VDD: 3 of 5 taps away" $(COMPACT_DIR)/tests/taps_1.2.log
	grep -q "^FAIL  tap centres VSS: 3 of 5 taps away" $(COMPACT_DIR)/tests/taps_1.2.log
	@echo "check-pin-order-taps-bad: the taps held to the centres of 1.2 fail the check as they must"

.PHONY: compact-checks signoff-1.4

compact-checks: compact-sources
	status=0; \
	rm -rf $(COMPACT_DIR)/checks; \
	for check in $(COMPACT_CHECKS); do $(MAKE) $(COMPACT_ARGS) $(COMPACT_CHECK_ARGS) $$check || status=1; done; \
	$(MAKE) check-floorplan-outline-bad || status=1; \
	$(MAKE) check-pin-order-taps-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run of the derivative's configuration, then its own
# checks
signoff-1.4: compact-sources
	$(MAKE) $(COMPACT_ARGS) gds
	status=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) || status=1; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed derivative with the two upper signal layers over the cells
.PHONY: compact-picture
compact-picture: doc/figures/compact_routed.png

doc/figures/compact_routed.png: $(COMPACT_FLOW_DIR)/final.def flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(COMPACT_FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=4.2 PICTURE_LAYERS="Metal4 Metal5" \
	$(VIEW_CMD) flow/picture.tcl > $(COMPACT_DIR)/picture.log 2>&1 || (tail -20 $(COMPACT_DIR)/picture.log; exit 1)

# ============================================================================
# grade.mk
# Build targets of the 150 MHz speed grade dpd_adapt_150
# ============================================================================

# The grade is the 1.2 RTL laid out again from synthesis for clk at 6.666 ns.
# Its constraints and layout scripts are copies of the 135 MHz ones with the
# grade's patches applied, and every target of the Makefile runs on them in a
# build folder of its own, so the 135 MHz build reads nothing of the grade.
GRADE_DIR       := build/grade150
GRADE_CONFIG    := signoff/$(TOP)_150.toml
GRADE_DESIGN    := grade150/design.json
GRADE_PATCHES   := grade150/constraints.patch grade150/flow.patch
GRADE_PERIOD    := 6.666
GRADE_SOURCES   := $(sort $(wildcard flow/*)) $(sort $(wildcard constraints/*.sdc))
GRADE_COPY      := $(GRADE_DIR)/scripts
GRADE_SDC_FILES := $(addprefix $(GRADE_COPY)/,$(sort $(wildcard constraints/*.sdc)))
GRADE_FLOW_DIR  := $(GRADE_DIR)/flow

GRADE_ARGS = BUILD=$(GRADE_DIR) FLOW_SCRIPTS=$(GRADE_COPY)/flow \
	RTL_SOURCES="$(ECO_RTL)" SDC_FILES="$(GRADE_SDC_FILES)" \
	SYNTH_SDC=$(GRADE_COPY)/constraints/flow.sdc FLOW_SDC=$(GRADE_COPY)/constraints/flow.sdc \
	BENCH_DESIGN=$(GRADE_DESIGN) BENCH_ARGS=+period_ns=$(GRADE_PERIOD)

.PHONY: grade-sources

# ----------------------------------------------------------------------------
# Constraints and scripts of the grade
# ----------------------------------------------------------------------------
grade-sources: $(GRADE_COPY)/sources.done $(ECO_DIR)/sources.done

$(GRADE_COPY)/sources.stamp: FORCE
	$(call stamp,$(GRADE_SOURCES) $(GRADE_PATCHES))

$(GRADE_COPY)/sources.done: $(GRADE_COPY)/sources.stamp
	rm -rf $(GRADE_COPY)/flow $(GRADE_COPY)/constraints
	mkdir -p $(GRADE_COPY)/flow $(GRADE_COPY)/constraints
	cp $(sort $(wildcard flow/*)) $(GRADE_COPY)/flow/
	cp $(sort $(wildcard constraints/*.sdc)) $(GRADE_COPY)/constraints/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_COPY) < $$patch || exit 1; done
	touch $@

$(GRADE_SDC_FILES): $(GRADE_COPY)/sources.done

# ----------------------------------------------------------------------------
# Any target of the Makefile on the grade
# ----------------------------------------------------------------------------
# make grade-place, grade-route, grade-views, grade-check-scan and so on
grade-%: grade-sources
	$(MAKE) $(GRADE_ARGS) $*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The grade's locked files, design description and testbench at 6.666 ns,
# its flow through stitching with the equivalence proof and floorplan check,
# and the early sign-off of its placed design
.PHONY: ci-150

ci-150: grade-sources
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(CI_OUT)_150
	$(MAKE) $(GRADE_ARGS) flow-ci place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/06_detail_place.def --out $(CI_OUT)_150_early

ci: ci-150

# ----------------------------------------------------------------------------
# Own checks on the grade's database
# ----------------------------------------------------------------------------
# The scan shift, reset, clock-tree and drop checks of 1.1 on the routed
# grade, the tree against its lead schedule and pin pairs, the BIST reads and
# power, and the hand-off views with the pin order, capture mask and spares
GRADE_CHECK_ARGS := SCAN_STAGE=$(GRADE_FLOW_DIR)/final.odb SCAN_NETLIST=$(GRADE_FLOW_DIR)/final.v \
	CLOCK_DB=$(GRADE_FLOW_DIR)/final.odb CLOCK_SPEF=$(GRADE_FLOW_DIR)/final_%.spef \
	CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(GRADE_FLOW_DIR)/reports/macro_schedule.txt \
	IR_DB=$(GRADE_FLOW_DIR)/final.odb IR_SPEF=$(GRADE_FLOW_DIR)/final.spef IR_FIGURES=doc/figures/grade150
GRADE_CHECKS     := check-scan check-reset-x check-clock-tree check-clock-tree-pairs-bad bist-read-slack bist-read-slack-bad \
	check-ir bist-power bist-power-bad views timing-classes

.PHONY: grade-checks signoff-1.3

grade-checks: grade-sources
	status=0; \
	rm -rf $(GRADE_DIR)/checks; \
	for check in $(GRADE_CHECKS); do $(MAKE) $(GRADE_ARGS) $(GRADE_CHECK_ARGS) $$check || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run of the grade's configuration, then its own checks,
# the trigger runs of its netlists and the BIST read slack of the 1.2
# database beside it.
signoff-1.3: grade-sources
	$(MAKE) $(GRADE_ARGS) gds
	status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) grade-trigger grade-trigger-bad || status=1; \
	$(MAKE) bist-read-slack CHECK_DIR=$(ECO_DIR)/checks CLOCK_DB=$(ECO_DIR)/final.odb \
	  CLOCK_SPEF=$(ECO_DIR)/final_%.spef || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Trigger runs of the grade
# ----------------------------------------------------------------------------
# The trigger run of the 1.2 testbench on the grade's synthesized and final
# netlists at the grade's period, and on the RTL at 10.000 ns, where clk and
# pclk keep a fixed phase
GRADE_TRIGGER      := $(GRADE_DIR)/checks/trigger
GRADE_FIXED_PERIOD := 10.000
GRADE_RTL          := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")
GRADE_BENCH        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['bench']['files']))")
GRADE_TRIGGER_RUNS := synth:$(GRADE_PERIOD) final:$(GRADE_PERIOD) rtl:$(GRADE_FIXED_PERIOD)

.PHONY: grade-trigger grade-trigger-bad

grade-trigger: grade-sources
	rm -rf $(GRADE_TRIGGER) && mkdir -p $(GRADE_TRIGGER)
	printf '%s\n' $(GRADE_RTL) $(GRADE_BENCH) $(SIM_MODELS) > $(GRADE_TRIGGER)/rtl.f
	for netlist in synth final; do \
	  printf '%s\n' $(GRADE_FLOW_DIR)/$$netlist.v $(GRADE_BENCH) $(SIM_MODELS) > $(GRADE_TRIGGER)/$$netlist.f; \
	done
	status=0; \
	for run in $(GRADE_TRIGGER_RUNS); do \
	  design=$${run%%:*}; \
	  period=$${run#*:}; \
	  $(SIM_RUN) dpd_adapt_tb $(GRADE_TRIGGER)/$$design.f $(GRADE_TRIGGER) +test=trigger +period_ns=$$period \
	    > $(GRADE_TRIGGER)/$$design.log 2>&1; \
	  if tail -1 $(GRADE_TRIGGER)/$$design.log | grep -qx 'BENCH PASS'; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "trigger run at $$period ns on $$design: $$result"; \
	done; \
	exit $$status

# The sweep's premise fails with the phase forced to 50 ps, where the aligned
# rise is too close to clk, and at 6.700 ns with the phase forced to 425 ps,
# where a later rise drifts too close. Periods off the 2 ps grid, and those
# at which no phase keeps the premise, are refused.
GRADE_TRIGGER_BAD := $(GRADE_TRIGGER)/bad

grade-trigger-bad: grade-sources
	rm -rf $(GRADE_TRIGGER_BAD) && mkdir -p $(GRADE_TRIGGER_BAD)
	printf '%s\n' $(GRADE_RTL) $(GRADE_BENCH) $(SIM_MODELS) > $(GRADE_TRIGGER_BAD)/rtl.f
	! $(SIM_RUN) dpd_adapt_tb $(GRADE_TRIGGER_BAD)/rtl.f $(GRADE_TRIGGER_BAD) +test=trigger +period_ns=$(GRADE_PERIOD) \
	  +sweep_phase_ps=50 > $(GRADE_TRIGGER_BAD)/phase_50.log 2>&1
	grep -q '^ERROR .*: premise of the sweep broken, the pclk rise 0 cycles after' $(GRADE_TRIGGER_BAD)/phase_50.log
	test "$$(grep '^ERROR' $(GRADE_TRIGGER_BAD)/phase_50.log | grep -v ': premise of the sweep broken' \
	  | grep -vc ': no pclk edge at the phase of the sweep')" = 0
	! $(SIM_RUN) dpd_adapt_tb $(GRADE_TRIGGER_BAD)/rtl.f $(GRADE_TRIGGER_BAD) +test=trigger +period_ns=6.700 \
	  +sweep_phase_ps=425 > $(GRADE_TRIGGER_BAD)/drift.log 2>&1
	grep -q '^ERROR .*: premise of the sweep broken, the pclk rise [1-9][0-9]* cycles after' $(GRADE_TRIGGER_BAD)/drift.log
	test "$$(grep '^ERROR' $(GRADE_TRIGGER_BAD)/drift.log | grep -vc ': premise of the sweep broken')" = 0
	! $(SIM_RUN) dpd_adapt_tb $(GRADE_TRIGGER_BAD)/rtl.f $(GRADE_TRIGGER_BAD) +test=trigger +period_ns=6.6667 \
	  > $(GRADE_TRIGGER_BAD)/off_grid.log 2>&1
	grep -q '^ERROR .*: clk period 6.6667 ns refused, ' $(GRADE_TRIGGER_BAD)/off_grid.log
	! $(SIM_RUN) dpd_adapt_tb $(GRADE_TRIGGER_BAD)/rtl.f $(GRADE_TRIGGER_BAD) +test=trigger +period_ns=6.700 \
	  > $(GRADE_TRIGGER_BAD)/no_phase.log 2>&1
	grep -q '^ERROR .*: clk period 6.700 ns refused, no sweep phase' $(GRADE_TRIGGER_BAD)/no_phase.log
	@echo "grade-trigger-bad: the sweep's premise fails at a forced phase, and off-grid and unusable periods are refused"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed grade with the two upper signal layers over the cells
.PHONY: grade-picture
grade-picture: doc/figures/grade150_routed.png

doc/figures/grade150_routed.png: $(GRADE_FLOW_DIR)/final.def flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(GRADE_FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=4.2 PICTURE_LAYERS="Metal4 Metal5" \
	$(VIEW_CMD) flow/picture.tcl > $(GRADE_DIR)/picture.log 2>&1 || (tail -20 $(GRADE_DIR)/picture.log; exit 1)

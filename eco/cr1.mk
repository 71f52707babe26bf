# ============================================================================
# cr1.mk
# Build targets of the CR-1 metal-only ECO
# ============================================================================

ECO_DIR      := $(BUILD)/eco
ECO_CONFIG   := signoff/$(TOP)_cr1.toml
ECO_DESIGN   := eco/design.json
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(addprefix $(ECO_DIR)/,$(RTL_SOURCES))
ECO_TB_FILES := $(sort $(wildcard tb/*.sv) tb/README.rst)
ECO_TB       := $(addprefix $(ECO_DIR)/,$(ECO_TB_FILES))
ECO_NETLIST  := $(ECO_DIR)/synth.v
ECO_START    := $(FLOW_DIR)/final.odb
ECO_ENV       = ECO_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START) ECO_START_DIGEST=eco/cr1_start.sha256 \
	ECO_NAME=cr1 ECO_EDITS=eco/cr1_edits.txt ECO_START_RELEASE=1.1

.PHONY: eco eco-sources eco-synth eco-route eco-paths eco-equiv eco-picture eco-gds eco-views eco-checks eco-start-bad eco-spares-bad

eco: eco-gds eco-views eco-paths eco-equiv

# ----------------------------------------------------------------------------
# Patched RTL and testbench
# ----------------------------------------------------------------------------
# Copies of the frozen RTL and testbench with the change applied, so that
# rtl/ and tb/ keep rebuilding release 1.1
eco-sources: $(ECO_DIR)/sources.done

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(RTL_SOURCES) $(ECO_TB_FILES) $(ECO_PATCHES))

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp $(RTL_SOURCES) $(ECO_DIR)/rtl/
	cp $(ECO_TB_FILES) $(ECO_DIR)/tb/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference of the equivalence check, synthesized as the frozen RTL was
eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth.stamp: FORCE $(ECO_DIR)/sources.stamp
	$(call stamp,$(ECO_DIR)/sources.stamp $(SDC_FILES) $(SYNTH_SCRIPT))

$(ECO_NETLIST): $(ECO_DIR)/synth.stamp $(ECO_DIR)/sources.done
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT=$(ECO_DIR)/synth SYNTH_NETLIST=$@ \
	$(SYNTH_CMD) > $(ECO_DIR)/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
# ECO stages on the routed 1.1 database
# ----------------------------------------------------------------------------
# Edit, route of the changed nets with every other wire held, splice of their
# wires into the edited design, and the final database with its timing
$(ECO_DIR)/edit.stamp: FORCE $(FLOW_DIR)/12_final.stamp
	$(call stamp,eco/common.tcl eco/edit.tcl eco/cr1_edits.txt eco/cr1_start.sha256 $(STAGE_COMMON) $(FLOW_DIR)/12_final.stamp)

$(ECO_DIR)/cr1_edit.def: $(ECO_DIR)/edit.stamp $(ECO_START)
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR_CMD) eco/edit.tcl > $(ECO_DIR)/edit.log 2>&1 || (tail -20 $(ECO_DIR)/edit.log; exit 1)

$(ECO_DIR)/route.stamp: FORCE $(ECO_DIR)/edit.stamp
	$(call stamp,eco/route.tcl eco/splice.py $(ECO_DIR)/edit.stamp)

$(ECO_DIR)/cr1_routed.def: $(ECO_DIR)/route.stamp $(ECO_DIR)/cr1_edit.def
	$(ECO_ENV) $(PNR_CMD) eco/route.tcl > $(ECO_DIR)/route.log 2>&1 || (tail -20 $(ECO_DIR)/route.log; exit 1)
	$(PYTHON) eco/splice.py $(ECO_DIR)/cr1_edit.def $(ECO_DIR)/cr1_route.def $(ECO_DIR)/cr1_nets.txt $@

$(ECO_DIR)/final.stamp: FORCE $(ECO_DIR)/route.stamp
	$(call stamp,eco/final.tcl eco/cr1_chains.py eco/cr1_chains.txt $(ECO_DIR)/route.stamp)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp $(ECO_DIR)/cr1_routed.def
	$(ECO_ENV) $(PNR_CMD) eco/final.tcl > $(ECO_DIR)/final.log 2>&1 || (tail -20 $(ECO_DIR)/final.log; exit 1)
	$(PYTHON) eco/cr1_chains.py $(FLOW_DIR)/scan_chains.txt eco/cr1_chains.txt $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/final.odb

eco-route: $(ECO_DIR)/final.odb

# Setup and hold of every path that the change adds, in each mode at each
# corner, one session each
ECO_PATH_RUNS := $(foreach mode,func bist shift,$(foreach corner,slow fast,$(mode)_$(corner)))

$(ECO_DIR)/paths/%.txt: $(ECO_DIR)/final.odb eco/cr1_paths.tcl eco/common.tcl eco/slack.tcl
	mkdir -p $(@D)
	ECO_DIR=$(ECO_DIR) ECO_MODE=$(firstword $(subst _, ,$*)) ECO_CORNER=$(lastword $(subst _, ,$*)) \
	ECO_PATH_TABLE=$@ $(PNR_CMD) eco/cr1_paths.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; rm -f $@; exit 1)

$(ECO_DIR)/reports/cr1_paths.txt: $(foreach run,$(ECO_PATH_RUNS),$(ECO_DIR)/paths/$(run).txt)
	cat $^ > $@

eco-paths: $(ECO_DIR)/reports/cr1_paths.txt
	cat $<

# The ECO netlist proved equal to the patched RTL, as make equiv does for the
# stitched netlist of the flow
eco-equiv: $(ECO_DIR)/final.odb $(ECO_NETLIST)
	$(EQUIV_HOOK) $(ECO_DIR)/final.v $(ECO_DIR)/equiv $(ECO_RTL) > $(ECO_DIR)/equiv.log 2>&1 \
	|| (tail -20 $(ECO_DIR)/equiv.log; exit 1)
	tail -1 $(ECO_DIR)/equiv.log

# The same edits on another start database must stop before any change
eco-start-bad: $(FLOW_DIR)/11_eco.odb
	mkdir -p $(ECO_DIR)/tests
	! ECO_DIR=$(ECO_DIR)/tests ECO_START_DB=$(FLOW_DIR)/11_eco.odb ECO_START_DIGEST=eco/cr1_start.sha256 \
	  ECO_NAME=cr1 ECO_EDITS=eco/cr1_edits.txt ECO_START_RELEASE=1.1 $(PNR_CMD) eco/edit.tcl > $(ECO_DIR)/tests/start_bad.log 2>&1
	grep -q "start database .*11_eco.odb has SHA-256 .*, not the .* of release 1.1" $(ECO_DIR)/tests/start_bad.log
	test ! -e $(ECO_DIR)/tests/cr1_edit.odb
	@echo "eco-start-bad: another start database stops the ECO as it must"

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	> $(ECO_DIR)/merge_gds.log 2>&1 || (tail -20 $(ECO_DIR)/merge_gds.log; rm -f $@; exit 1)

# Wires of the changed nets over the capture port and register area, from the
# route session's design, which holds no other wire
eco-picture: doc/figures/eco_cr1.png

doc/figures/eco_cr1.png: $(ECO_DIR)/cr1_routed.def eco/picture.tcl eco/common.tcl
	PICTURE_DEF=$(ECO_DIR)/cr1_route.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.6 PICTURE_AREA="370 430 1110 610" \
	$(VIEW_CMD) eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || (tail -20 $(ECO_DIR)/picture.log; exit 1)

# The hand-off views of 1.1's rules, read from the ECO database, with the
# spares of the change marked in the spare table
ECO_VIEW_ARGS := VIEW_DB_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_DIR)/views VIEW_STAMP=$(ECO_DIR)/final.stamp \
	VIEW_CHAINS=$(ECO_DIR)/scan_chains.txt SPARE_USED="CR-1 eco/cr1_edits.txt" SPARE_CHECK_USED=eco/cr1_edits.txt

eco-views: $(ECO_DIR)/final.gds
	$(MAKE) views $(ECO_VIEW_ARGS)
	$(MAKE) eco-mask-list

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------
# The layers of the 1.2 GDS that differ from 1.1's, with their changed shapes.
# Base layers and the top metals must show none.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASK_LIST      := $(ECO_DIR)/views/$(TOP)_mask_list.txt
MASK_BAD       := $(ECO_DIR)/mask_bad

.PHONY: eco-mask-list eco-mask-list-bad

eco-mask-list: $(MASK_LIST)

$(MASK_LIST): $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds scripts/mask_list.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/mask_list.py --before $(FLOW_DIR)/final.gds --after $(ECO_DIR)/final.gds --out $@ \
	> $(ECO_DIR)/mask_list.log 2>&1 || (cat $(ECO_DIR)/mask_list.log; tail -3 $@; exit 1)
	cat $@

# A square added on TopMetal1 must fail the list on that layer alone
eco-mask-list-bad: $(FLOW_DIR)/final.gds
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(KLAYOUT_PYTHON) tests/cases/mask_faults.py topmetal1 $(FLOW_DIR)/final.gds $(MASK_BAD)/topmetal1.gds
	! $(KLAYOUT_PYTHON) scripts/mask_list.py --before $(FLOW_DIR)/final.gds --after $(MASK_BAD)/topmetal1.gds \
	  --out $(MASK_BAD)/topmetal1.txt > $(MASK_BAD)/topmetal1.log 2>&1
	grep -q '^FAIL: top metal differs: TopMetal1\.drawing (1)$$' $(MASK_BAD)/topmetal1.txt
	test "$$(grep -c ' FORBIDDEN$$' $(MASK_BAD)/topmetal1.txt)" = 1
	@echo "eco-mask-list-bad: the TopMetal1 square fails the mask list as it must"

# A used spare left out of the edit table must fail the spare check
eco-spares-bad: eco-views
	$(MAKE) check-spares-used-bad $(ECO_VIEW_ARGS)

# ----------------------------------------------------------------------------
# Own checks on the ECO database
# ----------------------------------------------------------------------------
ECO_CHECK_ARGS := CHECK_DIR=$(ECO_DIR)/checks \
	SCAN_STAGE=$(ECO_DIR)/final.odb SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	RESET_X_RTL="$(ECO_RTL)" RESET_X_SYNTH=$(ECO_NETLIST) \
	CLOCK_DB=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final_%.spef \
	IR_DB=$(ECO_DIR)/final.odb IR_SPEF=$(ECO_DIR)/final.spef IR_FIGURES=$(ECO_DIR)/figures \
	BENCH_DESIGN=$(ECO_DESIGN)

eco-checks: $(ECO_DIR)/final.odb $(ECO_NETLIST)
	status=0; \
	rm -rf $(ECO_DIR)/checks; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check $(ECO_CHECK_ARGS) || status=1; done; \
	exit $$status

# Drop of the BIST run on the ECO database, each macro group's window at the
# virus's scale of its own power (the design review, SG-7), after eco-checks,
# whose drop run writes the layout's netlist
.PHONY: eco-bist-power
eco-bist-power: $(ECO_DIR)/final.odb
	$(MAKE) bist-power $(ECO_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.2: the whole sign-off run of the ECO's configuration, then the own
# checks on the ECO database and its views, each with the bad input it must
# fail on. Every part runs, and the target fails if any part failed.
# signoff-1.1 in the Makefile keeps the run of the 1.1 layout, and make
# signoff signs off the releases of PS-1 (ps1/ps1.mk).
ECO_OWN_CHECKS := eco-checks eco-bist-power eco-views eco-paths eco-equiv eco-mutants eco-mutants-bad eco-start-bad \
	eco-mask-list-bad eco-spares-bad

signoff-1.2: $(ECO_DIR)/final.gds $(ECO_NETLIST) $(ECO_DIR)/sources.done
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) || status=1; \
	for target in $(ECO_OWN_CHECKS); do $(MAKE) $$target || status=1; done; \
	exit $$status

include eco/mutants.mk

# ============================================================================
# Makefile
# Build targets of dpd_adapt
# ============================================================================

include tools/tools.mk

TOP         := dpd_adapt
BUILD       := build
FLOW_DIR    := $(BUILD)/flow
NETLIST     := $(FLOW_DIR)/synth.v
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC   ?= constraints/flow.sdc
FLOW_SDC    ?= constraints/flow.sdc
SDC_FILES   ?= $(wildcard constraints/*.sdc)
# Folder of the layout's stage scripts and settings
FLOW_SCRIPTS ?= flow
PYTHON      ?= python3
# The lines that a bad input must give, marked as its expected outcome
EXPECTED_LINES := sh scripts/expected_lines.sh
# SRAM masters of the netlist, which a derivative with other memories sets
SRAM_MASTERS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_MASTERS

export FLOW_DIR THREADS
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC

.PHONY: all synth floorplan place route-global route gds views signoff signoff-1.1 equiv flow-ci check-floorplan \
	check-floorplan-bad picture clean

all: place

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A step reruns when the content of its inputs changes, not their dates,
# because a build folder may come back under a fresh checkout. Each stamp
# holds a hash of the step's inputs, the stamp before it among them, and is
# rewritten only when that hash changes. Each make writes its own temporary
# file, so makes that run side by side may check the same stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; cat $(1) | sha256sum > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_SOURCES) $(SDC_FILES) $(SYNTH_SCRIPT))

$(NETLIST): $(FLOW_DIR)/synth.stamp
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT=$(FLOW_DIR)/synth SYNTH_NETLIST=$@ \
	$(SYNTH_CMD) > $(FLOW_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cells_by_unit.py $@ > $(FLOW_DIR)/synth/cells_by_unit.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage starts from the database of the one before, so a change reruns
# only the stages from there on.
STAGE_COMMON := $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/scale_spef.py $(PNR_HOOKS) $(SDC_FILES)

define run_stage
	$(PNR_CMD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

# Files that a stage sources besides the common ones
STAGE_SOURCES_06_detail_place := $(FLOW_SCRIPTS)/tie_clusters.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/spare_sites.py
STAGE_SOURCES_04_global_place := $(wildcard $(FLOW_SCRIPTS)/sram_reads.tcl $(FLOW_SCRIPTS)/pin_registers.tcl)
STAGE_SOURCES_08_clock_tree   := $(wildcard $(FLOW_SCRIPTS)/sram_reads.tcl $(FLOW_SCRIPTS)/macro_branches.tcl)
STAGE_SOURCES_11_eco          := $(wildcard $(FLOW_SCRIPTS)/sram_reads.tcl $(FLOW_SCRIPTS)/macro_branches.tcl)

# Stage, stamp before it, database before it, database it writes
define layout_stage
$(FLOW_DIR)/$(1).stamp: FORCE $(2)
	$$(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(STAGE_SOURCES_$(1)) $(STAGE_COMMON) $(2))

$(4): $(FLOW_DIR)/$(1).stamp $(3)
	$$(call run_stage,$(1))
endef

$(eval $(call layout_stage,01_floorplan,$(FLOW_DIR)/synth.stamp,$(NETLIST),$(FLOW_DIR)/01_floorplan.odb))
$(eval $(call layout_stage,02_grid,$(FLOW_DIR)/01_floorplan.stamp,$(FLOW_DIR)/01_floorplan.odb,$(FLOW_DIR)/02_grid.odb))
$(eval $(call layout_stage,03_scan_swap,$(FLOW_DIR)/02_grid.stamp,$(FLOW_DIR)/02_grid.odb,$(FLOW_DIR)/03_scan_swap.odb))
$(eval $(call layout_stage,04_global_place,$(FLOW_DIR)/03_scan_swap.stamp,$(FLOW_DIR)/03_scan_swap.odb,$(FLOW_DIR)/04_global_place.odb))
$(eval $(call layout_stage,05_scan_stitch,$(FLOW_DIR)/04_global_place.stamp,$(FLOW_DIR)/04_global_place.odb,$(FLOW_DIR)/05_scan_stitch.odb))
$(eval $(call layout_stage,06_detail_place,$(FLOW_DIR)/05_scan_stitch.stamp,$(FLOW_DIR)/05_scan_stitch.odb,$(FLOW_DIR)/06_detail_place.odb))
$(eval $(call layout_stage,07_global_route,$(FLOW_DIR)/06_detail_place.stamp,$(FLOW_DIR)/06_detail_place.odb,$(FLOW_DIR)/07_global_route.odb))
$(eval $(call layout_stage,08_clock_tree,$(FLOW_DIR)/07_global_route.stamp,$(FLOW_DIR)/07_global_route.odb,$(FLOW_DIR)/08_clock_tree.odb))
$(eval $(call layout_stage,09_route_global,$(FLOW_DIR)/08_clock_tree.stamp,$(FLOW_DIR)/08_clock_tree.odb,$(FLOW_DIR)/09_route_global.odb))
$(eval $(call layout_stage,10_route_detail,$(FLOW_DIR)/09_route_global.stamp,$(FLOW_DIR)/09_route_global.odb,$(FLOW_DIR)/10_route_detail.odb))

# OpenROAD's antenna check of the detailed route, whose pins the last
# repairs protect
$(FLOW_DIR)/antenna.stamp: FORCE $(FLOW_DIR)/10_route_detail.stamp
	$(call stamp,$(FLOW_SCRIPTS)/antenna_check.tcl $(FLOW_DIR)/10_route_detail.stamp)

$(FLOW_DIR)/antenna_pins.txt: $(FLOW_DIR)/antenna.stamp $(FLOW_DIR)/10_route_detail.odb
	ANTENNA_DEF=$(FLOW_DIR)/10_route_detail.def ANTENNA_REPORT=$(FLOW_DIR)/reports/antenna_openroad.rpt \
	ANTENNA_PINS=$@ $(VIEW_CMD) $(FLOW_SCRIPTS)/antenna_check.tcl > $(FLOW_DIR)/antenna_check.log 2>&1 \
	|| (tail -20 $(FLOW_DIR)/antenna_check.log; rm -f $@; exit 1)

$(eval $(call layout_stage,11_eco,$(FLOW_DIR)/10_route_detail.stamp,$(FLOW_DIR)/10_route_detail.odb $(FLOW_DIR)/antenna_pins.txt,$(FLOW_DIR)/11_eco.odb))
$(eval $(call layout_stage,12_final,$(FLOW_DIR)/11_eco.stamp,$(FLOW_DIR)/11_eco.odb,$(FLOW_DIR)/final.odb))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

floorplan: $(FLOW_DIR)/02_grid.odb

place: $(FLOW_DIR)/06_detail_place.odb

route-global: $(FLOW_DIR)/07_global_route.odb

route: $(FLOW_DIR)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF with the cells' and macros' own layouts, by KLayout
KLAYOUT ?= klayout

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/gds.stamp: FORCE $(FLOW_DIR)/12_final.stamp
	$(call stamp,$(FLOW_SCRIPTS)/merge_gds.py $(FLOW_DIR)/12_final.stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp $(FLOW_DIR)/final.odb
	$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	> $(FLOW_DIR)/merge_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/merge_gds.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's parasitics, each timing model and each mode's constraints
# come from a session of their own. A model covers one mode at one corner,
# because with several corners loaded the fast model takes the slow delays.
VIEW_DIR            := $(BUILD)/views
VIEW_DB_DIR         ?= $(FLOW_DIR)
VIEW_STAMP          ?= $(FLOW_DIR)/12_final.stamp
VIEW_CHAINS         ?= $(FLOW_DIR)/scan_chains.txt
VIEW_CORNERS        := slow typ fast
VIEW_MODES          := func bist shift
MODEL_CORNERS_func  := slow typ fast
MODEL_CORNERS_shift := slow fast
VIEW_MODELS         := $(foreach mode,func shift,$(addprefix $(mode)_,$(MODEL_CORNERS_$(mode))))
PIN_TABLE           := $(VIEW_DIR)/$(TOP)_pins.txt
CAPTURE_MASK        := $(VIEW_DIR)/$(TOP)_capture_mask.txt
VIEW_FILES          := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(PIN_TABLE) $(CAPTURE_MASK) \
	$(foreach model,$(VIEW_MODELS),$(VIEW_DIR)/$(TOP)_$(model).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
# The tap centres of an outline other than 1.2's come from a file
TAP_CENTRES         ?=
CHECK_PIN_ORDER     := $(PYTHON) scripts/check_pin_order.py $(if $(TAP_CENTRES),--tap-centres $(TAP_CENTRES))
MACRO_MASTERS       := $(SRAM_MASTERS)
CAPTURE_LIBERTY     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(MACRO_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
CHECK_CAPTURE_MASK  := $(PYTHON) scripts/check_capture_mask.py --netlist $(VIEW_DB_DIR)/final.v \
	--liberty $(CAPTURE_LIBERTY) --crossings signoff/$(TOP).toml

SPARE_DB            ?= $(VIEW_DB_DIR)/final.odb
SPARE_TABLE         := $(VIEW_DIR)/$(TOP)_spares.txt
SPARE_FACTS         := $(VIEW_DIR)/spare_facts.txt
SPARE_USED          ?=
SPARE_CHECK_USED    ?=
CHECK_SPARES        := $(PYTHON) scripts/check_spares.py --chains $(VIEW_CHAINS) \
	$(foreach table,$(SPARE_CHECK_USED),--used $(table))

.PHONY: check-pin-order check-pin-order-bad check-capture-mask check-capture-mask-bad check-spares check-spares-bad \
	check-spares-used-bad

views: $(VIEW_FILES) check-pin-order check-capture-mask check-spares

$(VIEW_DIR)/views.stamp: FORCE $(VIEW_STAMP)
	$(call stamp,$(FLOW_SCRIPTS)/views.tcl $(STAGE_COMMON) $(VIEW_STAMP))

$(VIEW_DIR)/$(TOP).gds: $(VIEW_DB_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Kind, corner, mode, log
define run_view
	FLOW_DIR=$(VIEW_DB_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) \
	$(PNR_CMD) $(FLOW_SCRIPTS)/views.tcl > $(VIEW_DIR)/$(4).log 2>&1 || (tail -20 $(VIEW_DIR)/$(4).log; exit 1)
endef

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(VIEW_DIR)/views.stamp $(VIEW_DB_DIR)/final.odb
	$(call run_view,abstract,slow,,abstract)

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/views.stamp $(VIEW_DB_DIR)/final.odb
	$(call run_view,spef,$*,,spef_$*)

# Mode, corner
define view_model
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_DIR)/$(TOP)_$(2).spef
	$$(call run_view,model,$(2),$(1),model_$(1)_$(2))
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(firstword $(subst _, ,$(model))),$(lastword $(subst _, ,$(model))))))

$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/views.stamp $(VIEW_DB_DIR)/final.odb
	$(call run_view,sdc,slow,$*,sdc_$*)

# Pin order as the routed database holds it, checked against the documents
$(VIEW_DIR)/pins.stamp: FORCE $(VIEW_STAMP)
	$(call stamp,scripts/write_pin_order.tcl $(VIEW_STAMP))

$(PIN_TABLE): $(VIEW_DIR)/pins.stamp $(VIEW_DB_DIR)/final.odb
	PIN_DB=$(VIEW_DB_DIR)/final.odb PIN_TABLE=$@ $(PNR_CMD) scripts/write_pin_order.tcl > $(VIEW_DIR)/pins.log 2>&1 \
	|| (tail -20 $(VIEW_DIR)/pins.log; rm -f $@; exit 1)

check-pin-order: $(PIN_TABLE)
	$(CHECK_PIN_ORDER) $(PIN_TABLE) > $(VIEW_DIR)/pin_order.rpt || (cat $(VIEW_DIR)/pin_order.rpt; exit 1)
	cat $(VIEW_DIR)/pin_order.rpt

# cap_data[16] and cap_data[32] swapped in a copy of the table must fail
check-pin-order-bad: $(PIN_TABLE)
	mkdir -p $(VIEW_DIR)/tests
	sed -f tests/cases/pin_order_swap.sed $(PIN_TABLE) > $(VIEW_DIR)/tests/pins_swapped.txt
	! $(CHECK_PIN_ORDER) $(VIEW_DIR)/tests/pins_swapped.txt > $(VIEW_DIR)/tests/pins_swapped.log 2>&1
	grep -q "FAIL  north order: .*index 16: cap_data\[32\] where cap_data\[16\]" $(VIEW_DIR)/tests/pins_swapped.log
	@echo "check-pin-order-bad: the swapped pins fail the check as they must"

# Registers that scan capture takes from the other clock, by the timer, held
# against the listed crossings by a trace of the final netlist
$(VIEW_DIR)/mask.stamp: FORCE $(VIEW_STAMP)
	$(call stamp,scripts/write_capture_mask.tcl constraints/shift.sdc $(VIEW_STAMP))

$(CAPTURE_MASK): $(VIEW_DIR)/mask.stamp $(VIEW_DB_DIR)/final.odb
	MASK_DB=$(VIEW_DB_DIR)/final.odb MASK_FILE=$@ $(PNR_CMD) scripts/write_capture_mask.tcl \
	> $(VIEW_DIR)/capture_mask.log 2>&1 || (tail -20 $(VIEW_DIR)/capture_mask.log; rm -f $@; exit 1)

check-capture-mask: $(CAPTURE_MASK) $(VIEW_DB_DIR)/final.v
	$(CHECK_CAPTURE_MASK) $(CAPTURE_MASK) > $(VIEW_DIR)/capture_mask.rpt || (cat $(VIEW_DIR)/capture_mask.rpt; exit 1)
	cat $(VIEW_DIR)/capture_mask.rpt

# The first stage of the request synchronizer dropped from a copy of the
# mask must fail
check-capture-mask-bad: $(CAPTURE_MASK) $(VIEW_DB_DIR)/final.v
	mkdir -p $(VIEW_DIR)/tests
	sed -f tests/cases/capture_mask_drop.sed $(CAPTURE_MASK) > $(VIEW_DIR)/tests/capture_mask_dropped.txt
	! $(CHECK_CAPTURE_MASK) $(VIEW_DIR)/tests/capture_mask_dropped.txt > $(VIEW_DIR)/tests/capture_mask_dropped.log 2>&1
	grep -q "^FAIL  registers: .*missing from the mask 1 \[u_domain_bridge.u_request_sync.stage1" \
	$(VIEW_DIR)/tests/capture_mask_dropped.log
	@echo "check-capture-mask-bad: the mask without one register fails the check as it must"

# Spare cells as the routed database holds them, with the facts that the
# check holds them to
$(VIEW_DIR)/spares.stamp: FORCE $(VIEW_STAMP)
	$(call stamp,scripts/write_spares.tcl $(VIEW_STAMP) $(filter %.txt,$(SPARE_USED)))

$(SPARE_TABLE) $(SPARE_FACTS) &: $(VIEW_DIR)/spares.stamp $(SPARE_DB)
	mkdir -p $(VIEW_DIR)
	SPARE_DB=$(SPARE_DB) SPARE_TABLE=$(SPARE_TABLE) SPARE_FACTS=$(SPARE_FACTS) SPARE_USED="$(SPARE_USED)" \
	$(PNR_CMD) scripts/write_spares.tcl \
	> $(VIEW_DIR)/spares.log 2>&1 || (tail -20 $(VIEW_DIR)/spares.log; rm -f $(SPARE_TABLE) $(SPARE_FACTS); exit 1)

check-spares: $(SPARE_TABLE) $(SPARE_FACTS)
	$(CHECK_SPARES) $(SPARE_TABLE) $(SPARE_FACTS) > $(VIEW_DIR)/spares.rpt || (cat $(VIEW_DIR)/spares.rpt; exit 1)
	cat $(VIEW_DIR)/spares.rpt

# Group 05 taken out of copies of the table and facts, and one spare output
# loaded in a copy of the facts, must each fail
check-spares-bad: $(SPARE_TABLE) $(SPARE_FACTS)
	mkdir -p $(VIEW_DIR)/tests
	sed -f tests/cases/spares_group_removed.sed $(SPARE_TABLE) > $(VIEW_DIR)/tests/spares_no_group.txt
	sed -f tests/cases/spares_group_removed.sed $(SPARE_FACTS) > $(VIEW_DIR)/tests/spare_facts_no_group.txt
	! $(CHECK_SPARES) $(VIEW_DIR)/tests/spares_no_group.txt $(VIEW_DIR)/tests/spare_facts_no_group.txt \
	> $(VIEW_DIR)/tests/spares_no_group.log 2>&1
	grep -q "FAIL  group indices: .*missing \[5\]" $(VIEW_DIR)/tests/spares_no_group.log
	sed -f tests/cases/spares_output_loaded.sed $(SPARE_FACTS) > $(VIEW_DIR)/tests/spare_facts_loaded.txt
	! $(CHECK_SPARES) $(SPARE_TABLE) $(VIEW_DIR)/tests/spare_facts_loaded.txt > $(VIEW_DIR)/tests/spares_loaded.log 2>&1
	grep -q "FAIL  outputs open: 1 spare outputs connected \['spare_g03_nand0/Y on spare_load'\]" \
	$(VIEW_DIR)/tests/spares_loaded.log
	@echo "check-spares-bad: the missing group and the loaded output fail the check as they must"

# A spare that a change uses, left out of a copy of the edit tables, must fail
SPARE_BAD_NAME ?= spare_g107_flop0

check-spares-used-bad: $(SPARE_TABLE) $(SPARE_FACTS)
	mkdir -p $(VIEW_DIR)/tests
	cat $(SPARE_CHECK_USED) | grep -v '^$(SPARE_BAD_NAME) ' > $(VIEW_DIR)/tests/edits_without_spare.txt
	! $(PYTHON) scripts/check_spares.py --chains $(VIEW_CHAINS) --used $(VIEW_DIR)/tests/edits_without_spare.txt \
	  $(SPARE_TABLE) $(SPARE_FACTS) > $(VIEW_DIR)/tests/spares_unlisted.log 2>&1
	grep -q "FAIL  used marks: .*marked only \['$(SPARE_BAD_NAME)'\]" $(VIEW_DIR)/tests/spares_unlisted.log
	@echo "check-spares-used-bad: the used spare left out of the edit tables fails the check as it must"

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------
# The whole sign-off run of the 1.1 layout in its default out folder, then the
# project's own checks on its final database and netlist, from fresh tables.
# Every part runs, and the target fails if any part failed. make signoff
# signs off the releases of PS-1 (ps1/ps1.mk).
SIGNOFF        ?= signoff
SIGNOFF_CHECKS := check-scan check-reset-x check-clock-tree check-ir
SIGNOFF_INPUTS := SCAN_STAGE=$(FLOW_DIR)/final.odb SCAN_NETLIST=$(FLOW_DIR)/final.v \
	CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final_%.spef \
	IR_DB=$(FLOW_DIR)/final.odb IR_SPEF=$(FLOW_DIR)/final.spef

signoff-1.1: $(FLOW_DIR)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml || status=1; \
	rm -rf $(CHECK_DIR); \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check $(SIGNOFF_INPUTS) || status=1; done; \
	exit $$status

$(FLOW_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SCRIPTS)/settings.tcl \
	--scan-def $(FLOW_DIR)/03_scan_swap.def --chains $(FLOW_DIR)/scan_chains.txt \
	$(if $(FLOW_CELL_AREA),--cell-area $(FLOW_CELL_AREA))

check-floorplan: $(FLOW_DIR)/06_detail_place.odb
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/06_detail_place.def

# One pin moved to the west edge must fail the check
check-floorplan-bad: $(FLOW_DIR)/06_detail_place.odb
	mkdir -p $(FLOW_DIR)/tests
	sed -f tests/cases/pin_wrong_edge.sed $(FLOW_DIR)/06_detail_place.def > $(FLOW_DIR)/tests/pin_wrong_edge.def
	! $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/tests/pin_wrong_edge.def > $(FLOW_DIR)/tests/pin_wrong_edge.log 2>&1
	grep -q "cap_data\[5\]" $(FLOW_DIR)/tests/pin_wrong_edge.log
	@echo "check-floorplan-bad: the moved pin fails the check as it must"

# ----------------------------------------------------------------------------
# Placed timing by path class
# ----------------------------------------------------------------------------
# SRAM reads, SRAM inputs, the lanes' product and sum stages and the rest, at
# the slow corner with ideal clocks, before the tree is built
.PHONY: timing-classes
timing-classes: $(FLOW_DIR)/reports/timing_classes.txt
	cat $<

$(FLOW_DIR)/reports/timing_classes.txt: $(FLOW_DIR)/06_detail_place.odb scripts/timing_classes.tcl
	CLASS_DB=$(FLOW_DIR)/06_detail_place.odb CLASS_TABLE=$@ $(PNR_CMD) scripts/timing_classes.tcl \
	> $(FLOW_DIR)/timing_classes.log 2>&1 || (tail -20 $(FLOW_DIR)/timing_classes.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist against the RTL
# ----------------------------------------------------------------------------
equiv: $(FLOW_DIR)/05_scan_stitch.odb
	$(EQUIV_HOOK) $(FLOW_DIR)/05_scan_stitch.v $(FLOW_DIR)/equiv $(RTL_SOURCES) > $(FLOW_DIR)/equiv.log 2>&1 \
	|| (tail -20 $(FLOW_DIR)/equiv.log; exit 1)

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------
# The stitched netlist is checked by default. The final netlist is checked by
# setting SCAN_NETLIST to it and SCAN_STAGE to the stage that writes it.
.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

CHECK_DIR     := $(BUILD)/checks
KIT_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS    := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(foreach macro,$(SRAM_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
                 $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_STAGE    ?= $(FLOW_DIR)/05_scan_stitch.odb
SCAN_NETLIST  ?= $(FLOW_DIR)/05_scan_stitch.v
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
CHECK_SCAN     = $(PYTHON) scripts/check_scan.py --sim $(SIM_RUN) --models $(SIM_MODELS)
CHECK_RESET_X  = $(PYTHON) scripts/check_reset_x.py --sim $(SIM_RUN) --models $(SIM_MODELS)
SCAN_BAD      := $(CHECK_DIR)/scan_bad
RESET_X_BAD   := $(CHECK_DIR)/reset_x_bad

check-scan: $(SCAN_STAGE)
	$(CHECK_SCAN) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/scan

# Crossed scan inputs of chains 2 and 5, chain 3 listed one flop short and
# two flops of chain 0 listed in the wrong order must fail those chains alone
check-scan-bad: $(SCAN_STAGE)
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(PYTHON) tests/cases/scan_faults.py swap $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD)/swapped.v
	! $(CHECK_SCAN) --netlist $(SCAN_BAD)/swapped.v --chains $(SCAN_CHAINS) --work $(SCAN_BAD)/swap \
		> $(SCAN_BAD)/swap.log 2>&1
	test "$$(grep -Ec '^[25] .* FAIL' $(SCAN_BAD)/swap.log)" = 2
	test "$$(grep -Ec ' PASS$$' $(SCAN_BAD)/swap.log)" = 6
	$(PYTHON) tests/cases/scan_faults.py short $(SCAN_CHAINS) $(SCAN_BAD)/short_chains.txt
	! $(CHECK_SCAN) --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD)/short_chains.txt --work $(SCAN_BAD)/short \
		> $(SCAN_BAD)/short.log 2>&1
	test "$$(grep -Ec '^3 .* FAIL' $(SCAN_BAD)/short.log)" = 1
	test "$$(grep -Ec ' PASS$$' $(SCAN_BAD)/short.log)" = 7
	$(PYTHON) tests/cases/scan_faults.py order $(SCAN_CHAINS) $(SCAN_BAD)/order_chains.txt
	! $(CHECK_SCAN) --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD)/order_chains.txt --work $(SCAN_BAD)/order \
		> $(SCAN_BAD)/order.log 2>&1
	test "$$(grep -Ec '^0 .* FAIL' $(SCAN_BAD)/order.log)" = 1
	test "$$(grep -Ec ' PASS$$' $(SCAN_BAD)/order.log)" = 7
	@echo "check-scan-bad: the crossed chains, the short list and the wrong order fail the check as they must"

RESET_X_RTL   ?= $(RTL_SOURCES)
RESET_X_SYNTH ?= $(NETLIST)

check-reset-x: $(RESET_X_RTL) $(RESET_X_SYNTH) $(SCAN_STAGE)
	status=0; \
	$(CHECK_RESET_X) --label rtl --sources $(RESET_X_RTL) --work $(CHECK_DIR)/reset_x/rtl || status=1; \
	$(CHECK_RESET_X) --label synth --sources $(RESET_X_SYNTH) --work $(CHECK_DIR)/reset_x/synth || status=1; \
	$(CHECK_RESET_X) --label $(basename $(notdir $(SCAN_NETLIST))) --sources $(SCAN_NETLIST) \
		--work $(CHECK_DIR)/reset_x/scan || status=1; \
	exit $$status

# The APB done flag without its reset must leave pready unknown
check-reset-x-bad: $(RTL_SOURCES)
	rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)/rtl
	cp $(RTL_SOURCES) $(RESET_X_BAD)/rtl/
	patch -s -d $(RESET_X_BAD) -p0 < tests/cases/reset_x_pready_reset.patch
	! $(CHECK_RESET_X) --label rtl_bad --sources $(addprefix $(RESET_X_BAD)/,$(RTL_SOURCES)) \
		--work $(RESET_X_BAD)/run --orders together > $(RESET_X_BAD)/run.log 2>&1
	grep -q 'FAIL (.* pready = ' $(RESET_X_BAD)/run.log
	@echo "check-reset-x-bad: pready without its reset fails the check as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
flow-ci: $(FLOW_DIR)/05_scan_stitch.odb equiv check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
picture: doc/figures/placed.png doc/figures/routed.png

doc/figures/placed.png: $(FLOW_DIR)/06_detail_place.odb flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_DIR)/06_detail_place.def PICTURE_FILE=$@ PICTURE_RESOLUTION=3.6 \
	$(VIEW_CMD) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# The routed picture shows the two upper signal layers over the cells
doc/figures/routed.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=4.2 PICTURE_LAYERS="Metal4 Metal5" \
	$(VIEW_CMD) flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_routed.log; exit 1)

# ----------------------------------------------------------------------------
# Clock tree and static IR drop checks
# ----------------------------------------------------------------------------
CHECK_DIR           := $(BUILD)/checks
CLOCK_DB            ?= $(FLOW_DIR)/08_clock_tree.odb
# A % in CLOCK_SPEF stands for the corner, for the final database's
# corner copies of its extraction
CLOCK_SPEF          ?=
CLOCK_MAX_SKEW      ?= 0.6
CLOCK_MAX_INSERTION ?= 3.0
CLOCK_TABLES        := $(CHECK_DIR)/clock/latency_slow.txt $(CHECK_DIR)/clock/latency_fast.txt
PCLK_TABLES         := $(CHECK_DIR)/clock/pclk_latency_slow.txt $(CHECK_DIR)/clock/pclk_latency_fast.txt
IR_DB               ?= $(FLOW_DIR)/06_detail_place.odb
IR_SPEF             ?=
IR_SCALE            ?= 1.25
IR_LIMIT_MV         ?= 24
IR_HOT_MV           ?= 18
IR_FIGURES          ?= doc/figures
IR_WORK             := $(CHECK_DIR)/ir
BENCH_DESIGN        ?= design.json
# Plusargs of every own run of the testbench, such as another clk period
BENCH_ARGS          ?=
# The virus case and the BIST wrapper bench, which a derivative takes from
# its own copies
VIRUS_CASE          ?= tests/cases/virus/capture.hex
BIST_FAULT_TB       ?= tb/bist_fault_tb.sv
BENCH_SOURCES       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
# The pin pairs of each macro are reported, and judged where a limit is
# given, and the macro pins are judged against a lead schedule where the
# flow wrote one
CLOCK_PAIR_LIMIT    ?=
CLOCK_SCHEDULE      ?=
# Least lead of the deep capture memories' clock pins, where a derivative has them
CLOCK_MIN_LEAD      ?=
CHECK_CLOCK_TREE     = $(PYTHON) scripts/check_clock_tree.py $(CLOCK_TABLES) --database $(CLOCK_DB) \
	--max-skew $(CLOCK_MAX_SKEW) --max-insertion $(CLOCK_MAX_INSERTION) \
	$(if $(CLOCK_PAIR_LIMIT),--pair-limit $(CLOCK_PAIR_LIMIT)) $(if $(CLOCK_SCHEDULE),--schedule $(CLOCK_SCHEDULE)) \
	$(if $(CLOCK_MIN_LEAD),--min-lead $(CLOCK_MIN_LEAD))

.PHONY: check-clock-tree check-clock-tree-bad check-clock-tree-pairs-bad check-ir check-ir-bad check-ir-grid-bad

$(CHECK_DIR)/clock/latency_%.txt: $(CLOCK_DB) scripts/clock_latency.tcl scripts/corner_libraries.tcl
	mkdir -p $(@D)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(subst %,$*,$(CLOCK_SPEF)) CLOCK_CORNER=$* CLOCK_TABLE=$@ \
	$(PNR_CMD) scripts/clock_latency.tcl > $(@D)/latency_$*.log 2>&1 || (tail -20 $(@D)/latency_$*.log; rm -f $@; exit 1)

$(CHECK_DIR)/clock/pclk_latency_%.txt: $(CLOCK_DB) scripts/clock_latency.tcl scripts/corner_libraries.tcl
	mkdir -p $(@D)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(subst %,$*,$(CLOCK_SPEF)) CLOCK_CORNER=$* CLOCK_TABLE=$@ CLOCK_NAME=pclk \
	$(PNR_CMD) scripts/clock_latency.tcl > $(@D)/pclk_latency_$*.log 2>&1 || (tail -20 $(@D)/pclk_latency_$*.log; rm -f $@; exit 1)

# The specification sets no limit on the pclk tree, so its figures are
# reported beside the judged clk tree and fail only when unreadable.
check-clock-tree: $(CLOCK_TABLES) $(PCLK_TABLES)
	$(CHECK_CLOCK_TREE) > $(CHECK_DIR)/clock/clock_tree.rpt || (cat $(CHECK_DIR)/clock/clock_tree.rpt; exit 1)
	$(PYTHON) scripts/check_clock_tree.py $(PCLK_TABLES) --database $(CLOCK_DB) --figures-only \
	>> $(CHECK_DIR)/clock/clock_tree.rpt || (cat $(CHECK_DIR)/clock/clock_tree.rpt; exit 1)
	cat $(CHECK_DIR)/clock/clock_tree.rpt

# Limits of 0.05 ns must fail at both corners, and so must the tree with one
# register taken off it and fed from the port. The changed database has no
# extraction of its own, so its latency is read on estimated wires.
check-clock-tree-bad: $(CLOCK_TABLES)
	! $(CHECK_CLOCK_TREE) --max-skew 0.05 --max-insertion 0.05 > $(CHECK_DIR)/clock/clock_tree_bad.rpt 2>&1
	grep -q "FAIL slow: skew" $(CHECK_DIR)/clock/clock_tree_bad.rpt
	grep -q "FAIL fast: insertion delay" $(CHECK_DIR)/clock/clock_tree_bad.rpt
	mkdir -p $(CHECK_DIR)/clock_bad
	CLOCK_DB=$(CLOCK_DB) CLOCK_BAD_DB=$(CHECK_DIR)/clock_bad/off_tree.odb $(PNR_CMD) tests/cases/clock_sink_off_tree.tcl \
	> $(CHECK_DIR)/clock_bad/off_tree.log 2>&1 || (tail -20 $(CHECK_DIR)/clock_bad/off_tree.log; exit 1)
	CLOCK_DB=$(CHECK_DIR)/clock_bad/off_tree.odb CLOCK_SPEF= CLOCK_CORNER=slow \
	CLOCK_TABLE=$(CHECK_DIR)/clock_bad/latency_slow.txt $(PNR_CMD) scripts/clock_latency.tcl > $(CHECK_DIR)/clock_bad/latency_slow.log 2>&1 \
	|| (tail -20 $(CHECK_DIR)/clock_bad/latency_slow.log; exit 1)
	! $(PYTHON) scripts/check_clock_tree.py $(CHECK_DIR)/clock_bad/latency_slow.txt --corners slow \
	--max-skew $(CLOCK_MAX_SKEW) --max-insertion $(CLOCK_MAX_INSERTION) > $(CHECK_DIR)/clock_bad/clock_tree.rpt 2>&1
	grep -q "FAIL slow: skew" $(CHECK_DIR)/clock_bad/clock_tree.rpt
	@echo "check-clock-tree-bad: the tightened limits and the register off the tree fail the check as they must"

# Read slack of each macro when its BIST clock pin launches the read, from
# the timed slack and the pin pair's arrivals in the BIST mode
READ_DB   ?= $(CLOCK_DB)
READ_SPEF ?= $(subst %,slow,$(CLOCK_SPEF))
READ_SDC  ?= $(dir $(FLOW_SDC))bist.sdc

# Hold repair and hold slack by path class on the final database, at the
# fast corner with the corner's extraction. It reports and judges nothing.
HOLD_DB   ?= $(FLOW_DIR)/final.odb
HOLD_SPEF ?= $(FLOW_DIR)/final_fast.spef

.PHONY: hold-classes
hold-classes: $(CHECK_DIR)/hold_classes.txt
	cat $<

$(CHECK_DIR)/hold_classes.txt: $(HOLD_DB) scripts/hold_classes.tcl
	mkdir -p $(@D)
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_TABLE=$@ $(PNR_CMD) scripts/hold_classes.tcl \
	> $(CHECK_DIR)/hold_classes.log 2>&1 || (tail -20 $(CHECK_DIR)/hold_classes.log; rm -f $@; exit 1)

.PHONY: bist-read-slack bist-read-slack-bad
bist-read-slack: $(READ_DB) scripts/bist_read_slack.tcl
	mkdir -p $(CHECK_DIR)/clock
	status=0; \
	for corner in slow fast; do \
	  READ_DB=$(READ_DB) READ_SPEF=$(subst slow,$$corner,$(READ_SPEF)) READ_SDC=$(READ_SDC) READ_CORNER=$$corner \
	  READ_TABLE=$(CHECK_DIR)/clock/bist_read_slack_$$corner.txt \
	  $(PNR_CMD) scripts/bist_read_slack.tcl > $(CHECK_DIR)/clock/bist_read_slack_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/clock/bist_read_slack_$$corner.txt || status=1; \
	done; \
	exit $$status

# Every BIST clock pin moved 2 ns behind its functional pin must fail the
# setup of the reads
bist-read-slack-bad: $(READ_DB) scripts/bist_read_slack.tcl
	mkdir -p $(CHECK_DIR)/clock_bad
	! READ_DB=$(READ_DB) READ_SPEF=$(READ_SPEF) READ_SDC=$(READ_SDC) READ_CORNER=slow READ_BIST_SHIFT=2.0 \
	  READ_TABLE=$(CHECK_DIR)/clock_bad/bist_read_slack.txt \
	  $(PNR_CMD) scripts/bist_read_slack.tcl > $(CHECK_DIR)/clock_bad/bist_read_slack.log 2>&1
	grep -q "^# worst estimated BIST read setup slack -.*: FAIL" $(CHECK_DIR)/clock_bad/bist_read_slack.txt
	@echo "bist-read-slack-bad: BIST clock pins 2 ns late fail the read check as they must"

# A BIST clock pin moved 30 ps behind its functional pin in a copy of the
# slow table must fail the pair limit, and a schedule of 0.1 ns the lead
check-clock-tree-pairs-bad: $(CLOCK_TABLES)
	mkdir -p $(CHECK_DIR)/clock_bad
	awk '$$1 == "macro" && $$5 ~ /cap_module3[.]macro\/A_BIST_CLK$$/ { $$2 = sprintf("%.4f", $$2 + 0.030) } { print }' \
	$(CHECK_DIR)/clock/latency_slow.txt > $(CHECK_DIR)/clock_bad/latency_slow_pair.txt
	! $(PYTHON) scripts/check_clock_tree.py $(CHECK_DIR)/clock_bad/latency_slow_pair.txt $(CHECK_DIR)/clock/latency_fast.txt \
	--max-skew $(CLOCK_MAX_SKEW) --max-insertion $(CLOCK_MAX_INSERTION) --pair-limit 0.020 \
	> $(CHECK_DIR)/clock_bad/pair.rpt 2>&1
	test "$$(grep -c '^FAIL slow: .* over 0.020 ns' $(CHECK_DIR)/clock_bad/pair.rpt)" = 1
	grep -q "^FAIL slow: u_capture_store.cap_module3.macro A_BIST_CLK" $(CHECK_DIR)/clock_bad/pair.rpt
	! $(PYTHON) scripts/check_clock_tree.py $(CLOCK_TABLES) --max-skew $(CLOCK_MAX_SKEW) \
	--max-insertion $(CLOCK_MAX_INSERTION) --lead 0.1 > $(CHECK_DIR)/clock_bad/lead.rpt 2>&1
	grep -q "^FAIL slow: .*/A_CLK lead .* scheduled 0.100 ns" $(CHECK_DIR)/clock_bad/lead.rpt
	@echo "check-clock-tree-pairs-bad: the late BIST pin and the short schedule fail the check as they must"

$(IR_WORK)/netlist.v: $(IR_DB) scripts/ir_netlist.tcl scripts/corner_libraries.tcl
	mkdir -p $(@D)
	IR_DB=$(IR_DB) IR_NETLIST=$@ $(PNR_CMD) scripts/ir_netlist.tcl > $(@D)/netlist.log 2>&1 \
	|| (tail -20 $(@D)/netlist.log; exit 1)

# Power virus on the layout's own netlist
$(IR_WORK)/virus.vcd: $(IR_WORK)/netlist.v $(BENCH_SOURCES) $(VIRUS_CASE)
	$(ACTIVITY_HOOK) $@ $(IR_WORK)/virus.log $(BENCH_SOURCES) $< +test=virus $(BENCH_ARGS) \
	|| (tail -20 $(IR_WORK)/virus.log; rm -f $@; exit 1)

define run_ir
	IR_DB=$(1) IR_VCD=$(IR_WORK)/virus.vcd IR_SIM_LOG=$(IR_WORK)/virus.log IR_DIR=$(2) IR_SCALE=$(IR_SCALE) \
	IR_SPEF=$(IR_SPEF) $(PNR_CMD) scripts/ir_map.tcl > $(2)/ir_map.log 2>&1 || (tail -20 $(2)/ir_map.log; exit 1)
endef

IR_REPORT = $(PYTHON) scripts/ir_report.py --limit-mv $(IR_LIMIT_MV) --hot-mv $(IR_HOT_MV)

check-ir: $(IR_WORK)/virus.vcd scripts/ir_map.tcl
	$(call run_ir,$(IR_DB),$(IR_WORK))
	$(IR_REPORT) $(IR_WORK) --figures $(IR_FIGURES) > $(IR_WORK)/ir.rpt || (cat $(IR_WORK)/ir.rpt; exit 1)
	cat $(IR_WORK)/ir.rpt

# Power and drop of the BIST run on the same layout (the design review, DR-14
# and SG-7): over the whole run, and over the window of each macro group,
# which the BIST wrapper bench prints from the macros' BIST_EN pins. Each
# window runs at full rate, so it is solved at the virus's scale of its own
# power against the same drop limit.
BIST_WORK   := $(CHECK_DIR)/ir_bist
BIST_GROUPS := 1 2 3
BIST_SCOPE  := bist_fault_tb/bench/dut

$(BIST_WORK)/bist.vcd: $(IR_WORK)/netlist.v $(BENCH_SOURCES) $(BIST_FAULT_TB)
	ACTIVITY_TOP=bist_fault_tb $(ACTIVITY_HOOK) $@ $(BIST_WORK)/bist.log $(BENCH_SOURCES) $(BIST_FAULT_TB) $< \
	+test=bist +define+BIST_NETLIST $(BENCH_ARGS) || (tail -20 $(BIST_WORK)/bist.log; rm -f $@; exit 1)

# Macros of each group, as the march runs them
BIST_GROUP1 := u_capture_store.cap_module[0-3].macro
BIST_GROUP2 := u_capture_store.cap_module[4-7].macro u_capture_store.cap_combined.macro
BIST_GROUP3 := u_equation_store.* u_coefficient_store.*

# Window, folder
define run_bist_ir
	mkdir -p $(2)
	IR_DB=$(IR_DB) IR_VCD=$(BIST_WORK)/bist.vcd IR_SIM_LOG=$(BIST_WORK)/bist.log IR_DIR=$(2) IR_SCALE=$(IR_SCALE) \
	IR_WORKLOAD=bist IR_WINDOW=$(1) IR_VCD_SCOPE=$(BIST_SCOPE) IR_SPEF=$(IR_SPEF) \
	$(PNR_CMD) scripts/ir_map.tcl > $(2)/ir_map.log 2>&1 || (tail -20 $(2)/ir_map.log; exit 1)
	$(IR_REPORT) $(2) --figures $(2) > $(2)/ir.rpt || (cat $(2)/ir.rpt; exit 1)
endef

$(BIST_WORK)/ir.rpt: $(BIST_WORK)/bist.vcd scripts/ir_map.tcl scripts/macro_power.py
	$(call run_bist_ir,bist,$(BIST_WORK))

$(BIST_WORK)/group%/ir.rpt: $(BIST_WORK)/bist.vcd scripts/ir_map.tcl scripts/macro_power.py
	$(call run_bist_ir,bist_group$*,$(BIST_WORK)/group$*)

# Every macro outside the running group must draw only its leakage and the
# energy of its toggling input pins, with no clock-pin energy
.PHONY: bist-power
bist-power: $(BIST_WORK)/ir.rpt $(foreach group,$(BIST_GROUPS),$(BIST_WORK)/group$(group)/ir.rpt)
	cat $(BIST_WORK)/ir.rpt
	grep -H -E "window|bist power mW|worst drop mV" $(foreach group,$(BIST_GROUPS),$(BIST_WORK)/group$(group)/ir.rpt)
	$(PYTHON) scripts/check_power_method.py idle \
	  $(foreach group,$(BIST_GROUPS),--window $(BIST_WORK)/group$(group) "$(BIST_GROUP$(group))") \
	  > $(BIST_WORK)/idle.rpt || (cat $(BIST_WORK)/idle.rpt; exit 1)
	cat $(BIST_WORK)/idle.rpt

# The grade's layout without its spine straps must fail the drop of the BIST
# group that runs the equation memories, beside equation_module0
BIST_BAD       := $(CHECK_DIR)/ir_bist_bad
BIST_BAD_GROUP := 3

.PHONY: bist-power-bad
bist-power-bad: $(BIST_WORK)/bist.vcd
	rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	IR_DB=$(IR_DB) IR_BAD_DB=$(BIST_BAD)/no_spine_straps.odb SPINE_SETTINGS=$(FLOW_SCRIPTS)/settings.tcl \
	$(PNR_CMD) tests/cases/no_spine_straps.tcl > $(BIST_BAD)/no_spine_straps.log 2>&1 \
	|| (tail -20 $(BIST_BAD)/no_spine_straps.log; exit 1)
	IR_DB=$(BIST_BAD)/no_spine_straps.odb IR_VCD=$(BIST_WORK)/bist.vcd IR_SIM_LOG=$(BIST_WORK)/bist.log \
	IR_DIR=$(BIST_BAD) IR_SCALE=$(IR_SCALE) IR_WORKLOAD=bist IR_WINDOW=bist_group$(BIST_BAD_GROUP) \
	IR_VCD_SCOPE=$(BIST_SCOPE) IR_SPEF=$(IR_SPEF) $(PNR_CMD) scripts/ir_map.tcl > $(BIST_BAD)/ir_map.log 2>&1 \
	|| (tail -20 $(BIST_BAD)/ir_map.log; exit 1)
	! $(IR_REPORT) $(BIST_BAD) > $(BIST_BAD)/ir.rpt 2>&1
	grep -q "^FAIL VSS: worst drop" $(BIST_BAD)/ir.rpt
	sed -n '/^Rail VSS/,/^Hot/p' $(BIST_BAD)/ir.rpt | grep -A1 "drop mV  *x um" | grep -q "equation_module0"
	$(EXPECTED_LINES) -E "worst drop mV|^FAIL" $(BIST_BAD)/ir.rpt
	@echo "bist-power-bad: without the spine straps the group $(BIST_BAD_GROUP) drop fails beside equation_module0"

# The same BIST window of the heaviest group on the layout fed at one tap a
# rail must fail on both rails. A layout with no cell on the spine's short
# rails keeps its drop without the spine straps, so this is its bad input.
BIST_TAP_BAD       := $(CHECK_DIR)/ir_bist_tap_bad
BIST_TAP_BAD_GROUP := 2

.PHONY: bist-power-tap-bad
bist-power-tap-bad: $(BIST_WORK)/bist.vcd
	rm -rf $(BIST_TAP_BAD) && mkdir -p $(BIST_TAP_BAD)
	IR_DB=$(IR_DB) IR_BAD_DB=$(BIST_TAP_BAD)/one_tap.odb $(PNR_CMD) tests/cases/one_tap.tcl \
	> $(BIST_TAP_BAD)/one_tap.log 2>&1 || (tail -20 $(BIST_TAP_BAD)/one_tap.log; exit 1)
	IR_DB=$(BIST_TAP_BAD)/one_tap.odb IR_VCD=$(BIST_WORK)/bist.vcd IR_SIM_LOG=$(BIST_WORK)/bist.log \
	IR_DIR=$(BIST_TAP_BAD) IR_SCALE=$(IR_SCALE) IR_WORKLOAD=bist IR_WINDOW=bist_group$(BIST_TAP_BAD_GROUP) \
	IR_VCD_SCOPE=$(BIST_SCOPE) IR_SPEF=$(IR_SPEF) $(PNR_CMD) scripts/ir_map.tcl > $(BIST_TAP_BAD)/ir_map.log 2>&1 \
	|| (tail -20 $(BIST_TAP_BAD)/ir_map.log; exit 1)
	! $(IR_REPORT) $(BIST_TAP_BAD) > $(BIST_TAP_BAD)/ir.rpt 2>&1
	grep -q "^FAIL VDD: worst drop" $(BIST_TAP_BAD)/ir.rpt
	grep -q "^FAIL VSS: worst drop" $(BIST_TAP_BAD)/ir.rpt
	$(EXPECTED_LINES) -E "worst drop mV|^FAIL" $(BIST_TAP_BAD)/ir.rpt
	@echo "bist-power-tap-bad: group $(BIST_TAP_BAD_GROUP) fed at one tap a rail fails the drop check as it must"

# The power method on cases with a known answer: each window of the virus
# and of the BIST run must draw the mean of its two halves within 1%, and the
# timer's own figure, which weighs the macros' clock-pin energy by the
# product of pin shares, must miss that on the BIST run.
METHOD_WORK := $(CHECK_DIR)/power_method

# Dump, log, workload, window, scope, part, folder
define run_power
	mkdir -p $(7)
	IR_DB=$(IR_DB) IR_VCD=$(1) IR_SIM_LOG=$(2) IR_DIR=$(7) IR_SCALE=1.0 IR_WORKLOAD=$(3) IR_WINDOW=$(4) \
	IR_VCD_SCOPE=$(5) IR_WINDOW_PART=$(6) IR_SPEF=$(IR_SPEF) IR_POWER_ONLY=1 \
	$(PNR_CMD) scripts/ir_map.tcl > $(7)/ir_map.log 2>&1 || (tail -20 $(7)/ir_map.log; exit 1)
endef

$(METHOD_WORK)/virus_%/ir_summary.txt: $(IR_WORK)/virus.vcd scripts/ir_map.tcl scripts/macro_power.py
	$(call run_power,$(IR_WORK)/virus.vcd,$(IR_WORK)/virus.log,virus,virus,,$(subst _,/,$(subst whole,,$(subst half,,$*))),$(@D))

$(METHOD_WORK)/bist_%/ir_summary.txt: $(BIST_WORK)/bist.vcd scripts/ir_map.tcl scripts/macro_power.py
	$(call run_power,$(BIST_WORK)/bist.vcd,$(BIST_WORK)/bist.log,bist,bist,$(BIST_SCOPE),$(subst _,/,$(subst whole,,$(subst half,,$*))),$(@D))

METHOD_RUNS := $(foreach run,virus bist,$(foreach part,whole half1_2 half2_2,$(METHOD_WORK)/$(run)_$(part)/ir_summary.txt))

.PHONY: check-power-method check-power-method-bad
check-power-method: $(METHOD_RUNS)
	status=0; \
	for run in virus bist; do \
	  $(PYTHON) scripts/check_power_method.py split $(METHOD_WORK)/$${run}_whole $(METHOD_WORK)/$${run}_half1_2 \
	    $(METHOD_WORK)/$${run}_half2_2 || status=1; \
	done; exit $$status

# The idle check must also fail on the first group's window when the second
# group is named as the running one
check-power-method-bad: $(METHOD_RUNS) $(BIST_WORK)/group1/ir.rpt
	! $(PYTHON) scripts/check_power_method.py split $(METHOD_WORK)/bist_whole $(METHOD_WORK)/bist_half1_2 \
	  $(METHOD_WORK)/bist_half2_2 --figure analysis_power_mw > $(METHOD_WORK)/timer_alone.log 2>&1
	$(EXPECTED_LINES) "^FAIL  design (analysis_power_mw)" $(METHOD_WORK)/timer_alone.log
	! $(PYTHON) scripts/check_power_method.py idle --window $(BIST_WORK)/group1 "$(BIST_GROUP2)" \
	  > $(METHOD_WORK)/wrong_group.log 2>&1
	$(EXPECTED_LINES) "FAIL  u_capture_store.cap_module0.macro: clock pins" $(METHOD_WORK)/wrong_group.log
	@echo "check-power-method-bad: the timer's own figure and the wrong group fail as they must"

# The same layout fed at one tap a rail must fail
check-ir-bad: $(IR_WORK)/virus.vcd scripts/ir_map.tcl
	mkdir -p $(CHECK_DIR)/ir_bad
	IR_DB=$(IR_DB) IR_BAD_DB=$(CHECK_DIR)/ir_bad/one_tap.odb $(PNR_CMD) tests/cases/one_tap.tcl \
	> $(CHECK_DIR)/ir_bad/one_tap.log 2>&1 || (tail -20 $(CHECK_DIR)/ir_bad/one_tap.log; exit 1)
	$(call run_ir,$(CHECK_DIR)/ir_bad/one_tap.odb,$(CHECK_DIR)/ir_bad)
	! $(IR_REPORT) $(CHECK_DIR)/ir_bad --figures $(CHECK_DIR)/ir_bad > $(CHECK_DIR)/ir_bad/ir.rpt 2>&1
	grep -q "FAIL VDD: worst drop" $(CHECK_DIR)/ir_bad/ir.rpt
	grep -q "FAIL VSS: worst drop" $(CHECK_DIR)/ir_bad/ir.rpt
	@echo "check-ir-bad: one tap a rail fails the check as it must"

# The same analysis with one cell's pin taken out of the VDD voltage table
# must fail as power off the grid
IR_GRID_BAD := $(CHECK_DIR)/ir_grid_bad

check-ir-grid-bad: $(IR_WORK)/ir_summary.txt
	rm -rf $(IR_GRID_BAD) && mkdir -p $(IR_GRID_BAD)
	cp $(addprefix $(IR_WORK)/,ir_summary.txt outline.txt instance_power.txt vss_voltage.csv) $(IR_GRID_BAD)/
	awk -F, 'NR == 2 { dropped = $$1 } NR == 1 || $$1 != dropped' $(IR_WORK)/vdd_voltage.csv > $(IR_GRID_BAD)/vdd_voltage.csv
	! $(IR_REPORT) $(IR_GRID_BAD) > $(IR_GRID_BAD)/ir.rpt 2>&1
	grep -q "FAIL VDD: 1 instances with power are off the grid" $(IR_GRID_BAD)/ir.rpt
	@echo "check-ir-grid-bad: a cell off the VDD grid fails the check as it must"

# ----------------------------------------------------------------------------
# BIST fault runs
# ----------------------------------------------------------------------------
# The bench's bist run under a wrapper that plants one memory fault a run.
# A case is the fault's name and the BIST_FAIL bit of its macro, which must be
# the only bit set. The wrapper reaches into the design, so the sign-off runs
# never include it. In the summary, s4 stands for march element 4 with the
# solid background and c4 for the same element with the checkerboard.
.PHONY: check-bist-faults check-bist-faults-bad bist-groups

BIST_FAULT_DIR     ?= $(CHECK_DIR)/bist_faults
BIST_FAULT_BENCH   := $(BENCH_SOURCES) $(BIST_FAULT_TB)
BIST_FAULT_RUN      = $(SIM_RUN) bist_fault_tb $(1)/sources.f $(1) +test=bist $(BENCH_ARGS)
BIST_GROUP_NETLIST ?= $(IR_WORK)/netlist.v
BIST_FAULT_CASES   ?= output_stuck0_cap_module5:5 \
                      output_stuck1_cap_combined:8 \
                      output_stuck0_coefficients:12 \
                      cell_stuck1_equation_module1:10 \
                      cell_flip_cap_module2:2 \
                      coupling_down_cap_module0:0 \
                      coupling_same_bit_equation_combiner:11 \
                      coupling_same_bit_odd_equation_module0:9

check-bist-faults: $(RTL_SOURCES) $(BIST_FAULT_BENCH)
	rm -rf $(BIST_FAULT_DIR)/rtl && mkdir -p $(BIST_FAULT_DIR)/rtl
	printf '%s\n' $(RTL_SOURCES) $(BIST_FAULT_BENCH) $(SIM_MODELS) > $(BIST_FAULT_DIR)/rtl/sources.f
	@status=0; \
	printf '%-39s %-4s %-56s %-24s %s\n' case bit "first flagged" "elements flagged" result; \
	for case in $(BIST_FAULT_CASES); do \
	  name=$${case%:*}; bit=$${case#*:}; log=$(BIST_FAULT_DIR)/rtl/$$name.log; \
	  $(call BIST_FAULT_RUN,$(BIST_FAULT_DIR)/rtl) +fault=$$name +bist_expect_fail=$$(printf '%x' $$((1 << bit))) \
	    > $$log 2>&1 \
	  && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR' $$log \
	  && test "$$(grep -c '^BIST macro .* FAIL$$' $$log)" = 1 && grep -q "^BIST macro $$bit .* FAIL$$" $$log \
	  && test "$$(grep -c '^FIGURE bist_group[123]_[a-z]*_ns ' $$log)" = 6 \
	  && result=PASS || { result=FAIL; status=1; }; \
	  printf '%-39s %-4s %-56s %-24s %s\n' $$name $$bit \
	    "$$(sed -n 's/^BIST first mismatch of .* ns: //p' $$log | head -1)" \
	    "$$(sed -n 's/^BIST mismatches of [^:]*: \(.\)[a-z]* background, element \(.\).*/\1\2/p' $$log | xargs)" \
	    $$result; \
	done; \
	echo "check-bist-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The stuck output of cap_module5 judged against the bit of cap_module4 and
# against a clean result, and the same-bit coupling fault held to descending
# elements, must each fail the run
check-bist-faults-bad: $(RTL_SOURCES) $(BIST_FAULT_BENCH)
	rm -rf $(BIST_FAULT_DIR)/bad && mkdir -p $(BIST_FAULT_DIR)/bad
	printf '%s\n' $(RTL_SOURCES) $(BIST_FAULT_BENCH) $(SIM_MODELS) > $(BIST_FAULT_DIR)/bad/sources.f
	! $(call BIST_FAULT_RUN,$(BIST_FAULT_DIR)/bad) +fault=output_stuck0_cap_module5 +bist_expect_fail=10 \
		> $(BIST_FAULT_DIR)/bad/other_bit.log 2>&1
	$(EXPECTED_LINES) 'BIST_FAIL after BIST: read 0x00000020, expected 0x00000010' $(BIST_FAULT_DIR)/bad/other_bit.log
	! $(call BIST_FAULT_RUN,$(BIST_FAULT_DIR)/bad) +fault=output_stuck0_cap_module5 +bist_expect_fail=0 \
		> $(BIST_FAULT_DIR)/bad/clean.log 2>&1
	$(EXPECTED_LINES) 'BIST_FAIL after BIST: read 0x00000020, expected 0x00000000' $(BIST_FAULT_DIR)/bad/clean.log
	! $(call BIST_FAULT_RUN,$(BIST_FAULT_DIR)/bad) +fault=coupling_same_bit_equation_combiner +bist_expect_fail=800 \
		+descending_only > $(BIST_FAULT_DIR)/bad/ascending.log 2>&1
	$(EXPECTED_LINES) 'an ascending element .* flagged the fault' $(BIST_FAULT_DIR)/bad/ascending.log
	@echo "check-bist-faults-bad: the wrong expectations and the ascending find fail the runs as they must"

# The fault-free march on the layout's netlist, for the group windows
bist-groups: $(BIST_GROUP_NETLIST) $(BIST_FAULT_BENCH)
	rm -rf $(BIST_FAULT_DIR)/netlist && mkdir -p $(BIST_FAULT_DIR)/netlist
	printf '%s\n' $(BIST_GROUP_NETLIST) $(BIST_FAULT_BENCH) $(SIM_MODELS) > $(BIST_FAULT_DIR)/netlist/sources.f
	$(call BIST_FAULT_RUN,$(BIST_FAULT_DIR)/netlist) +define+BIST_NETLIST > $(BIST_FAULT_DIR)/netlist/bist.log 2>&1 \
	|| (tail -20 $(BIST_FAULT_DIR)/netlist/bist.log; exit 1)
	grep -qx 'BENCH PASS' $(BIST_FAULT_DIR)/netlist/bist.log
	! grep '^ERROR' $(BIST_FAULT_DIR)/netlist/bist.log
	test "$$(grep -c '^FIGURE bist_group[123]_[a-z]*_ns ' $(BIST_FAULT_DIR)/netlist/bist.log)" = 6
	grep -E '^(WINDOW bist_|FIGURE bist_group|BIST macro )' $(BIST_FAULT_DIR)/netlist/bist.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of every landing: the model's self-test, the bench, its
# coverage and its mutants under sign-off, the same for the patched bench and
# RTL of release 1.2, the flow through stitching with its
# equivalence proof and floorplan check, the early sign-off of the placed
# design, and the scan and reset simulations, each with the bad input it must
# fail on.
CI_OUT := $(BUILD)/signoff/ci

.PHONY: ci cases model-check ci-function ci-eco-function ci-early

cases:
	$(PYTHON) model/generate_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/generate_cases.py --check

ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)

# The patched testbench on the patched RTL of release 1.2
ci-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)_eco

ci-early: $(FLOW_DIR)/06_detail_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/06_detail_place.def

ci: model-check ci-function ci-eco-function eco-mutants eco-mutants-bad flow-ci ci-early check-scan check-scan-bad check-reset-x check-reset-x-bad

# ----------------------------------------------------------------------------
# Release 1.2: the CR-1 ECO
# ----------------------------------------------------------------------------
include eco/cr1.mk

# ----------------------------------------------------------------------------
# Release 1.3: the 150 MHz speed grade
# ----------------------------------------------------------------------------
include grade150/grade.mk

# ----------------------------------------------------------------------------
# Release 1.4: the compact outline
# ----------------------------------------------------------------------------
include compact/compact.mk

# ----------------------------------------------------------------------------
# Release 1.5: the 512-sample derivative
# ----------------------------------------------------------------------------
include deep512/deep.mk

# ----------------------------------------------------------------------------
# Releases 1.2.1 to 1.5.1: PS-1 on every product
# ----------------------------------------------------------------------------
include ps1/ps1.mk

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(FLOW_DIR)

# ============================================================================
# ps1.mk
# Build targets of the PS-1 metal-only ECOs
# ============================================================================

# PS-1 mends PSTATUS bit 1 in every product: releases 1.2.1, 1.3.1, 1.4.1 and
# 1.5.1 are the routed databases of 1.2, 1.3, 1.4 and 1.5 with the mend wired
# from spare cells in metal. The mended RTL and testbench are copies with the
# PS-1 patches applied after the earlier ones, and each release keeps its
# start database, edit table and sign-off configuration.
PS1_DIR      := build/ps1
PS1_RELEASES := 1.2 1.3 1.4 1.5
PS1_PATCHES  := ps1/rtl.patch ps1/tb.patch
PS1_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: ps1-sources ps1-edits ps1-edits-check

# ----------------------------------------------------------------------------
# Mended RTL and testbench
# ----------------------------------------------------------------------------
# The 135 MHz RTL serves 1.2, 1.3 and 1.4. The derivative's RTL takes the
# mend after its own patch, and its testbench is the derivative's.
PS1_SRC      := $(PS1_DIR)/src
PS1_SRC_512  := $(PS1_DIR)/src512
PS1_RTL_FILES := $(sort $(wildcard rtl/*.sv))
PS1_RTL      := $(addprefix $(PS1_SRC)/,$(PS1_RTL_FILES))
PS1_RTL_512  := $(addprefix $(PS1_SRC_512)/,$(DEEP_RTL_FILES))

ps1-sources: $(PS1_SRC)/sources.done $(PS1_SRC_512)/sources.done

$(PS1_SRC)/sources.stamp: FORCE
	$(call stamp,$(PS1_RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCHES) $(PS1_PATCHES))

$(PS1_SRC)/sources.done: $(PS1_SRC)/sources.stamp
	rm -rf $(PS1_SRC)/rtl $(PS1_SRC)/tb
	mkdir -p $(PS1_SRC)/rtl $(PS1_SRC)/tb
	cp $(PS1_RTL_FILES) $(PS1_SRC)/rtl/
	cp $(ECO_TB_FILES) $(PS1_SRC)/tb/
	for patch in $(ECO_PATCHES) $(PS1_PATCHES); do patch -s -p1 -d $(PS1_SRC) < $$patch || exit 1; done
	touch $@

$(PS1_SRC_512)/sources.stamp: FORCE
	$(call stamp,$(PS1_RTL_FILES) eco/rtl.patch deep512/rtl.patch ps1/rtl.patch)

$(PS1_SRC_512)/sources.done: $(PS1_SRC_512)/sources.stamp
	rm -rf $(PS1_SRC_512)/rtl
	mkdir -p $(PS1_SRC_512)/rtl
	cp $(PS1_RTL_FILES) $(PS1_SRC_512)/rtl/
	for patch in eco/rtl.patch deep512/rtl.patch ps1/rtl.patch; do patch -s -p1 -d $(PS1_SRC_512) < $$patch || exit 1; done
	rm -f $(PS1_SRC_512)/rtl/sram_1p_256x32.sv
	touch $@

$(PS1_RTL): $(PS1_SRC)/sources.done
$(PS1_RTL_512): $(PS1_SRC_512)/sources.done

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
# Start database, its flow folder and layout scripts, constraints, SRAM
# masters and the make arguments of its own checks, for each release
PS1_START_DIR_1.2 := $(ECO_DIR)
PS1_FLOW_DIR_1.2  := $(FLOW_DIR)
PS1_SCRIPTS_1.2   := flow
PS1_SDC_1.2       := constraints/flow.sdc
PS1_RTL_1.2       := $(PS1_RTL)
PS1_SOURCES_1.2   := $(PS1_SRC)/sources.done
PS1_CHAINS_1.2    := $(ECO_DIR)/scan_chains.txt
PS1_MASTERS_1.2   := $(SRAM_MASTERS)
PS1_ENV_1.2       :=

PS1_START_DIR_1.3 := $(GRADE_FLOW_DIR)
PS1_FLOW_DIR_1.3  := $(GRADE_FLOW_DIR)
PS1_SCRIPTS_1.3   := $(GRADE_COPY)/flow
PS1_SDC_1.3       := $(GRADE_COPY)/constraints/flow.sdc
PS1_RTL_1.3       := $(PS1_RTL)
PS1_SOURCES_1.3   := $(PS1_SRC)/sources.done $(GRADE_COPY)/sources.done
PS1_CHAINS_1.3    := $(GRADE_FLOW_DIR)/scan_chains.txt
PS1_MASTERS_1.3   := $(SRAM_MASTERS)
PS1_ENV_1.3       :=

PS1_START_DIR_1.4 := $(COMPACT_FLOW_DIR)
PS1_FLOW_DIR_1.4  := $(COMPACT_FLOW_DIR)
PS1_SCRIPTS_1.4   := $(COMPACT_COPY)/flow
PS1_SDC_1.4       := $(COMPACT_COPY)/constraints/flow.sdc
PS1_RTL_1.4       := $(PS1_RTL)
PS1_SOURCES_1.4   := $(PS1_SRC)/sources.done $(COMPACT_COPY)/sources.done
PS1_CHAINS_1.4    := $(COMPACT_FLOW_DIR)/scan_chains.txt
PS1_MASTERS_1.4   := $(SRAM_MASTERS)
PS1_ENV_1.4       :=

PS1_START_DIR_1.5 := $(DEEP_FLOW_DIR)
PS1_FLOW_DIR_1.5  := $(DEEP_FLOW_DIR)
PS1_SCRIPTS_1.5   := $(DEEP_COPY)/flow
PS1_SDC_1.5       := $(DEEP_COPY)/constraints/flow.sdc
PS1_RTL_1.5       := $(PS1_RTL_512)
PS1_SOURCES_1.5   := $(PS1_SRC_512)/sources.done $(DEEP_DIR)/sources.done $(DEEP_COPY)/sources.done
PS1_CHAINS_1.5    := $(DEEP_FLOW_DIR)/scan_chains.txt
PS1_MASTERS_1.5   := $(DEEP_MASTERS)
PS1_ENV_1.5       := SCRIPT_SETTINGS=$(DEEP_COPY)/flow/settings.tcl

# Stamp of the stage that wrote each start database
PS1_START_STAMP_1.2 := $(ECO_DIR)/final.stamp
PS1_START_STAMP_1.3 := $(GRADE_FLOW_DIR)/12_final.stamp
PS1_START_STAMP_1.4 := $(COMPACT_FLOW_DIR)/12_final.stamp
PS1_START_STAMP_1.5 := $(DEEP_FLOW_DIR)/12_final.stamp

# Make target that builds each start database
PS1_START_MAKE_1.2 := eco-gds
PS1_START_MAKE_1.3 := grade-gds
PS1_START_MAKE_1.4 := compact-gds
PS1_START_MAKE_1.5 := deep-gds

# ----------------------------------------------------------------------------
# Edit tables
# ----------------------------------------------------------------------------
# Written from each start design by ps1/edits.py and committed. The check
# of a release builds its start database, writes its table again and
# compares, so that it reads no other release's database.
define ps1_edits
	$(PYTHON) ps1/edits.py --def $(PS1_START_DIR_$(1))/final.def --lef $(PS1_CELL_LEF) --release $(1) --out $(2)

endef

ps1-edits:
	$(foreach release,$(PS1_RELEASES),$(call ps1_edits,$(release),ps1/edits_$(release).txt))

define ps1_edits_check
.PHONY: ps1-edits-check-$(1)

ps1-edits-check-$(1): ps1-start-$(1)
	mkdir -p $(PS1_DIR)/edits
	$(call ps1_edits,$(1),$(PS1_DIR)/edits/edits_$(1).txt)
	diff -I '^# edits_' ps1/edits_$(1).txt $(PS1_DIR)/edits/edits_$(1).txt
	@echo "ps1-edits-check-$(1): the committed edit table is the one that the start database of $(1) gives"
endef
$(foreach release,$(PS1_RELEASES),$(eval $(call ps1_edits_check,$(release))))

ps1-edits-check: $(foreach release,$(PS1_RELEASES),ps1-edits-check-$(release))

# ----------------------------------------------------------------------------
# ECO stages of one release
# ----------------------------------------------------------------------------
# Synthesis of the mended RTL as the release's netlist was synthesized, the
# edit, the route of the changed nets with every other wire held, the splice,
# the final database with its timing, and the GDS
define ps1_release
PS1_OUT_$(1) := $(PS1_DIR)/$(1)
PS1_ECO_ENV_$(1) = ECO_DIR=$(PS1_DIR)/$(1) ECO_NAME=ps1 ECO_EDITS=ps1/edits_$(1).txt ECO_START_RELEASE=$(1) \
	ECO_START_DB=$(PS1_START_DIR_$(1))/final.odb ECO_START_DIGEST=ps1/start_$(1).sha256 \
	ECO_FLOW_SCRIPTS=$(PS1_SCRIPTS_$(1)) FLOW_DIR=$(PS1_FLOW_DIR_$(1)) FLOW_SDC=$(PS1_SDC_$(1)) \
	SRAM_MASTERS="$(PS1_MASTERS_$(1))" $(PS1_ENV_$(1))

$(PS1_DIR)/$(1)/synth.stamp: FORCE $(PS1_SOURCES_$(1))
	$$(call stamp,$(PS1_RTL_$(1)) $(PS1_SDC_$(1)) $(SYNTH_SCRIPT))

$(PS1_DIR)/$(1)/synth.v: $(PS1_DIR)/$(1)/synth.stamp
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(PS1_RTL_$(1))" SYNTH_SDC=$(PS1_SDC_$(1)) SRAM_MASTERS="$(PS1_MASTERS_$(1))" \
	SYNTH_OUT=$(PS1_DIR)/$(1)/synth SYNTH_NETLIST=$$@ \
	$(SYNTH_CMD) > $(PS1_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(PS1_DIR)/$(1)/synth.log; exit 1)

$(PS1_DIR)/$(1)/edit.stamp: FORCE
	$$(call stamp,eco/common.tcl eco/edit.tcl ps1/edits_$(1).txt ps1/start_$(1).sha256 $(PS1_START_STAMP_$(1)))

$(PS1_DIR)/$(1)/ps1_edit.def: $(PS1_DIR)/$(1)/edit.stamp
	mkdir -p $(PS1_DIR)/$(1)
	$$(PS1_ECO_ENV_$(1)) $$(PNR_CMD) eco/edit.tcl > $(PS1_DIR)/$(1)/edit.log 2>&1 \
	|| (tail -20 $(PS1_DIR)/$(1)/edit.log; exit 1)

$(PS1_DIR)/$(1)/route.stamp: FORCE $(PS1_DIR)/$(1)/edit.stamp
	$$(call stamp,eco/route.tcl eco/splice.py $(PS1_DIR)/$(1)/edit.stamp)

$(PS1_DIR)/$(1)/ps1_routed.def: $(PS1_DIR)/$(1)/route.stamp $(PS1_DIR)/$(1)/ps1_edit.def
	$$(PS1_ECO_ENV_$(1)) $$(PNR_CMD) eco/route.tcl > $(PS1_DIR)/$(1)/route.log 2>&1 \
	|| (tail -20 $(PS1_DIR)/$(1)/route.log; exit 1)
	$(PYTHON) eco/splice.py $(PS1_DIR)/$(1)/ps1_edit.def $(PS1_DIR)/$(1)/ps1_route.def $(PS1_DIR)/$(1)/ps1_nets.txt $$@

$(PS1_DIR)/$(1)/final.stamp: FORCE $(PS1_DIR)/$(1)/route.stamp
	$$(call stamp,eco/final.tcl $(PS1_DIR)/$(1)/route.stamp)

$(PS1_DIR)/$(1)/final.odb: $(PS1_DIR)/$(1)/final.stamp $(PS1_DIR)/$(1)/ps1_routed.def
	$$(PS1_ECO_ENV_$(1)) $$(PNR_CMD) eco/final.tcl > $(PS1_DIR)/$(1)/final.log 2>&1 \
	|| (tail -20 $(PS1_DIR)/$(1)/final.log; exit 1)
	cp $(PS1_CHAINS_$(1)) $(PS1_DIR)/$(1)/scan_chains.txt

$(PS1_DIR)/$(1)/final.def $(PS1_DIR)/$(1)/final.v $(PS1_DIR)/$(1)/final.spef: $(PS1_DIR)/$(1)/final.odb

$(PS1_DIR)/$(1)/final.gds: $(PS1_DIR)/$(1)/final.odb
	$(KLAYOUT) -zz -r $(PS1_SCRIPTS_$(1))/merge_gds.py -rd def_file=$(PS1_DIR)/$(1)/final.def -rd gds_file=$$@ \
	> $(PS1_DIR)/$(1)/merge_gds.log 2>&1 || (tail -20 $(PS1_DIR)/$(1)/merge_gds.log; rm -f $$@; exit 1)

.PHONY: ps1-$(1) ps1-start-$(1) ps1-equiv-$(1) ps1-paths-$(1) ps1-paths-bad-$(1) ps1-start-bad-$(1) ps1-mask-list-$(1)

# The start database by its own flow, then the ECO
ps1-start-$(1):
	$(MAKE) $(PS1_START_MAKE_$(1))

ps1-$(1): ps1-start-$(1) $(PS1_SOURCES_$(1))
	$(MAKE) $(PS1_DIR)/$(1)/final.gds $(PS1_DIR)/$(1)/synth.v

# The ECO netlist proved equal to the mended RTL
ps1-equiv-$(1): $(PS1_DIR)/$(1)/final.odb $(PS1_SOURCES_$(1))
	SRAM_MASTERS="$(PS1_MASTERS_$(1))" $(EQUIV_HOOK) $(PS1_DIR)/$(1)/final.v $(PS1_DIR)/$(1)/equiv $(PS1_RTL_$(1)) \
	> $(PS1_DIR)/$(1)/equiv.log 2>&1 \
	|| (tail -20 $(PS1_DIR)/$(1)/equiv.log; exit 1)
	tail -1 $(PS1_DIR)/$(1)/equiv.log

# Setup and hold through the new nets at both corners in every mode
ps1-paths-$(1): $(PS1_DIR)/$(1)/final.odb ps1/paths.tcl eco/slack.tcl
	printf '# %-5s %-5s %-22s %8s %8s\n' mode corner net setup_ns hold_ns > $(PS1_DIR)/$(1)/paths.txt
	for mode in func bist shift; do \
	  $$(PS1_ECO_ENV_$(1)) PS1_MODE=$$$$mode PS1_PATH_TABLE=$(PS1_DIR)/$(1)/paths.txt PS1_SDC_DIR=$(dir $(PS1_SDC_$(1))) \
	  $$(PNR_CMD) ps1/paths.tcl > $(PS1_DIR)/$(1)/paths_$$$$mode.log 2>&1 \
	  || (tail -20 $(PS1_DIR)/$(1)/paths_$$$$mode.log; exit 1) || exit 1; \
	done
	cat $(PS1_DIR)/$(1)/paths.txt
	test "$$$$(grep -c '^[a-z]' $(PS1_DIR)/$(1)/paths.txt)" = 12
	! grep -E ' -([0-9.]+)?( |$$$$)' $(PS1_DIR)/$(1)/paths.txt

# The start database has no net of the mend, so the path table cannot be
# written from it
ps1-paths-bad-$(1): $(PS1_START_DIR_$(1))/final.odb ps1/paths.tcl
	mkdir -p $(PS1_DIR)/$(1)/tests
	! $$(PS1_ECO_ENV_$(1)) ECO_DIR=$(PS1_START_DIR_$(1)) PS1_MODE=func PS1_PATH_TABLE=$(PS1_DIR)/$(1)/tests/paths.txt \
	  PS1_SDC_DIR=$(dir $(PS1_SDC_$(1))) $$(PNR_CMD) ps1/paths.tcl > $(PS1_DIR)/$(1)/tests/paths_bad.log 2>&1
	grep -q "no net eco_ps1_stale_n in" $(PS1_DIR)/$(1)/tests/paths_bad.log
	@echo "ps1-paths-bad-$(1): the start database fails the path table as it must"

# The edits on another start database must stop before any change
ps1-start-bad-$(1): $(PS1_START_DIR_$(1))/final.odb
	mkdir -p $(PS1_DIR)/$(1)/tests
	! $$(PS1_ECO_ENV_$(1)) ECO_DIR=$(PS1_DIR)/$(1)/tests ECO_START_DB=$(PS1_FLOW_DIR_$(1))/11_eco.odb \
	  $$(PNR_CMD) eco/edit.tcl > $(PS1_DIR)/$(1)/tests/start_bad.log 2>&1
	grep -q "start database .*11_eco.odb has SHA-256 .*, not the .* of release $(1)" $(PS1_DIR)/$(1)/tests/start_bad.log
	test ! -e $(PS1_DIR)/$(1)/tests/ps1_edit.odb
	@echo "ps1-start-bad-$(1): another start database stops the ECO as it must"

# Layers of the mended GDS that differ from the start GDS
ps1-mask-list-$(1): $(PS1_DIR)/$(1)/final.gds $(PS1_START_DIR_$(1))/final.gds scripts/mask_list.py
	mkdir -p $(PS1_DIR)/$(1)/views
	$(KLAYOUT_PYTHON) scripts/mask_list.py --before $(PS1_START_DIR_$(1))/final.gds --after $(PS1_DIR)/$(1)/final.gds \
	  --out $(PS1_DIR)/$(1)/views/$(TOP)_mask_list.txt > $(PS1_DIR)/$(1)/mask_list.log 2>&1 \
	  || (cat $(PS1_DIR)/$(1)/mask_list.log; tail -3 $(PS1_DIR)/$(1)/views/$(TOP)_mask_list.txt; exit 1)
	cat $(PS1_DIR)/$(1)/views/$(TOP)_mask_list.txt
endef
$(foreach release,$(PS1_RELEASES),$(eval $(call ps1_release,$(release))))

# ----------------------------------------------------------------------------
# Mutants of the mend
# ----------------------------------------------------------------------------
# Every mutant of the OR must be killed by the stale run of the mended
# testbench, which the unmutated RTL passes first
.PHONY: ps1-mutants

ps1-mutants: $(PS1_SRC)/sources.done
	$(PYTHON) scripts/eco_mutants.py --design ps1/design_1.2.json --sim $(SIM_RUN) --models $(SIM_MODELS) \
	  --jobs $(ECO_MUTANT_JOBS) --threads 2 --mutants ps1/mutants.txt --work $(PS1_DIR)/mutants

# The reset_clk run of the mended testbench on the RTL of 1.2 and of 1.5
# without the mend must fail on PSTATUS reads alone, and pass with it
PS1_TEST_DIR := $(PS1_DIR)/test
PS1_BENCH    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('ps1/design_1.2.json'))['bench']['files']))")
PS1_BENCH_512 := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('ps1/design_1.5.json'))['bench']['files']))")
PS1_MODELS_512 := $(filter-out %/RM_IHPSG13_1P_256x32_c2_bm_bist.v,$(SIM_MODELS)) \
	$(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

.PHONY: ps1-test

ps1-test: $(PS1_SRC)/sources.done $(PS1_SRC_512)/sources.done $(ECO_DIR)/sources.done $(DEEP_DIR)/sources.done
	rm -rf $(PS1_TEST_DIR) && mkdir -p $(PS1_TEST_DIR)
	printf '%s\n' $(ECO_RTL) $(PS1_BENCH) $(SIM_MODELS) > $(PS1_TEST_DIR)/start_1.2.f
	printf '%s\n' $(PS1_RTL) $(PS1_BENCH) $(SIM_MODELS) > $(PS1_TEST_DIR)/mended_1.2.f
	printf '%s\n' $(DEEP_RTL) $(PS1_BENCH_512) $(PS1_MODELS_512) > $(PS1_TEST_DIR)/start_1.5.f
	printf '%s\n' $(PS1_RTL_512) $(PS1_BENCH_512) $(PS1_MODELS_512) > $(PS1_TEST_DIR)/mended_1.5.f
	status=0; \
	for design in start_1.2 mended_1.2 start_1.5 mended_1.5; do \
	  log=$(PS1_TEST_DIR)/$$design.log; \
	  $(SIM_RUN) dpd_adapt_tb $(PS1_TEST_DIR)/$$design.f $(PS1_TEST_DIR) +test=reset_clk > $$log 2>&1; \
	  errors=$$(grep -c '^ERROR' $$log); stale=$$(grep -c '^ERROR.*CLK_RESET without COEF_STALE' $$log); \
	  case $$design in \
	    start*) if grep -qx 'BENCH FAIL: .*' $$log && [ $$stale -gt 0 ] && [ $$stale = $$errors ]; then result=PASS; \
	            else result=FAIL; status=1; fi;; \
	    *)      if tail -1 $$log | grep -qx 'BENCH PASS'; then result=PASS; else result=FAIL; status=1; fi;; \
	  esac; \
	  echo "reset_clk on $$design: $$errors errors, $$stale of them PSTATUS reads: $$result"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of each release
# ----------------------------------------------------------------------------
# The own checks of the start release, run on the mended database and
# netlist, with the views read from it and the spares of every change
# marked. Checks of the placed database (floorplan, timing classes) and of
# the unmended parts (BIST faults, outline and taps) read the start release,
# which the ECO leaves as it was.
define ps1_view_args
VIEW_DB_DIR=$(PS1_DIR)/$(1) VIEW_DIR=$(PS1_DIR)/$(1)/views VIEW_STAMP=$(PS1_DIR)/$(1)/final.stamp \
	VIEW_CHAINS=$(PS1_DIR)/$(1)/scan_chains.txt SPARE_BAD_NAME=$(shell awk '/^spare_g/ {print $$1; exit}' ps1/edits_$(1).txt)
endef

define ps1_db_args
CHECK_DIR=$(PS1_DIR)/$(1)/checks SCAN_STAGE=$(PS1_DIR)/$(1)/final.odb SCAN_NETLIST=$(PS1_DIR)/$(1)/final.v \
	SCAN_CHAINS=$(PS1_DIR)/$(1)/scan_chains.txt RESET_X_RTL="$(PS1_RTL_$(1))" RESET_X_SYNTH=$(PS1_DIR)/$(1)/synth.v \
	CLOCK_DB=$(PS1_DIR)/$(1)/final.odb CLOCK_SPEF=$(PS1_DIR)/$(1)/final_%.spef \
	IR_DB=$(PS1_DIR)/$(1)/final.odb IR_SPEF=$(PS1_DIR)/$(1)/final.spef IR_FIGURES=$(PS1_DIR)/$(1)/figures \
	HOLD_DB=$(PS1_DIR)/$(1)/final.odb HOLD_SPEF=$(PS1_DIR)/$(1)/final_fast.spef \
	BENCH_DESIGN=ps1/design_$(1).json $(call ps1_view_args,$(1))
endef

PS1_CHECK_ARGS_1.2 = $(call ps1_db_args,1.2) SPARE_USED="CR-1 eco/cr1_edits.txt PS-1 ps1/edits_1.2.txt" \
	SPARE_CHECK_USED="eco/cr1_edits.txt ps1/edits_1.2.txt"
PS1_CHECK_ARGS_1.3 = $(GRADE_ARGS) CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(GRADE_FLOW_DIR)/reports/macro_schedule.txt \
	$(call ps1_db_args,1.3) SPARE_USED="PS-1 ps1/edits_1.3.txt" SPARE_CHECK_USED=ps1/edits_1.3.txt
PS1_CHECK_ARGS_1.4 = $(COMPACT_ARGS) CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(COMPACT_FLOW_DIR)/reports/macro_schedule.txt \
	$(call ps1_db_args,1.4) SPARE_USED="PS-1 ps1/edits_1.4.txt" SPARE_CHECK_USED=ps1/edits_1.4.txt
PS1_CHECK_ARGS_1.5 = $(DEEP_ARGS) CLOCK_PAIR_LIMIT=0.020 CLOCK_SCHEDULE=$(DEEP_FLOW_DIR)/reports/macro_schedule.txt \
	CLOCK_MIN_LEAD=0.35 $(call ps1_db_args,1.5) SPARE_USED="PS-1 ps1/edits_1.5.txt" SPARE_CHECK_USED=ps1/edits_1.5.txt

# The check lists of the start releases, with the spare check of a change
PS1_CHECKS_1.2 := $(SIGNOFF_CHECKS) bist-power views check-spares-used-bad
PS1_CHECKS_1.3 := $(GRADE_CHECKS) check-spares-used-bad
PS1_CHECKS_1.4 := $(COMPACT_CHECKS) check-spares-used-bad
PS1_CHECKS_1.5 := $(DEEP_CHECKS) check-spares-used-bad

# Checks of each start release that read only what the ECO leaves unchanged,
# and the mutants of the CR-1 and PS-1 logic
PS1_START_CHECKS_1.2 := eco-mask-list-bad eco-start-bad eco-mutants eco-mutants-bad ps1-mutants ps1-test
PS1_START_CHECKS_1.3 := grade-trigger-bad
PS1_START_CHECKS_1.4 := check-floorplan-outline-bad check-pin-order-taps-bad
PS1_START_CHECKS_1.5 := deep-floorplan-outline-bad deep-pin-order-taps-bad deep-check-bist-faults \
	deep-check-bist-faults-bad

# The PS-1 checks of each release
PS1_OWN_CHECKS = ps1-edits-check-$(1) ps1-equiv-$(1) ps1-paths-$(1) ps1-paths-bad-$(1) ps1-start-bad-$(1) ps1-mask-list-$(1)

define ps1_checks
.PHONY: ps1-checks-$(1) signoff-$(1).1

ps1-checks-$(1): ps1-$(1)
	failed=; \
	rm -rf $(PS1_DIR)/$(1)/checks; \
	for check in $(PS1_CHECKS_$(1)); do $$(MAKE) $$(PS1_CHECK_ARGS_$(1)) $$$$check || failed="$$$$failed $$$$check"; done; \
	for check in $(PS1_START_CHECKS_$(1)) $(call PS1_OWN_CHECKS,$(1)); do \
	  $$(MAKE) $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "ps1-checks-$(1): FAIL:$$$$failed"; exit 1; fi; \
	echo "ps1-checks-$(1): every own check passed"

# The whole sign-off run of the release's configuration, then its own checks.
# Every part runs, and the target fails if any part failed.
signoff-$(1).1: ps1-$(1)
	failed=; \
	$(SIGNOFF) run $(PS1_CONFIG_$(1)) || failed="$$$$failed sign-off"; \
	$$(MAKE) ps1-checks-$(1) || failed="$$$$failed own-checks"; \
	if [ -n "$$$$failed" ]; then echo "signoff-$(1).1: FAIL:$$$$failed"; exit 1; fi; \
	echo "signoff-$(1).1: PASS"
endef

PS1_CONFIG_1.2 := signoff/$(TOP)_ps1.toml
PS1_CONFIG_1.3 := signoff/$(TOP)_150_ps1.toml
PS1_CONFIG_1.4 := signoff/$(TOP)_compact_ps1.toml
PS1_CONFIG_1.5 := signoff/$(TOP)_512_ps1.toml
$(foreach release,$(PS1_RELEASES),$(eval $(call ps1_checks,$(release))))

# ----------------------------------------------------------------------------
# Sign-off of every product
# ----------------------------------------------------------------------------
# Releases 1.2.1 to 1.5.1, one after the other. Every part runs, the last
# line names the releases that failed, and the target fails if any failed.
.PHONY: signoff

signoff:
	failed=; \
	for release in $(PS1_RELEASES); do $(MAKE) signoff-$$release.1 || failed="$$failed $$release.1"; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: releases$(foreach release,$(PS1_RELEASES), $(release).1) PASS"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The mended testbench on the mended RTL at 7.41 ns, at the grade's
# 6.666 ns and in the derivative, whose run adds coverage and mutants. 1.4.1
# has the RTL, testbench and period of 1.2.1.
.PHONY: ci-ps1

ci-ps1: $(PS1_SRC)/sources.done $(PS1_SRC_512)/sources.done $(DEEP_DIR)/sources.done grade-sources ps1-test
	$(SIGNOFF) run $(PS1_CONFIG_1.2) --only lock,design,bench --out $(CI_OUT)_ps1
	$(SIGNOFF) run $(PS1_CONFIG_1.3) --only lock,design,bench --out $(CI_OUT)_ps1_150
	$(SIGNOFF) run $(PS1_CONFIG_1.5) --only lock,design,bench,coverage,mutants --out $(CI_OUT)_ps1_512

ci: ci-ps1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The nets that each ECO routes, around its two new nets
.PHONY: ps1-pictures

define ps1_picture
doc/figures/ps1/eco_$(1).png: $(PS1_DIR)/$(1)/ps1_routed.def eco/picture.tcl ps1/route_area.py
	mkdir -p doc/figures/ps1
	$$(PS1_ECO_ENV_$(1)) PICTURE_DEF=$(PS1_DIR)/$(1)/ps1_route.def PICTURE_FILE=$$@ PICTURE_RESOLUTION=0.15 \
	PICTURE_AREA="$$$$($(PYTHON) ps1/route_area.py $(PS1_DIR)/$(1)/ps1_route.def 15)" \
	$$(VIEW_CMD) eco/picture.tcl > $(PS1_DIR)/$(1)/picture.log 2>&1 || (tail -20 $(PS1_DIR)/$(1)/picture.log; exit 1)
endef
$(foreach release,$(PS1_RELEASES),$(eval $(call ps1_picture,$(release))))

ps1-pictures: $(foreach release,$(PS1_RELEASES),doc/figures/ps1/eco_$(release).png)

# ============================================================================
# mutants.mk
# Mutants of the CR-1 logic against the patched testbench
# ============================================================================

ECO_MUTANT_DIR   := $(BUILD)/eco_mutants
ECO_MUTANT_BAD   := $(ECO_MUTANT_DIR)/bad
ECO_MUTANT_JOBS  ?= 4
ECO_MUTANT_CHECK  = $(PYTHON) scripts/eco_mutants.py --design $(ECO_DESIGN) --sim $(SIM_RUN) --models $(SIM_MODELS) \
	--jobs $(ECO_MUTANT_JOBS) --threads 2

.PHONY: eco-mutants eco-mutants-bad

# Every mutant must be killed by a run of the patched testbench, except the
# listed survivors, which must survive, and the unmutated RTL must pass those
# runs first
eco-mutants: $(ECO_DIR)/sources.done
	$(ECO_MUTANT_CHECK) --mutants eco/cr1_mutants.txt --survivors eco/cr1_mutants_survivors.txt \
	  --work $(ECO_MUTANT_DIR)

# A rewrite that changes nothing must survive, so the check exits 1, and so
# must a listed survivor that a run kills
eco-mutants-bad: $(ECO_DIR)/sources.done
	rm -rf $(ECO_MUTANT_BAD) && mkdir -p $(ECO_MUTANT_BAD)
	status=0; $(ECO_MUTANT_CHECK) --mutants eco/cr1_mutants_bad.txt --work $(ECO_MUTANT_BAD) \
	  > $(ECO_MUTANT_BAD)/check.log 2>&1 || status=$$?; \
	test $$status = 1 || (cat $(ECO_MUTANT_BAD)/check.log; exit 1)
	grep -Eq '^abandon_operands_swapped +capture_port\.sv +survived ' $(ECO_MUTANT_BAD)/report.txt
	grep -q '^eco-mutants: FAIL, 0 of 1 mutants killed, 1 survived, 0 errors' $(ECO_MUTANT_BAD)/report.txt
	@echo "eco-mutants-bad: the rewrite that changes nothing survives and fails the check as it must"
	status=0; $(ECO_MUTANT_CHECK) --mutants eco/cr1_mutants.txt --survivors eco/cr1_mutants_bad_survivors.txt \
	  --work $(ECO_MUTANT_BAD)/listed > $(ECO_MUTANT_BAD)/listed.log 2>&1 || status=$$?; \
	test $$status = 1 || (cat $(ECO_MUTANT_BAD)/listed.log; exit 1)
	grep -q '^eco-mutants: FAIL, .*, listed survivors killed: revision_1$$' $(ECO_MUTANT_BAD)/listed/report.txt
	@echo "eco-mutants-bad: a listed survivor that the testbench kills fails the check as it must"

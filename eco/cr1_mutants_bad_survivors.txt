# ============================================================================
# cr1_mutants_bad_survivors.txt
# A survivor list that names a mutant the testbench kills
# ============================================================================

revision_1   Listed as a survivor only to show that the check fails when a listed survivor is killed.

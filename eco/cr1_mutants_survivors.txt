# ============================================================================
# cr1_mutants_survivors.txt
# Mutants of the CR-1 logic that no test can kill
# ============================================================================
# One a line: the mutant's name and the reason it changes no output.

starts_ignore_clear   The BIST's clear comes one cycle after BIST is accepted, which needs ARMED 0, and a start in that cycle needs an ARM accepted in the cycle before the BIST. The domain bridge takes a new request only after its request line has fallen, so two commands are never accepted in successive cycles, and the clear never meets a start.

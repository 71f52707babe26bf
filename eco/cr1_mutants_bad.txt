# ============================================================================
# cr1_mutants_bad.txt
# A rewrite of the CR-1 logic that changes nothing
# ============================================================================
# The operands of the abandon term only swap places, so no run can kill it
# and the mutant check must report it as survived.

abandon_operands_swapped  capture_port.sv  trigger  "assign capture_abandoned = arm && accepting;"  "assign capture_abandoned = accepting && arm;"

# ============================================================================
# dpd_adapt.toml
# Sign-off configuration of the adaptation engine
# ============================================================================

include = "signoff/dpd_adapt.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# cap_module0..7, equation_module0..1 and equation_combiner
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# cap_combined
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# coefficients
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked limits
# ----------------------------------------------------------------------------
# coef_first marks word 0 of a coefficient set and leaves from a pin register
# beside coef_valid, so it takes the coefficient link's output budget.
[[timing.port]]
name      = ["coef_first"]
modes     = ["func", "bist"]
output_ns = [0.0, 3.7]

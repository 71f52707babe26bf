# ============================================================================
# bist.sdc
# March test mode constraints
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# BIST-active register
# ----------------------------------------------------------------------------
# The march controller owns every macro port while the test runs and all
# functional commands are refused, so its active flag is held at 1 and only
# the paths that the test uses are timed.
set_case_analysis 1 [get_pins {u_march_bist.bist_active$*/Q}]

# Clocks, test controls, ports and crossings as in function
source [file join $constraints_dir func.sdc]

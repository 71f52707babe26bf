# ============================================================================
# flow.sdc
# Implementation constraints for synthesis and layout
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 7.41 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir mission.sdc]

# Repair aims 5% inside the transition limit, because sign-off's extraction
# read two pins 2 ps over it that the flow's own read just under it.
set_max_transition 0.70 [current_design]

# ----------------------------------------------------------------------------
# clk: test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are not held here, unlike in the sign-off modes, so
# the scan paths get hold repair and both nets get buffer trees.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $test_controls
set_input_delay {*}$clk_outside -min 0.0              $test_controls

# test_mode is a static pin (interface, section 1): it is held at 0 in func
# and bist and at 1 in shift, where the mode constraints put it under case
# analysis. Its path straight through the scan output gates to scan_out
# therefore never carries a transition in any mode, and its two port budgets
# together exceed the period. Left timed here, that path is the worst of the
# flow and the repairs spend themselves on it. The chains' own paths through
# the same gates stay timed. The testbench asserts that test_mode does not
# change during a run (tb/README.rst, static pins).
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]

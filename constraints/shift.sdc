# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins from one source, so clk and pclk are timed
# against each other and the chain through the pclk flops is checked.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_mode bypasses the reset synchronizers and opens the clock gates.
# scan_en is left free, because it falls before every capture cycle and rises
# after it. The mode then times the chains, the capture paths at the tester's
# period and scan_en itself to every scan enable pin.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set shift_budget [expr {0.40 * 40.0}]

# clk
set clk_inputs  [get_ports {cap_data[*] cap_valid cap_trigger coef_ready rst_n scan_in[*] test_mode scan_en}]
set clk_outputs [get_ports {coef_data[*] coef_valid coef_first coef_last scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside  -max $shift_budget $clk_inputs
set_input_delay  {*}$clk_outside  -min 0.0           $clk_inputs
set_output_delay {*}$clk_outside  -max $shift_budget $clk_outputs
set_output_delay {*}$clk_outside  -min 0.0           $clk_outputs

# pclk, with scan_out[7], because the pclk flops end the last chain
set pclk_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay  {*}$pclk_outside -max $shift_budget $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0           $pclk_inputs
set_output_delay {*}$pclk_outside -max $shift_budget $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0           $pclk_outputs

# ----------------------------------------------------------------------------
# Crossings in capture
# ----------------------------------------------------------------------------
# In a capture cycle the registers that take data from the other clock hold
# an unreliable value, and the tester masks them (the capture mask of the
# hand-off views). Their hold at D is therefore not checked. Setup stays
# bounded, and the chain itself enters at SCD.
set clk_data  [get_pins -filter "lib_pin_name == D" -of_objects [all_registers -clock clk  -edge_triggered]]
set pclk_data [get_pins -filter "lib_pin_name == D" -of_objects [all_registers -clock pclk -edge_triggered]]
set_false_path -hold -from [get_clocks clk]  -to $pclk_data
set_false_path -hold -from [get_clocks pclk] -to $clk_data

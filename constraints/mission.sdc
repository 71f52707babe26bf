# ============================================================================
# mission.sdc
# Port budgets and crossings at the functional clocks
# ============================================================================

# Budgets count from the mean clock arrival at the registers, so the same
# figures hold before and after the clock tree.
source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: capture and trigger
# ----------------------------------------------------------------------------
set capture_inputs [get_ports {cap_data[*] cap_valid cap_trigger}]
set_input_delay {*}$clk_outside -max 3.3 $capture_inputs
set_input_delay {*}$clk_outside -min 0.0 $capture_inputs

# ----------------------------------------------------------------------------
# clk: coefficient link
# ----------------------------------------------------------------------------
set link_outputs [get_ports {coef_data[*] coef_valid coef_first coef_last}]
set_output_delay {*}$clk_outside -max 3.7 $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs

set_input_delay  {*}$clk_outside -max 3.7 [get_ports coef_ready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports coef_ready]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The pclk flops end the last chain, so scan_out[7] leaves from pclk and is
# budgeted against it. Every other scan port belongs to clk.
set clk_scan_budget  [expr {0.40 * 7.41}]
set pclk_scan_budget [expr {0.40 * 20.0}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_outside  -max $clk_scan_budget  [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside  -min 0.0               [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside  -max $clk_scan_budget  $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0.0               $clk_scan_outputs
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0               [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set faster_period 7.41
set reset_inputs  [get_ports {rst_n presetn}]

# rst_n and presetn are asynchronous, and in function they reach only the
# first flop of their reset synchronizers. The path is bounded to one clk
# period, and hold is not checked because the synchronizer absorbs any arrival.
set_max_delay $faster_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends in a bit
# synchronizer or carries handshake data held stable until it is taken, so its
# delay is bounded to one period of the faster clock and hold is not checked.
set_max_delay $faster_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $faster_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

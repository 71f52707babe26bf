# ============================================================================
# environment.sdc
# Port drivers, port loads and on-chip variation
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# Data edges are held to a tenth of the clk period, well inside the range of
# the cells' tables (2.51 ns), because slow edges on long wires are where
# coupling noise would hide and no crosstalk analysis is run. The macros'
# inputs keep their own tighter Liberty limit of 0.595 ns.
set_max_transition 0.74 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

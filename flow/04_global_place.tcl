# ============================================================================
# 04_global_place.tcl
# First global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 03_scan_swap
read_constraints

set_routing_layers -signal $signal_layers

global_placement -density $place_density -timing_driven

report_design_area > $flow_dir/reports/global_place_area.rpt
save_stage 04_global_place

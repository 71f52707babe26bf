# ============================================================================
# 09_route_global.tcl
# Global route, repair on routed estimates, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 08_clock_tree {slow fast}
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set reports $flow_dir/reports
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

apply_hold_margins

set summary [open $reports/route_global.rpt w]
puts $summary [format "%-30s %10s %10s %10s %10s" step setup_wns setup_tns hold_wns overflow]
proc record {summary step overflow} {
    puts $summary [format "%-30s %10.3f %10.3f %10.3f %10s" $step \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $overflow]
    flush $summary
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
route_globally $reports/route_congestion.rpt
estimate_parasitics -global_routing
record $summary "global route" 0

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route_globally $reports/route_congestion.rpt
estimate_parasitics -global_routing
record $summary "repaired, routed again" 0

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
route_globally $reports/route_congestion.rpt
set antenna_nets [check_antennas -report_file $reports/antenna_global.rpt]
estimate_parasitics -global_routing
record $summary "antennas repaired" 0
puts $summary [format "%-30s %10d" "antenna nets left" $antenna_nets]

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
close $summary

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 3 > $reports/route_global_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3 > $reports/route_global_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_drv.rpt

save_stage 09_route_global

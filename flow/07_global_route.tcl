# ============================================================================
# 07_global_route.tcl
# Global route of the placement and its congestion
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 06_detail_place
read_constraints

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}


global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set reports $flow_dir/reports
report_worst_slack -max -digits 3 > $reports/route_wns.rpt
report_tns -digits 3             >> $reports/route_wns.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_setup.rpt
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 3 >> $reports/route_setup.rpt

save_stage 07_global_route

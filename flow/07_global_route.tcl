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

# The placement is judged by its overflow, so this route may end with some
utl::teeStringBegin
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose {*}$global_route_options
set overflow [route_overflow [utl::teeStringEnd]]

estimate_parasitics -global_routing
set reports $flow_dir/reports
report_worst_slack -max -digits 3 > $reports/route_wns.rpt
report_tns -digits 3             >> $reports/route_wns.rpt
set out [open $reports/route_wns.rpt a]
puts $out "overflow tracks $overflow"
close $out
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $reports/route_setup.rpt
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 3 >> $reports/route_setup.rpt

save_stage 07_global_route

# ============================================================================
# 10_route_detail.tcl
# Detailed route and its checks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 09_route_global {slow fast}
set ::clock_tree_built 1
read_constraints

set reports $flow_dir/reports
set_routing_layers -signal $signal_layers

detailed_route \
    -output_drc       $reports/route_drc.rpt \
    -droute_end_iter  $detail_route_iterations \
    -verbose          1

set antenna_nets [check_antennas -report_file $reports/antenna_detail.rpt]
set summary [open $reports/route_detail.rpt w]
puts $summary [format "%-30s %10d" "router violations" [detailed_route_num_drvs]]
puts $summary [format "%-30s %10d" "antenna nets" $antenna_nets]
close $summary

save_stage 10_route_detail 1

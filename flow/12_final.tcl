# ============================================================================
# 12_final.tcl
# Final database, netlist and routed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 11_eco {slow fast}
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set reports $flow_dir/reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $reports/final_grid_$net_name.rpt
}
set antenna_nets [check_antennas -report_file $reports/antenna_final.rpt]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The timer takes the extracted parasitics only from a SPEF file. final.spef
# holds the nominal extraction, and each corner reads its scaled copy.
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/final.spef
read_corner_parasitics $flow_dir/final.spef
set summary [open $reports/final_summary.rpt w]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3 > $reports/final_hold_$corner.rpt
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 >> $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 3 >> $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $reports/final_clock_$corner.rpt
}

set cells 0
set fill 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $summary [format "%-30s %12.3f" "setup wns ns" [worst_slack -max]]
puts $summary [format "%-30s %12.3f" "setup tns ns" [total_negative_slack -max]]
puts $summary [format "%-30s %12.3f" "hold wns ns" [worst_slack -min]]
puts $summary [format "%-30s %12d" "cells" $cells]
puts $summary [format "%-30s %12d" "fill cells" $fill]
puts $summary [format "%-30s %12.1f" "cell area um2" $cell_area]
puts $summary [format "%-30s %12d" "antenna nets" $antenna_nets]
close $summary

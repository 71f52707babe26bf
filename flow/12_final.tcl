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

report_check_types -max_slew -corner slow -digits 3 > $reports/final_slew_slow.rpt
report_check_types -max_slew -corner fast -digits 3 > $reports/final_slew_fast.rpt

# ----------------------------------------------------------------------------
# Cells, spares, decap and fill
# ----------------------------------------------------------------------------
# Decap leakage is the typical corner's, as in the power analysis
proc typical_leakage {master} {
    set pattern [format {cell \(%s\) \{\s*area : [^;]*;\s*cell_footprint : [^;]*;\s*cell_leakage_power : ([0-9.]+)} $master]
    foreach lib $::typ_libs {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {[regexp $pattern $text -> value]} {
            return $value
        }
    }
    error "no typical leakage for $master"
}

set count       {cells 0 spares 0 decap 0 fill 0}
set area        {cells 0.0 spares 0.0 decap 0.0 macros 0.0}
set decap_power 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {$name in $fill_cells} {
        dict incr count fill
    } elseif {$name in $decap_cells} {
        dict incr count decap
        dict set area decap [expr {[dict get $area decap] + $size}]
        if {![info exists leakage($name)]} {
            set leakage($name) [typical_leakage $name]
        }
        set decap_power [expr {$decap_power + $leakage($name)}]
    } else {
        dict incr count cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match spare_g* [$inst getName]]} {
            dict incr count spares
            dict set area spares [expr {[dict get $area spares] + $size}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]

puts $summary [format "%-30s %12.3f" "setup wns ns" [worst_slack -max]]
puts $summary [format "%-30s %12.3f" "setup tns ns" [total_negative_slack -max]]
puts $summary [format "%-30s %12.3f" "hold wns ns" [worst_slack -min]]
puts $summary [format "%-30s %12d" "max slew violations" [sta::max_slew_violation_count]]
puts $summary [format "%-30s %12d" "cells" [dict get $count cells]]
puts $summary [format "%-30s %12.1f" "cell area um2" [dict get $area cells]]
puts $summary [format "%-30s %12d" "spare cells" [dict get $count spares]]
puts $summary [format "%-30s %12.1f" "spare area um2" [dict get $area spares]]
puts $summary [format "%-30s %12.1f" "utilization %" $utilization]
puts $summary [format "%-30s %12d" "decap cells" [dict get $count decap]]
puts $summary [format "%-30s %12.1f" "decap area um2" [dict get $area decap]]
puts $summary [format "%-30s %12.3f" "decap leakage typ uW" [expr {$decap_power * 1e-6}]]
puts $summary [format "%-30s %12d" "fill cells" [dict get $count fill]]
puts $summary [format "%-30s %12d" "antenna nets" $antenna_nets]
close $summary

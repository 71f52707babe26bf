# ============================================================================
# final.tcl
# Final database, netlist and routed timing of an ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set eco_dir  $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set reports  $eco_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_def_design $eco_dir/${eco_name}_routed.def
set block [ord::get_db_block]

# dont_touch as the edited database held it
set channel [open $eco_dir/${eco_name}_dont_touch.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch list names $kind $name, which the routed design lacks"
    }
    $object setDoNotTouch 1
}
close $channel

set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $reports/final_grid_$net_name.rpt
}
set antenna_nets [check_antennas -report_file $reports/antenna_final.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rule, see $reports/antenna_final.rpt"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/final.spef
read_corner_parasitics $eco_dir/final.spef
set summary [open $reports/final_summary.rpt w]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3 > $reports/final_hold_$corner.rpt
    puts $summary [format "%-30s %12.3f" "setup wns ns $corner" [worst_slack -max -corner $corner]]
    puts $summary [format "%-30s %12.3f" "hold wns ns $corner" [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
puts $summary [format "%-30s %12d" "max slew violations" [sta::max_slew_violation_count]]
puts $summary [format "%-30s %12d" "max fanout violations" [sta::max_fanout_violation_count]]
puts $summary [format "%-30s %12d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-30s %12d" "antenna nets" $antenna_nets]
close $summary
puts [exec cat $reports/final_summary.rpt]

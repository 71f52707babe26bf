# ============================================================================
# 11_eco.tcl
# Last repairs on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 10_route_detail {slow fast}
set ::clock_tree_built 1
read_constraints

set block   [ord::get_db_block]
set reports $flow_dir/reports
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

apply_hold_margins

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------
proc extracted_timing {} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::flow_dir/11_eco.spef
    read_corner_parasitics $::flow_dir/11_eco.spef
}

proc violations {} {
    set electrical [sta::max_slew_violation_count]
    incr electrical [sta::max_capacitance_violation_count]
    incr electrical [sta::max_fanout_violation_count]
    return [dict create \
        setup       [expr {[worst_slack -max] < $::eco_setup_margin}] \
        hold        [expr {[worst_slack -min] < 0.0}] \
        electrical  $electrical \
        antenna     [check_antennas]]
}

extracted_timing
set found [violations]

# Pins that OpenROAD's antenna check finds over a ratio get a diode beside
# them, placed in the repair round below.
set diodes {}
set listed [open $flow_dir/antenna_pins.txt]
foreach line [split [read $listed] \n] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line net_name pin_name
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
    set inst [$block findInst $inst_name]
    set net  [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "antenna check names $net_name at $pin_name, which the database lacks"
    }
    lappend diodes [list $net [$inst findITerm $mterm_name]]
}
close $listed
dict incr found antenna [llength $diodes]
set summary [open $reports/eco.rpt w]
puts $summary [format "%-30s %10s %10s %10s %10s %10s" step setup_wns hold_wns electrical antenna cells]
proc record {summary step found} {
    puts $summary [format "%-30s %10.3f %10.3f %10d %10d %10d" $step [worst_slack -max] [worst_slack -min] \
        [dict get $found electrical] [dict get $found antenna] [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}
record $summary "routed" $found

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only a database with a violation is touched. The decap and fill come out,
# the new and resized cells are placed among the fixed ones, and only the
# nets that they touch are routed again. The decap and fill go back in ahead
# of the router.
if {[tcl::mathop::+ {*}[dict values $found]] > 0} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set index 0
    foreach entry $diodes {
        lassign $entry net iterm
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] eco_antenna_$index]
        [$diode findITerm A] connect $net
        set box [$iterm getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        incr index
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental {*}$global_route_options
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    check_placement -verbose
    extracted_timing
    record $summary "repaired" [violations]
    puts $summary [format "%-30s %10d" "router violations" [detailed_route_num_drvs]]
}
close $summary

save_stage 11_eco

# ============================================================================
# 08_clock_tree.tcl
# Clock trees, early macro clocks and repair behind them
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 07_global_route {slow fast}
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set reports $flow_dir/reports

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------
# The macro clock pins are to arrive ahead of the registers (the design
# review, DR-12). A negative latency on each pin asks the tree builder to
# build that lead, and is taken off again once the tree stands.
set macro_pins [macro_clock_pins]
set_clock_latency [expr {-$macro_clock_lead}] [get_pins $macro_pins]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size $clock_max_fanout {*}[tool_options clock_tree]
unset_clock_latency [get_pins $macro_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Nets below a clock port through buffers and inverters, gates left out
proc tree_nets {port} {
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of a clock's registers and of its macros, clock gates aside
proc sink_arrivals {clock kind} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set is_macro [string match RM_IHPSG13_* $master]
        if {[string match sg13g2_slgcp* $master] || $is_macro != ($kind eq "macros")} {
            continue
        }
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
            continue
        }
        lappend arrivals [arrival $pin]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Tree checks
# ----------------------------------------------------------------------------
set fanout_misses {}
foreach clock {clk pclk} {
    foreach net [tree_nets $clock] {
        if {[net_loads $net] > $clock_max_fanout} {
            lappend fanout_misses "[$net getName] ([net_loads $net])"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {[net_loads $net] > $clock_max_fanout} {
            lappend fanout_misses "[$net getName] ([net_loads $net])"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree gives one.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

apply_hold_margins

proc clock_figures {file label} {
    set out [open $file a]
    puts $out "# $label"
    puts $out [format "%-8s %8s %8s %8s %8s %8s %8s %8s %8s" \
        clock sinks reg_min reg_mean reg_max macro_min macro_max lead skew]
    foreach clock {clk pclk} {
        set registers [sink_arrivals $clock registers]
        set macros    [sink_arrivals $clock macros]
        set all [concat $registers $macros]
        set lead [expr {[mean $registers] - [mean $macros]}]
        dict set ::macro_lead $clock $lead
        puts $out [format "%-8s %8d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $all] \
            [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] $lead \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    close $out
}

file delete $reports/clock_tree.rpt
clock_figures $reports/clock_tree.rpt "slow corner arrivals in ns, after the tree"
report_clock_skew -digits 3 > $reports/clock_skew.rpt
report_cts -out_file $reports/cts.rpt

# The lead must have been built, whatever tool built the tree
dict for {clock lead} $macro_lead {
    if {abs($lead - $macro_clock_lead) > 0.15} {
        error "macro clocks of $clock lead the registers by [format %.3f $lead] ns, planned $macro_clock_lead ns"
    }
}
if {[llength $fanout_misses] > 0} {
    error "[llength $fanout_misses] clock nets drive more than $clock_max_fanout pins, such as [lrange $fanout_misses 0 4]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set summary [open $reports/clock_repair.rpt w]
puts $summary [format "%-30s %10s %10s %10s" step setup_wns setup_tns hold_wns]
proc record_slack {summary step} {
    puts $summary [format "%-30s %10.3f %10.3f %10.3f" $step [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    flush $summary
}
record_slack $summary "tree built"

repair_timing -setup -setup_margin $setup_margin_tree
record_slack $summary "setup repaired"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_slack $summary "hold repaired, legal"

set hold_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr hold_cells
    }
}
puts $summary [format "%-30s %10d" "hold cells" $hold_cells]
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
clock_figures $reports/clock_tree.rpt "slow corner arrivals in ns, after repair"
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 3 > $reports/tree_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3 > $reports/tree_hold_$corner.rpt
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/tree_setup_slow.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $reports/tree_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_drv.rpt
report_design_area > $reports/tree_area.rpt

save_stage 08_clock_tree

# ============================================================================
# clock_latency.tcl
# Clock latency of every sink of one clock at one corner
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database   $::env(CLOCK_DB)
set corner     $::env(CLOCK_CORNER)
set table_file $::env(CLOCK_TABLE)
set clock_name [expr {[info exists ::env(CLOCK_NAME)] && $::env(CLOCK_NAME) ne "" ? $::env(CLOCK_NAME) : "clk"}]

read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Design and propagated clocks
# ----------------------------------------------------------------------------
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_propagated_clock [all_clocks]

# Latency is the tree's own delay, so the on-chip variation derates of the
# constraints are taken off.
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
    error "no clock $clock_name"
}
set period [get_property $clock period]

# Latency of the edge launched by the rising source edge. A sink behind an
# odd number of inverters sees it as its falling edge, and the other edge
# arrives half a period later.
proc sink_latency {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set values {}
    foreach value [list $rise $fall] {
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc has_clock {pin name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $name} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        lappend sinks [list register $pin]
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] && [has_clock $pin $clock_name]} {
            lappend sinks [list macro $pin]
        }
    }
}
if {$macro_count == 0} {
    error "the database holds no macros"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set dbu_per_um [$block getDbUnitsPerMicron]
set table [open $table_file w]
puts $table "# clock $clock_name corner $corner period $period database $database"
set missing 0
foreach sink $sinks {
    lassign $sink kind pin
    set latency [sink_latency $pin]
    if {$latency eq ""} {
        incr missing
        set latency none
    } else {
        set latency [format %.4f $latency]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    puts $table [format "%-8s %-10s %9.2f %9.2f %s" $kind $latency \
        [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}] [get_full_name $pin]]
}

# Mean latency of the registers that each macro's read data pins drive, on a
# line of kind read for each of its clock pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set latencies {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
                set clock_pin [get_pins "[$register getName]/CLK"]
                set latency [sink_latency $clock_pin]
                if {$latency ne "" && [has_clock $clock_pin $clock_name]} {
                    lappend latencies $latency
                }
            }
        }
    }
    if {[llength $latencies] == 0} {
        continue
    }
    set read_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lassign [$inst getLocation] x y
    foreach sink $sinks {
        lassign $sink kind pin
        if {$kind eq "macro" && [sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $inst} {
            puts $table [format "%-8s %-10.4f %9.2f %9.2f %s" read $read_mean \
                [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}] [get_full_name $pin]]
        }
    }
}
close $table
puts "clock $clock_name corner $corner: [llength $sinks] sinks, $missing without arrival, table $table_file"

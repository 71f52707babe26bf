# ============================================================================
# timing_classes.tcl
# Worst setup slack by path class at the slow corner
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database   $::env(CLASS_DB)
set table_file $::env(CLASS_TABLE)
set path_count 20000

read_corner_libraries slow
read_db $database

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# A database with a clock tree is timed with propagated clocks, and one before
# the tree with ideal ones, as the flow's stages time them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
read_sdc $sdc_file
source $rc_script
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path is an SRAM read when it starts at a macro, an SRAM input when it
# ends at one, and a lane's product or sum stage when it ends at those
# registers of a multiply-accumulate lane.
proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [[$inst getMaster] isBlock]
}

# Reads of the 512-deep capture memories form a class of their own
proc is_deep_pin {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [string match *_512x* [[$inst getMaster] getName]]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[is_macro_pin $start]} {
        if {[is_deep_pin $start]} {
            return deep_read
        }
        return sram_read
    }
    if {[is_macro_pin $end]} {
        return sram_input
    }
    set end_name [get_full_name $end]
    if {[regexp {u_mac_lane[./]product_} $end_name]} {
        return lane_product
    }
    if {[regexp {u_mac_lane[./]sum_} $end_name]} {
        return lane_sum
    }
    return other
}

set classes {sram_read sram_input lane_product lane_sum other}
set deep_macros {}
foreach inst [$block getInsts] {
    if {[string match *_512x* [[$inst getMaster] getName]]} {
        lappend deep_macros $inst
    }
}
if {[llength $deep_macros] > 0} {
    set classes [linsert $classes 0 deep_read]
}

# Before the tree, CLASS_MACRO_LEAD in ns sets the clock pins of the deep
# macros that far ahead of the ideal clock, the lead that the tree will
# schedule for them.
set lead_note ""
if {[info exists ::env(CLASS_MACRO_LEAD)] && $::env(CLASS_MACRO_LEAD) ne "" && !$::clock_tree_built} {
    foreach inst $deep_macros {
        foreach pin [get_pins -quiet "[$inst getName]/*CLK"] {
            set_clock_latency [expr {-$::env(CLASS_MACRO_LEAD)}] $pin
        }
    }
    set lead_note ", deep macro clock pins $::env(CLASS_MACRO_LEAD) ns ahead"
}
foreach class $classes {
    set worst($class) ""
    set endpoint($class) ""
    set startpoint($class) ""
    set count($class) 0
    set failing($class) 0
}

set paths [find_timing_paths -path_delay max -path_group clk -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set endpoint($class) [get_full_name [get_property $path endpoint]]
        set startpoint($class) [get_full_name [get_property $path startpoint]]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $table_file w]
puts $table "# setup slack by class, clk, slow corner, database $database, [llength $paths] endpoints read$lead_note"
puts $table [format "%-13s %9s %9s %9s  %s" class worst_ns endpoints failing "worst path"]
foreach class $classes {
    if {$worst($class) eq ""} {
        puts $table [format "%-13s %9s %9d %9d" $class none 0 0]
        continue
    }
    puts $table [format "%-13s %9.3f %9d %9d  %s -> %s" $class $worst($class) $count($class) $failing($class) \
        $startpoint($class) $endpoint($class)]
}
close $table
puts "timing classes: [llength $paths] endpoints, table $table_file"

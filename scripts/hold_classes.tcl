# ============================================================================
# hold_classes.tcl
# Hold repair and hold slack by path class at the fast corner
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database   $::env(HOLD_DB)
set table_file $::env(HOLD_TABLE)
set path_count 20000

read_corner_libraries fast
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# An endpoint is an SRAM input when it is a macro pin, a scan input when it is
# a flop's scan data or scan enable pin, and a capture input when its path
# starts at a capture port. The rest are register inputs.
proc class_of {start_name start_is_port end_inst end_pin} {
    if {[[$end_inst getMaster] isBlock]} {
        return sram_input
    }
    if {$end_pin in {SCD SCE}} {
        return scan_input
    }
    if {$start_is_port && [regexp {^cap_} $start_name]} {
        return capture_input
    }
    return register
}

set classes {sram_input capture_input scan_input register}
foreach class $classes {
    set worst($class) ""
    set worst_path($class) ""
    set cells($class) 0
    set area($class) 0.0
}

# Worst hold slack of each class
set paths [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $end is_port]} {
        continue
    }
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set end_pin  [get_property $end lib_pin_name]
    set class [class_of [get_full_name $start] [get_property $start is_port] $end_inst $end_pin]
    set slack [get_property $path slack]
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) "[get_full_name $start] -> [get_full_name $end]"
    }
}

# Hold cells, each counted once in the class of the first endpoint behind it
proc is_repair_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc first_endpoint {inst} {
    set seen {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[is_repair_cell $load_inst] && [$load_inst getName] ni $seen} {
                    lappend seen [$load_inst getName]
                    lappend queue $load_inst
                    continue
                }
                return [list $load_inst [[$load getMTerm] getName]]
            }
        }
    }
    return {}
}

proc drives_from_port {inst} {
    set current $inst
    for {set step 0} {$step < 8} {incr step} {
        set input ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        foreach bterm [$input getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return ""
        }
        set current $driver
    }
    return ""
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![is_repair_cell $inst]} {
        continue
    }
    set found [first_endpoint $inst]
    if {[llength $found] == 0} {
        incr unplaced
        continue
    }
    lassign $found end_inst end_pin
    set port [drives_from_port $inst]
    set class [class_of $port [expr {$port ne ""}] $end_inst $end_pin]
    incr cells($class)
    set master [$inst getMaster]
    set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
if {$unplaced > 0} {
    error "$unplaced hold cells drive no endpoint"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $table_file w]
puts $table "# hold by class, fast corner, database $database, [llength $paths] endpoints read"
puts $table [format "%-14s %9s %7s %9s  %s" class worst_ns cells area_um2 "worst path"]
set total 0
foreach class $classes {
    if {$worst($class) eq ""} {
        set shown "--"
    } else {
        set shown [format %.3f $worst($class)]
    }
    puts $table [format "%-14s %9s %7d %9.1f  %s" $class $shown $cells($class) $area($class) $worst_path($class)]
    incr total $cells($class)
}
puts $table [format "%-14s %9s %7d" all "" $total]
close $table

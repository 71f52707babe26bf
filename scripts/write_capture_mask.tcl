# ============================================================================
# write_capture_mask.tcl
# Registers that scan capture takes from the other clock
# ============================================================================

set repository [file normalize [file join [file dirname [info script]] ..]]
source [file join $repository flow load.tcl]

read_libraries slow
read_db $::env(MASK_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Capture conditions
# ----------------------------------------------------------------------------
# A capture cycle is a shift-mode cycle with scan_en low: test_mode high and
# both clocks pulsed by the tester from one source, as shift.sdc times them.
# scan_en is held here whatever the mode's own constraints say of it.
set sdc_file [file join $repository constraints shift.sdc]
read_constraints
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------
# The paths start at register clock pins that carry the launching clock. A
# two-port macro has pins of both clocks, and its other pins' paths must not
# count for this one.
proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

set rows {registers {} macro_pins {} not_masked {}}
foreach {launch capture} {clk pclk pclk clk} {
    set launch_pins {}
    foreach pin [all_registers -clock $launch -clock_pins] {
        if {$launch in [clock_names $pin]} {
            lappend launch_pins $pin
        }
    }
    set paths [find_timing_paths -from $launch_pins -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "$launch to $capture: [llength $launch_pins] launching clock pins, [llength $paths] endpoints"

    foreach path $paths {
        set end   [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[get_full_name [get_property $path startpoint_clock]] ne $launch
            || [get_full_name [get_property $path endpoint_clock]] ne $capture} {
            error "path to [get_full_name $end] is not timed from $launch to $capture"
        }
        set source [get_full_name [get_cells -of_objects $start]]

        # Sections by endpoint
        if {[$end is_top_level_port]} {
            dict lappend rows not_masked [list [get_full_name $end] $capture $launch $source]
            continue
        }
        set instance [get_full_name [get_cells -of_objects $end]]
        set master   [[$block findInst $instance] getMaster]
        if {[$master isBlock]} {
            dict lappend rows macro_pins [list [get_full_name $end] $capture $launch $source]
        } elseif {[get_property $end lib_pin_name] eq "D"} {
            dict lappend rows registers [list $instance $capture $launch $source]
        } else {
            dict lappend rows not_masked [list [get_full_name $end] $capture $launch $source]
        }
    }
}

# ----------------------------------------------------------------------------
# Mask
# ----------------------------------------------------------------------------
set mask [open $::env(MASK_FILE) w]
puts $mask "# Scan capture mask of [$block getName], written by scripts/write_capture_mask.tcl"
puts $mask "# from the timer's graph of the final database with the slow Liberty."
puts $mask "#"
puts $mask "# Capture: test_mode = 1, scan_en = 0, clk and pclk pulsed from one source."
puts $mask "# A row names an endpoint that receives a path from the other clock: its"
puts $mask "# clock, the launching clock and the source register of the worst such path."
puts $mask "# Section registers lists the registers whose D input is reached, which the"
puts $mask "# pattern generator must mask. Section macro_pins lists macro input pins so"
puts $mask "# reached. Section not_masked lists the other endpoints (scan inputs, ports),"
puts $mask "# which capture does not take. A line \"section NAME\" opens each section."
foreach section {registers macro_pins not_masked} {
    puts $mask ""
    puts $mask "section $section"
    puts $mask [format "# %-58s %-6s %-6s %s" [expr {$section eq "registers" ? "instance" : "pin"}] \
        clock source source_register]
    foreach row [lsort -index 0 [dict get $rows $section]] {
        lassign $row name clock source_clock source
        puts $mask [format "%-60s %-6s %-6s %s" $name $clock $source_clock $source]
    }
}
close $mask

foreach section {registers macro_pins not_masked} {
    set by_clock {}
    foreach row [dict get $rows $section] {
        dict incr by_clock [lindex $row 1]
    }
    puts "capture mask $section: [llength [dict get $rows $section]] ($by_clock)"
}
puts "capture mask written to $::env(MASK_FILE)"

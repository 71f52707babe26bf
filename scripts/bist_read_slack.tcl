# ============================================================================
# bist_read_slack.tcl
# Read slack of each macro when BIST clocks it
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database   $::env(READ_DB)
set spef       $::env(READ_SPEF)
set mode_sdc   $::env(READ_SDC)
set table_file $::env(READ_TABLE)

read_corner_libraries slow
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
source $rc_script
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Reads by macro
# ----------------------------------------------------------------------------
# The Liberty times read data only from the functional clock pin of the port,
# so a read that the BIST clock pin launches later than that pin has the
# timed slack less the difference.
proc clock_arrival {pin} {
    set values {}
    foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

set table [open $table_file w]
puts $table "# reads launched by each macro's BIST clock pin, slow corner, $mode_sdc, database $database"
puts $table [format "%-45s %-6s %9s %9s %9s %9s" macro port timed_ns bist_late estimate_ns reads]
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach port {A B} {
        set functional [get_pins -quiet $name/${port}_CLK]
        set bist       [get_pins -quiet $name/${port}_BIST_CLK]
        set outputs    [get_pins -quiet $name/${port}_DOUT*]
        if {[llength $bist] == 0 || [llength $outputs] == 0} {
            continue
        }
        set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $table [format "%-45s %-6s %9s %9s %9s %9s" $name $port none none none 0]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set late [expr {[clock_arrival $bist] - [clock_arrival $functional]}]
        set estimate [expr {$slack - max(0.0, $late)}]
        if {$worst eq "" || $estimate < $worst} {
            set worst $estimate
        }
        puts $table [format "%-45s %-6s %9.3f %+9.3f %9.3f %9d" $name $port $slack $late $estimate [llength $outputs]]
    }
}
puts $table "# worst estimated BIST read slack [format %.3f $worst] ns"
close $table

# ============================================================================
# bist_read_slack.tcl
# Read slack of each macro when BIST clocks it
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database   $::env(READ_DB)
set spef       $::env(READ_SPEF)
set mode_sdc   $::env(READ_SDC)
set table_file $::env(READ_TABLE)
# Setup of the reads at the slow corner, hold at the fast corner, one corner
# a session
set corner     [expr {[info exists ::env(READ_CORNER)] ? $::env(READ_CORNER) : "slow"}]
# Added to every BIST clock pin's arrival, for the bad input only
set shift      [expr {[info exists ::env(READ_BIST_SHIFT)] ? $::env(READ_BIST_SHIFT) : 0.0}]

read_corner_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
source $rc_script
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Reads by macro
# ----------------------------------------------------------------------------
# The Liberty times read data only from the functional clock pin of the port.
# A read that the BIST clock pin launches later than that pin has the timed
# setup slack less the difference, and one that it launches earlier has the
# timed hold slack less the difference.
if {$corner eq "fast"} {
    set check hold
    set delay min
    set arrival_keys {arrival_min_rise arrival_min_fall}
} else {
    set check setup
    set delay max
    set arrival_keys {arrival_max_rise arrival_max_fall}
}

proc clock_arrival {pin} {
    set values {}
    foreach key $::arrival_keys {
        set value [get_property $pin $key]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        error "no arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::min {*}$values]
}

set table [open $table_file w]
puts $table "# $check of the reads launched by each macro's BIST clock pin, $corner corner, $mode_sdc, database $database"
puts $table [format "%-45s %-6s %9s %9s %9s %9s" macro port timed_ns bist_late estimate_ns reads]
set worst ""
set macros 0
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
        set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $table [format "%-45s %-6s %9s %9s %9s %9s" $name $port none none none 0]
            continue
        }
        incr macros
        set slack [get_property [lindex $paths 0] slack]
        set late [expr {[clock_arrival $bist] + $shift - [clock_arrival $functional]}]
        if {$check eq "setup"} {
            set estimate [expr {$slack - max(0.0, $late)}]
        } else {
            set estimate [expr {$slack - max(0.0, -$late)}]
        }
        if {$worst eq "" || $estimate < $worst} {
            set worst $estimate
        }
        puts $table [format "%-45s %-6s %9.3f %+9.3f %9.3f %9d" $name $port $slack $late $estimate [llength $outputs]]
    }
}
if {$macros == 0} {
    puts $table "# FAIL: no read path found"
    close $table
    exit 1
}
set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
puts $table "# worst estimated BIST read $check slack [format %.3f $worst] ns: $verdict"
close $table
if {$verdict ne "PASS"} {
    exit 1
}

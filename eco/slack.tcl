# ============================================================================
# slack.tcl
# Worst slack of a path selection
# ============================================================================

# The worst slack of the paths that the arguments select, or - where there is
# none
proc slack_of {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $ends] == 0} {
        return "-"
    }
    return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

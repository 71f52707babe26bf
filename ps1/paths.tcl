# ============================================================================
# paths.tcl
# Slack through the nets that PS-1 adds
# ============================================================================

source [file join [file dirname [info script]] .. eco common.tcl]
source [file join [file dirname [info script]] .. eco slack.tcl]
set eco_dir $::env(ECO_DIR)
set mode    $::env(PS1_MODE)
set table   $::env(PS1_PATH_TABLE)

read_libraries {slow fast}
read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_sdc [file join $::env(PS1_SDC_DIR) $mode.sdc]
read_corner_parasitics $eco_dir/final.spef

# ----------------------------------------------------------------------------
# Paths through the OR of the mend
# ----------------------------------------------------------------------------
set out [open $table a]
foreach corner {slow fast} {
    foreach net {eco_ps1_stale_n eco_ps1_stale_read} {
        set through [get_nets $net]
        if {[llength $through] == 0} {
            error "no net $net in $eco_dir/final.odb"
        }
        puts $out [format "%-7s %-5s %-22s %8s %8s" $mode $corner $net \
            [slack_of -through $through -corner $corner -path_delay max] \
            [slack_of -through $through -corner $corner -path_delay min]]
    }
}
close $out

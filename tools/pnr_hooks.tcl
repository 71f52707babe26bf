# ============================================================================
# pnr_hooks.tcl
# Layout tool options and messages beyond OpenROAD's
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and builds the negative latency that the clock tree stage puts on the macro
# clock pins only with -latency_as_skew. The bound leaves room for that lead
# within the 0.6 ns limit.
set tool_options(clock_tree) {-max_skew 0.25 -latency_as_skew}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# laypnr's global route ends without an error when the overflow is only over
# the adjusted capacity, and gives it in GRT-9010. With -allow_congestion it
# also ends on overflow beyond the real tracks, and then gives only GRT-0115
# and the overflow in the last column of the Total line of its final
# congestion report. The count is the larger of the two, and a log without
# that report is an error rather than a zero.
proc route_overflow {log} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
    if {[llength $totals] == 0} {
        error "the global route's log holds no final congestion report"
    }
    set overflow [lindex $totals end]
    foreach {line tracks} [regexp -all -inline {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $log] {
        set overflow [expr {max($overflow, $tracks)}]
    }
    return $overflow
}

# ----------------------------------------------------------------------------
# Route of a metal-only change
# ----------------------------------------------------------------------------
# laypnr's detailed route cures antenna violations at its end and may add
# diodes for that. A metal-only change takes no cell, so the cure keeps to
# metal bridges.
set tool_options(eco_route) {-bridge_antennas}


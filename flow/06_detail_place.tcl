# ============================================================================
# 06_detail_place.tcl
# Port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 05_scan_stitch
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# Timing repair removed the buffer of pwdata[1] and left the port driving
# logic, so the nets between the ports and their buffers are kept whole. The
# clock ports stay free for the tree builder.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk pclk}} {
        $net setDoNotTouch 1
    }
}
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
source [file join $flow_scripts tie_clusters.tcl]

# The spares go in after the tie repair, which would otherwise split their
# tie nets, and before repair, which then leaves them alone.
source [file join $flow_scripts spares.tcl]

repair_design -max_utilization 80
detailed_placement
optimize_mirroring

# scan_en reaches every scan flop, so it must leave the port as a tree
set scan_enable [[$block findBTerm scan_en] getNet]
set port_fanout [llength [$scan_enable getITerms]]
if {$port_fanout > 8} {
    error "scan_en drives $port_fanout pins from the port, no buffer tree"
}
set tree_nets [list $scan_enable]
set tree_buffers 0
set tree_sinks 0
set tree_fanout 0
while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    set tree_fanout [expr {max($tree_fanout, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
            incr tree_buffers
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr tree_sinks
        }
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent [expr {100 * $max_repair_buffers}]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $flow_dir/reports
report_worst_slack -max -digits 3                          > $reports/place_wns.rpt
report_tns -digits 3                                       >> $reports/place_wns.rpt
report_worst_slack -min -digits 3                          >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -format end -digits 3 >> $reports/place_setup.rpt
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 3 >> $reports/place_setup.rpt
report_checks -path_delay max -path_group pclk -fields {slew cap fanout} -digits 3 >> $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area                                         > $reports/place_area.rpt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-24s %12.3f" "setup wns ns" [worst_slack -max]]
puts $summary [format "%-24s %12.3f" "setup tns ns" [total_negative_slack -max]]
puts $summary [format "%-24s %12.3f" "hold wns ns" [worst_slack -min]]
puts $summary [format "%-24s %12d" "cells" $cells]
puts $summary [format "%-24s %12.1f" "cell area um2" $cell_area]
puts $summary [format "%-24s %12d" "scan_en port fanout" $port_fanout]
puts $summary [format "%-24s %12d" "scan_en tree buffers" $tree_buffers]
puts $summary [format "%-24s %12d" "scan_en tree fanout" $tree_fanout]
puts $summary [format "%-24s %12d" "scan_en scan pins" $tree_sinks]
close $summary

save_stage 06_detail_place 1

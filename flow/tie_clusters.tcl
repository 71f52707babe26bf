# ============================================================================
# tie_clusters.tcl
# Constant nets rebuilt as local tie cells
# ============================================================================

# The registers without a reset hold RESET_B at one tie cell of the netlist,
# and the placer's timing repair buffers that net into a tree of about 1,200
# cells. Its constant edges are slow on long wires and fail the transition
# limit at sign-off, while repair never sees them. The tree is taken out, and
# every 8 loads at most within a square of the grid below get a tie cell of
# their own.
set tie_square 30.0
set tie_fanout 8
set tie_masters {1 sg13g2_tiehi 0 sg13g2_tielo}

set block [ord::get_db_block]

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Tree walk from each tie that drives a buffer or an inverter
set leaves {}
set tree_cells {}
set tree_nets {}
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set net [[output_iterm $tie] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set drives_tree 1
        }
    }
    if {!$drives_tree} {
        continue
    }
    lappend tree_cells $tie
    set pending [list [list $net [expr {$master eq "sg13g2_tiehi"}]]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net value
        set pending [lrange $pending 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend tree_cells $inst
                set inverted [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend pending [list [[output_iterm $inst] getNet] [expr {$inverted ? 1 - $value : $value}]]
            } else {
                lappend leaves [list $iterm $value]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            error "constant net [$net getName] reaches a port"
        }
    }
}

# Leaves by value and square
set squares {}
foreach leaf $leaves {
    lassign $leaf iterm value
    lassign [[$iterm getInst] getLocation] x y
    set key [list $value [expr {int([microns $x] / $tie_square)}] [expr {int([microns $y] / $tie_square)}]]
    dict lappend squares $key $iterm
    $iterm disconnect
}
foreach inst $tree_cells {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $tree_nets] {
    odb::dbNet_destroy $net
}

# One tie for every tie_fanout loads of a square, at their centre
set ties 0
dict for {key iterms} $squares {
    set value [lindex $key 0]
    for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
        set group [lrange $iterms $first [expr {$first + $tie_fanout - 1}]]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_masters $value]] constant_tie_$ties]
        set net [odb::dbNet_create $block constant_net_$ties]
        [output_iterm $tie] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
global_connect
puts "tie clusters: [llength $tree_cells] tree cells removed, [llength $leaves] loads on $ties tie cells"

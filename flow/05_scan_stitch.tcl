# ============================================================================
# 05_scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 04_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------
# A flop's clock is the port found by walking back from its clock pin through
# buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are taken in horizontal bands, west to east and back, north to south.
proc band_order {insts} {
    set band [dbu $::scan_band_height]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

set clk_flops  [band_order [dict get $flops clk]]
set pclk_flops [band_order [dict get $flops pclk]]
set total [expr {[llength $clk_flops] + [llength $pclk_flops]}]

# Chain lengths differ by one at most. The pclk flops end the last chain.
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}
set last [expr {$scan_chain_count - 1}]
if {[llength $pclk_flops] > [lindex $lengths $last]} {
    error "[llength $pclk_flops] pclk flops do not fit one chain of [lindex $lengths $last]"
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $last} {
        set count [expr {$count - [llength $pclk_flops]}]
    }
    lappend chains [lrange $clk_flops $start [expr {$start + $count - 1}]]
    incr start $count
}
set clk_section_length [llength [lindex $chains $last]]
lset chains $last [concat [lindex $chains $last] $pclk_flops]

# No chain ends on the first stage of a synchronizer, because its capture
# would then be seen at a scan output. The last other flop takes its place.
proc unfit_chain_end {inst} {
    return [regexp $::synchronizer_first_stage [$inst getName]]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set end [expr {[llength $members] - 1}]
    if {![unfit_chain_end [lindex $members $end]]} {
        continue
    }
    set floor [expr {$chain == $last ? $clk_section_length : 0}]
    for {set index [expr {$end - 1}]} {$index >= $floor} {incr index -1} {
        if {![unfit_chain_end [lindex $members $index]]} {
            break
        }
    }
    if {$index < $floor} {
        error "chain $chain has only synchronizer first stages to end on"
    }
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
    lset chains $chain $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. The tie goes, and the chain's
# last flop drives the port through a gate opened by test_mode.
proc test_mode_net {} {
    set net [port_net test_mode]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$cell getMaster] getName]]} {
            return [[$cell findITerm X] getNet]
        }
    }
    return $net
}

proc drive_scan_output {name flop} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
            $iterm disconnect
            set used 0
            foreach other [$cell getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $cell
            }
        } elseif {[$iterm isOutputSignal]} {
            error "port $name is driven by [$cell getName]"
        }
    }
    # The scan output is gated by test_mode, because some chains end on
    # registers without a reset, whose value would otherwise be unknown at
    # the port in function after reset.
    set gate [odb::dbInst_create [ord::get_db_block] \
        [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_[string map {[ _ ] {}} $name]"]
    [$gate findITerm A] connect [output_net $flop Q]
    [$gate findITerm B] connect [test_mode_net]
    [$gate findITerm X] connect $net
    place_beside $gate $flop
}

set record [open $flow_dir/scan_chains.txt w]
puts $record "# Scan chains of dpd_adapt, written by flow/05_scan_stitch.tcl"
puts $record "# chain  length  scan_in  scan_out, then one cell a line from scan_in to scan_out"

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    puts $record [format "chain %d %d scan_in\[%d\] scan_out\[%d\]" $chain [llength $members] $chain $chain]

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $members {
        set clock [expr {[lsearch -exact [dict get $flops pclk] $flop] >= 0 ? "pclk" : "clk"}]

        # The lockup latch passes the last clk flop's data on the low phase,
        # so the first pclk flop takes it on the next rising edge in shift.
        if {$chain == $last && $position == $clk_section_length && $position > 0} {
            set previous_flop [lindex $members [expr {$position - 1}]]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_latch]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [output_net $latch Q]
            place_beside $latch $previous_flop
            place_beside $tie $previous_flop
            puts $record [format "%6s  %s  %s" lockup [$latch getName] clk]
        }

        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
        puts $record [format "%6d  %s  %s" $position [string map [list "\\" ""] [$flop getName]] $clock]
        incr position
    }
    drive_scan_output "scan_out\[$chain\]" [lindex $members end]
}
close $record

global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins scan pins are left open"
}

read_constraints
check_constrained

set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-8s %8s" chain flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $report [format "%-8d %8d" $chain [llength [lindex $chains $chain]]]
}
puts $report [format "%-8s %8d" clk [llength $clk_flops]]
puts $report [format "%-8s %8d" pclk [llength $pclk_flops]]
close $report

write_verilog $flow_dir/05_scan_stitch.v
save_stage 05_scan_stitch 1

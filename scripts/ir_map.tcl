# ============================================================================
# ir_map.tcl
# Virus power and static drop of both rails
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

set database  $::env(IR_DB)
set vcd_file  $::env(IR_VCD)
set sim_log   $::env(IR_SIM_LOG)
set out_dir   $::env(IR_DIR)
set scale     $::env(IR_SCALE)
# IR_POWER_ONLY stops after the power, for the checks of the power method
set power_only [expr {[info exists ::env(IR_POWER_ONLY)] && $::env(IR_POWER_ONLY) eq "1"}]
# The run whose window of activity is taken: the power virus by default,
# or another testbench run. The window is the one that the run prints as
# NAME_from_ns and NAME_to_ns on lines that begin with FIGURE or WINDOW, and
# NAME is the workload's unless IR_WINDOW names another (a BIST group).
set workload  [expr {[info exists ::env(IR_WORKLOAD)] ? $::env(IR_WORKLOAD) : "virus"}]
set window_name [expr {[info exists ::env(IR_WINDOW)] && $::env(IR_WINDOW) ne "" ? $::env(IR_WINDOW) : $workload}]
set vcd_scope [expr {[info exists ::env(IR_VCD_SCOPE)] && $::env(IR_VCD_SCOPE) ne "" ? $::env(IR_VCD_SCOPE) : "dpd_adapt_tb/dut"}]
set supply    1.2
set rails     {VDD POWER VSS GROUND}
file mkdir $out_dir

read_corner_libraries typical

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
read_sdc $sdc_file
source $rc_script

# The platform's RC script sets every via to a tenth of the cut resistance
# that the technology LEF gives, and the grid's stacks would be solved at
# that, so each cut layer takes the LEF's figure again.
proc lef_cut_resistance {lef_file} {
    set cuts {}
    set layer ""
    set is_cut 0
    set lef [open $lef_file]
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set is_cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set is_cut 1
        } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
            set layer ""
            set is_cut 0
        }
    }
    close $lef
    if {[dict size $cuts] == 0} {
        error "no cut layer with a resistance in $lef_file"
    }
    return $cuts
}

dict for {layer ohms} [lef_cut_resistance $tech_lef] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut layer $layer: $ohms ohm"
}

# Before the tree the clock port drives every sink, and a propagated clock
# would see that net's slew at every register, so clocks stay ideal.
set clock_net [[$block findBTerm clk] getNet]
set clock_tree [expr {[llength [$clock_net getITerms]] <= 64}]
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity of the workload's window
# ----------------------------------------------------------------------------
set window {}
set passed 0
set log [open $sim_log]
foreach line [split [read $log] \n] {
    if {[regexp "^(?:FIGURE|WINDOW) ${window_name}_(from|to)_ns (\\d+)" $line -> edge value]} {
        dict set window $edge $value
    }
    if {[string match "BENCH PASS*" $line]} {
        set passed 1
    }
}
close $log
if {!$passed || ![dict exists $window from] || ![dict exists $window to]} {
    error "$sim_log: the $workload run did not pass or printed no window $window_name"
}

# IR_WINDOW_PART K/N takes the K-th of N equal parts of the window alone.
if {[info exists ::env(IR_WINDOW_PART)] && $::env(IR_WINDOW_PART) ne ""} {
    if {![regexp {^(\d+)/(\d+)$} $::env(IR_WINDOW_PART) -> part parts] || $part < 1 || $part > $parts} {
        error "IR_WINDOW_PART must be K/N with 1 <= K <= N, not $::env(IR_WINDOW_PART)"
    }
    set from   [dict get $window from]
    set length [expr {double([dict get $window to] - $from) / $parts}]
    dict set window from [expr {round($from + ($part - 1) * $length)}]
    dict set window to   [expr {round($from + $part * $length)}]
}

# The window is given in ns and read_vcd takes the dump's own time steps
set dump [open $vcd_file]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
    error "$vcd_file: no timescale"
}
set steps_per_ns [expr {1.0 / ($step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]
set begin [expr {round([dict get $window from] * $steps_per_ns)}]
set end   [expr {round([dict get $window to] * $steps_per_ns)}]
read_vcd -scope $vcd_scope -begin_time $begin -end_time $end -nets $vcd_file

utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "unparsed activity annotation:\n$annotation"
}
set annotated_share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
if {$annotated_share < 0.95} {
    error "the dump gives the activity of [format %.1f [expr {100 * $annotated_share}]]% of the pins"
}

# ----------------------------------------------------------------------------
# Clock-pin energy of the macros
# ----------------------------------------------------------------------------
# The timer weighs each condition of a macro's clock-pin energy (such as
# A_MEN & A_WEN & !A_REN) by the product of the pins' shares of time at 1.
# The enables move together, so that undercounts a march and any macro that
# is busy for part of the window. Each macro's clock-pin term is taken from
# the dump instead, by the enables' state at every edge, and the timer's own
# estimate of that term, computed the same way as the timer does, comes off.
set pin_table [open $out_dir/macro_pins.txt w]
set macro_libs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $pin_table "[$inst getName] [$master getName] [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    foreach lib [corner_library_files typical] {
        if {[string match "*/[$master getName]_*" $lib]} {
            lappend macro_libs $lib
        }
    }
}
close $pin_table
set macro_libs [lsort -unique $macro_libs]
if {$macro_libs eq ""} {
    error "no Liberty file of the macros"
}
puts [exec python3 [file join [file dirname [info script]] macro_power.py] --pins $out_dir/macro_pins.txt \
    --liberty {*}$macro_libs --dump $vcd_file --scope $vcd_scope \
    --window window [dict get $window from] [dict get $window to] --out $out_dir/macro_clock]
set macro_clock {}
set table [open $out_dir/macro_clock_window.txt]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 8} {
        error "unparsed line of the macro clock table: $line"
    }
    lassign $line name pin rising falling unknown energy joint_mw shares_mw
    if {![dict exists $macro_clock $name]} {
        dict set macro_clock $name {joint 0.0 shares 0.0}
    }
    dict set macro_clock $name joint [expr {[dict get $macro_clock $name joint] + $joint_mw}]
    dict set macro_clock $name shares [expr {[dict get $macro_clock $name shares] + $shares_mw}]
}
close $table

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $out_dir/power.rpt
report_power -highest_power_instances 20 >> $out_dir/power.rpt

# Every instance's power is scaled, so the grid carries the scaled currents
# and not a scaled drop.
set analysis_power 0.0
set virus_power 0.0
set scaled_power 0.0
set power_table [open $out_dir/instance_power.txt w]
set macro_table [open $out_dir/macro_power.txt w]
puts $macro_table [format "# %-44s %10s %10s %10s %10s %10s" instance leakage_mW timer_mW by_shares_mW from_dump_mW power_mW]
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst] 3]
    set analysis_power [expr {$analysis_power + $power}]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
        set name [$db_inst getName]
        if {![dict exists $macro_clock $name]} {
            error "macro $name has no clock-pin energy from the dump"
        }
        set timer_power $power
        set power [expr {$power + 1e-3 * ([dict get $macro_clock $name joint] - [dict get $macro_clock $name shares])}]
        puts $macro_table [format "  %-44s %10.4f %10.4f %10.4f %10.4f %10.4f" $name \
            [expr {1e3 * [lindex [sta::instance_power $inst] 2]}] [expr {1e3 * $timer_power}] \
            [dict get $macro_clock $name shares] [dict get $macro_clock $name joint] [expr {1e3 * $power}]]
    }
    set virus_power [expr {$virus_power + $power}]
    set scaled_power [expr {$scaled_power + $scale * $power}]
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$scale * $power}]
    lassign [$db_inst getLocation] x y
    puts $power_table [format "%.6e %.2f %.2f %s" $power [expr {double($x) / $dbu_per_um}] \
        [expr {double($y) / $dbu_per_um}] [$db_inst getName]]
}
close $power_table
close $macro_table

# ----------------------------------------------------------------------------
# Outline and macros, for the maps
# ----------------------------------------------------------------------------
set outline [open $out_dir/outline.txt w]
set die [$block getDieArea]
puts $outline [format "die %.2f %.2f %.2f %.2f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {double($v) / $dbu_per_um}}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outline [format "macro %.2f %.2f %.2f %.2f %s" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {double($v) / $dbu_per_um}}] [$inst getName]]
    }
}
close $outline

# ----------------------------------------------------------------------------
# Static drop, fed only at the supply taps
# ----------------------------------------------------------------------------
# The taps are the TopMetal2 pins of each supply port, as the grid stage
# placed them, and each becomes a source at its centre as wide as the pin.
set summary [open $out_dir/ir_summary.txt w]
puts $summary [format "%-22s %s" database $database]
puts $summary [format "%-22s %s" clocks [expr {$clock_tree ? "propagated" : "ideal"}]]
puts $summary [format "%-22s %s" workload $workload]
puts $summary [format "%-22s %d %d ns" window [dict get $window from] [dict get $window to]]
puts $summary [format "%-22s %.1f" annotated_pct [expr {100 * $annotated_share}]]
puts $summary [format "%-22s %s" window_name $window_name]
puts $summary [format "%-22s %.4f" analysis_power_mw [expr {1000 * $analysis_power}]]
puts $summary [format "%-22s %.4f" virus_power_mw [expr {1000 * $virus_power}]]
puts $summary [format "%-22s %.4f" scaled_power_mw [expr {1000 * $scaled_power}]]
puts $summary [format "%-22s %.3f" scale $scale]
puts $summary [format "%-22s %.3f" supply_v $supply]

if {$power_only} {
    close $summary
    exit
}

foreach {net_name type} $rails {
    set voltage [expr {$type eq "POWER" ? $supply : 0.0}]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "no supply port $net_name"
    }
    set sources [open $out_dir/[string tolower $net_name].vsrc w]
    set taps 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
            set size [expr {min([$box getDX], [$box getDY]) / double($dbu_per_um)}]
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
            puts $summary [format "%-22s %s %.3f %.3f %.3f" tap $net_name $x $y $size]
            incr taps
        }
    }
    close $sources
    if {$taps == 0} {
        error "$net_name has no TopMetal2 tap"
    }

    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    utl::teeStringBegin
    analyze_power_grid -net $net_name -vsrc $out_dir/[string tolower $net_name].vsrc \
        -voltage_file $out_dir/[string tolower $net_name]_voltage.csv \
        -error_file $out_dir/[string tolower $net_name]_grid_errors.txt
    set report [utl::teeStringEnd]
    if {![regexp -line {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop] ||
        ![regexp -line {Total power\s*:\s*(\S+)\s*W} $report -> solved_power]} {
        error "$net_name: unparsed drop report:\n$report"
    }
    puts $summary [format "%-22s %s %d" taps $net_name $taps]
    puts $summary [format "%-22s %s %.6f" solved_power_w $net_name $solved_power]
    puts $summary [format "%-22s %s %.6f" worst_drop_v $net_name $drop]
}
close $summary

# ============================================================================
# 01_floorplan.tcl
# Outline, rows, tracks, macros, keep-outs and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------
# Flops count at the size of their scan twins, which the swap after the
# floorplan puts in.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_flop_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set netlist_cell_area $cell_area

# A stand-in netlist without the logic takes the planned cell area.
if {[info exists ::env(FLOW_CELL_AREA)] && $::env(FLOW_CELL_AREA) > $cell_area} {
    set cell_area $::env(FLOW_CELL_AREA)
}

# ----------------------------------------------------------------------------
# Macro rows and channels
# ----------------------------------------------------------------------------
set macros {}
foreach {leaf master row column orient} $macro_plan {
    set inst [find_macro $leaf $master]
    dict set macros $leaf [list $inst $row $column $orient]
}

proc row_height {row} {
    set height 0.0
    dict for {leaf entry} $::macros {
        lassign $entry inst macro_row
        if {$macro_row eq $row} {
            set height [expr {max($height, [microns [[$inst getMaster] getHeight]])}]
        }
    }
    return $height
}

# Signal nets that leave a row, tie cells aside
proc row_nets {row} {
    set nets {}
    dict for {leaf entry} $::macros {
        lassign $entry inst macro_row
        if {$macro_row ne $row} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict size $nets]
}

set channel_nets {}
foreach {channel rows} $channel_rows {
    set nets 0
    foreach row $rows {
        incr nets [row_nets $row]
    }
    dict set channel_nets $channel $nets
}

set stack 0.0
foreach row {R1 R2 R3 R4 R5 R6} {
    set stack [expr {$stack + [row_height $row]}]
}
set stack [expr {$stack + 3 * $back_to_back_gap}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_pitch  [microns [$site getHeight]]

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [expr {sqrt($aspect_ratio * $core_area)}]
set core_height [expr {$core_width / $aspect_ratio}]

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_pitch) * $row_pitch}]
if {[llength $frozen_core] == 2} {
    puts [format "floorplan: the utilization rule gives a core of %.2f x %.2f um, the frozen outline %.2f x %.2f um" \
        $core_width $core_height {*}$frozen_core]
    lassign $frozen_core core_width core_height
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
        abs($core_height / $row_pitch - round($core_height / $row_pitch)) > 1e-6} {
        error "the frozen core $frozen_core is off the site grid of $site_width x $row_pitch um"
    }
}
set spare [expr {$core_height - $stack}]
if {$spare <= 0} {
    error "the macro rows need [format %.1f $stack] um, the outline gives [format %.1f $core_height] um"
}

set net_total [tcl::mathop::+ {*}[dict values $channel_nets]]
set channel_height {}
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "%-8s %-8s %8s %10s %10s" channel rows nets height_um nets_per_um]
foreach {channel rows} $channel_rows {
    set nets [dict get $channel_nets $channel]
    set height [expr {$spare * $nets / $net_total}]
    dict set channel_height $channel $height
    puts $report [format "%-8s %-8s %8d %10.1f %10.2f" $channel [join $rows ,] $nets $height [expr {$nets / $height}]]
    if {$nets / $height > $usable_tracks_per_um} {
        puts "floorplan: channel $channel carries [format %.2f [expr {$nets / $height}]] nets per um, over the $usable_tracks_per_um usable tracks"
    }
}

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid
make_tracks Metal1    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal2    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal3    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal4    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal5    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set core_left   $core_margin_x
set core_right  [expr {$core_margin_x + $core_width}]
set core_top    [expr {$core_margin_y + $core_height}]
set core_bottom $core_margin_y

set column_width [microns [[[lindex [dict get $macros cap_module0] 0] getMaster] getWidth]]
set column_x [dict create \
    west  $core_left \
    east  [expr {$core_left + $column_width + $spine_width}]]

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Rows from the north edge down, in back-to-back pairs
set row_top {}
set y [expr {$core_top - [dict get $channel_height N0]}]
foreach {upper lower channel} {R1 R2 CB R3 R4 CH2 R5 R6 S0} {
    dict set row_top $upper $y
    set y [expr {$y - [row_height $upper] - $back_to_back_gap}]
    dict set row_top $lower $y
    set y [expr {$y - [row_height $lower] - [dict get $channel_height $channel]}]
}

dict for {leaf entry} $macros {
    lassign $entry inst row column orient
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$column eq "logic"} {
        set x [expr {$core_right - $width}]
    } else {
        set x [dict get $column_x $column]
    }
    set x [snap_down $x $core_left $site_width]
    set y [snap_down [expr {[dict get $row_top $row] - $height}] $core_bottom $row_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Macros must lie inside the core and apart
set placed [macro_instances]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [dbu $core_left] || [$box xMax] > [dbu $core_right] ||
        [$box yMin] < [dbu $core_bottom] || [$box yMax] > [dbu $core_top]} {
        error "macro [$inst getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
        set a [[lindex $placed $i] getBBox]
        set b [[lindex $placed $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros [[lindex $placed $i] getName] and [[lindex $placed $j] getName] overlap"
        }
    }
}
if {[llength $placed] != [dict size $macros]} {
    error "[llength $placed] macros in the netlist, [dict size $macros] in the plan"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each macro carries a halo, and the gaps between back-to-back rows are kept
# for the straps.
set halo [dbu $macro_halo]
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [dbu $core_left])}] [expr {max([$box yMin] - $halo, [dbu $core_bottom])}] \
        [expr {min([$box xMax] + $halo, [dbu $core_right])}] [expr {min([$box yMax] + $halo, [dbu $core_top])}]
}

proc row_span {row} {
    set low  1e12
    set high -1e12
    dict for {leaf entry} $::macros {
        lassign $entry inst macro_row
        if {$macro_row eq $row} {
            set box [$inst getBBox]
            set low  [expr {min($low,  [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    return [list $low $high]
}

set west_x0 [dict get $column_x west]
set east_x1 [expr {[dict get $column_x east] + $column_width}]
foreach {upper lower} {R1 R2 R3 R4 R5 R6} {
    set top    [lindex [row_span $upper] 0]
    set bottom [lindex [row_span $lower] 1]
    odb::dbBlockage_create $block [dbu $west_x0] [dbu $bottom] [dbu $east_x1] [dbu $top]
}

# The spine stays free of cells across R1 and R2
set spine_x0 [expr {$west_x0 + $column_width}]
set spine_x1 [dict get $column_x east]
set spine_box [list $spine_x0 [lindex [row_span R2] 0] $spine_x1 [lindex [row_span R1] 1]]
odb::dbBlockage_create $block {*}[lmap value $spine_box {dbu $value}]

# Soft blockages at the channel mouths: both ends of the spine, the spine
# below R2, the gap beside cap_combined and the open east column across R1,
# so that the placer leaves room for the wires that pass them.
set mouths {}
lappend mouths [list $spine_x0 [expr {[lindex $spine_box 3] + $macro_halo}] \
    $spine_x1 [expr {[lindex $spine_box 3] + $macro_halo + $mouth_depth}]]
lappend mouths [list $spine_x0 [expr {[lindex $spine_box 1] - $macro_halo - $mouth_depth}] \
    $spine_x1 [expr {[lindex $spine_box 1] - $macro_halo}]]
foreach {upper lower} {R3 R4 R5 R6} {
    lappend mouths [list $spine_x0 [lindex [row_span $lower] 0] $spine_x1 [lindex [row_span $upper] 1]]
}
set combined_box [[lindex [dict get $macros cap_combined] 0] getBBox]
lappend mouths [list [expr {$east_x1 + $macro_halo}] [microns [$combined_box yMin]] \
    [expr {[microns [$combined_box xMin]] - $macro_halo}] [microns [$combined_box yMax]]]
lappend mouths [list [expr {$east_x1 + $macro_halo}] [lindex [row_span R1] 0] \
    [expr {min($east_x1 + $macro_halo + $mouth_depth * 4, $core_right)}] [lindex [row_span R1] 1]]
foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
        continue
    }
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_groups [list \
    [list $west_x0 [expr {$west_x0 + $column_width}] 0 255] \
    [list [dict get $column_x east] $east_x1 256 511]]
set tail {}
for {set bit 512} {$bit < 544} {incr bit} {
    lappend tail "cap_data\[$bit\]"
}
lappend tail cap_valid cap_trigger
for {set bit 0} {$bit < 32} {incr bit} {
    lappend tail "coef_data\[$bit\]"
}
lappend tail coef_valid coef_first coef_last coef_ready

proc spread {names x0 x1} {
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set placed {}
    set index 0
    foreach name $names {
        set x [expr {$x0 + ($index + 0.5) * $step}]
        lappend placed $name [expr {round($x / 0.48) * 0.48}]
        incr index
    }
    return $placed
}

set north_pins {}
foreach group $north_groups {
    lassign $group x0 x1 first last
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "cap_data\[$bit\]"
    }
    lappend north_pins {*}[spread $names $x0 $x1]
}
lappend north_pins {*}[spread $tail [expr {$east_x1 + $macro_halo}] [expr {$core_right - $macro_halo}]]
foreach {name x} $north_pins {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
}

# West pins sit in the middle of their channel
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set channel_middle [dict create \
    N0  [expr {$core_top - [dict get $channel_height N0] / 2}] \
    CB  [expr {([lindex [row_span R2] 0] + [lindex [row_span R3] 1]) / 2}] \
    CH2 [expr {([lindex [row_span R4] 0] + [lindex [row_span R5] 1]) / 2}]]
foreach {channel patterns} $west_pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_names $pattern]
    }
    set y [expr {[dict get $channel_middle $channel] + ([llength $names] - 1) * $west_pin_pitch / 2}]
    foreach name $names {
        set y_track [expr {round($y / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y_track] -force_to_die_boundary
        set y [expr {$y - $west_pin_pitch}]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-28s %12.1f" "netlist cell area um2" $netlist_cell_area]
puts $report [format "%-28s %12.1f" "cell area used um2" $cell_area]
puts $report [format "%-28s %12.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %12.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-28s %12.2f x %.2f" "die um" $die_width $die_height]
puts $report [format "%-28s %12.1f" "utilization %" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach channel {N0 CB CH2 S0} {
    puts $report [format "%-28s %12.1f" "channel $channel um" [dict get $channel_height $channel]]
}
close $report

# Heights that the grid stage needs
set record [open $flow_dir/01_floorplan.vars w]
puts $record "set tap_heights [list [list [dict get $channel_middle N0] [dict get $channel_middle CB]]]"
puts $record "set spine_box [list $spine_box]"
close $record

save_stage 01_floorplan 1

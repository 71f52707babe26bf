# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

set db         [ord::get_db]
set spare_dir  $flow_dir/spares
file mkdir $spare_dir

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set spare_cells {}
set spare_inputs 0
foreach {role master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_cells [list $role$index $master]
        incr spare_inputs [llength [input_pins $master]]
    }
}
set tie_master [$db findMaster $spare_tie]
set tie_count  [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend spare_cells [list tie$index $tie_master]
}

set row_pitch   [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set group_width 0.0
foreach cell $spare_cells {
    set group_width [expr {$group_width + [microns [[lindex $cell 1] getWidth]]}]
}
set group_area [expr {$group_width * $row_pitch}]

# ----------------------------------------------------------------------------
# Floor for the site choice
# ----------------------------------------------------------------------------
# Rows, keep-outs and the logic cells go to the site chooser. A group's box
# is given a third wider than its rows need, to leave room for legalization.
set floor [open $spare_dir/floor.txt w]
puts $floor "radius     $spare_cover_radius"
puts $floor "share      $spare_area_share"
puts $floor "pitch      $spare_site_pitch"
puts $floor "spacing    $spare_site_spacing"
puts $floor "group_area $group_area"
puts $floor "group_box  [expr {1.33 * $group_width / $spare_group_rows}] [expr {$spare_group_rows * $row_pitch}]"

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

puts $floor "core [box_microns [$block getCoreArea]]"
foreach row [$block getRows] {
    puts $floor "row [box_microns [$row getBBox]]"
}
# The soft blockages at the channel mouths take groups too, because the
# spine between the lower macro rows holds logic that no channel site
# reaches within the radius.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        puts $floor "keepout [box_microns [$blockage getBBox]]"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        puts $floor "keepout [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}]\
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]"
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    puts $floor [format "cell %s %.3f %.3f %.3f" [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
close $floor

puts [exec python3 [file join $flow_scripts spare_sites.py] $spare_dir/floor.txt $spare_dir/sites.txt]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set core_y0 [microns [[$block getCoreArea] yMin]]

# Cells are dealt out widest first, each to the shortest row
proc group_rows {cells rows} {
    set widths [lrepeat $rows 0]
    set members [lrepeat $rows {}]
    foreach cell $cells {
        set shortest 0
        for {set row 1} {$row < $rows} {incr row} {
            if {[lindex $widths $row] < [lindex $widths $shortest]} {
                set shortest $row
            }
        }
        lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $cell 1] getWidth]}]
        lset members $shortest [concat [lindex $members $shortest] [list $cell]]
    }
    return [list $widths $members]
}

set groups 0
set sites [open $spare_dir/sites.txt r]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {![regexp {^site (\d{2,}) (\S+) (\S+)$} $line -> group x y]} {
        error "unread spare site: $line"
    }

    # Cells and tie nets
    set insts {}
    set inputs {}
    foreach cell $spare_cells {
        lassign $cell role master
        set inst [odb::dbInst_create $block $master spare_g${group}_$role]
        lappend insts $inst
        if {![string match tie* $role]} {
            foreach pin [input_pins $master] {
                lappend inputs [$inst findITerm $pin]
            }
        }
    }
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
        set net [odb::dbNet_create $block spare_g${group}_low$index]
        [[$block findInst spare_g${group}_tie$index] findITerm $spare_tie_pin] connect $net
        lappend tie_nets $net
    }
    set position 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$position / $spare_tie_fanout}]]
        incr position
    }

    # Rows around the site, centred on it
    set row_base [expr {int(floor(($y - $core_y0) / $row_pitch)) - $spare_group_rows / 2}]
    lassign [group_rows [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $spare_cells] $spare_group_rows] widths members
    for {set row 0} {$row < $spare_group_rows} {incr row} {
        set row_y [dbu [expr {$core_y0 + ($row_base + $row) * $row_pitch}]]
        set orient [expr {[dict exists $row_orient $row_y] ? [dict get $row_orient $row_y] : "R0"}]
        set cell_x [dbu [expr {round(($x - [microns [lindex $widths $row]] / 2) / $site_width) * $site_width}]]
        foreach cell [lindex $members $row] {
            set inst [$block findInst spare_g${group}_[lindex $cell 0]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            incr cell_x [[lindex $cell 1] getWidth]
        }
    }

    # Repair and later changes must leave the groups whole.
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr groups
}
close $sites

if {$groups == 0} {
    error "no spare groups were placed"
}
global_connect
puts [format "spares: %d groups of %d cells, %d tie cells a group, %.1f um2 a group" \
    $groups [llength $spare_cells] $tie_count $group_area]

# ============================================================================
# 02_grid.tcl
# Power grid, supply taps and supply checks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 01_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $strap_spacing -pitch $top1_pitch \
    -offset $top1_offset -extend_to_core_ring

# TopMetal2 straps in side-by-side pairs, the west and east taps in the
# middle of the gaps between them
set core_bottom [microns [$core yMin]]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing $strap_spacing \
    -pitch $top2_pitch -offset $top2_offset -extend_to_core_ring

source $flow_dir/01_floorplan.vars
set tap_pair [expr {2 * $tap_width + $tap_spacing}]
foreach height $tap_heights {
    set slot [expr {round(($height - $core_bottom - $top2_offset - $top2_pitch / 2) / $top2_pitch)}]
    set offset [expr {$top2_offset + ($slot + 0.5) * $top2_pitch - $tap_pair / 2 + $top2_width}]
    add_pdn_stripe -grid core -layer TopMetal2 -width $tap_width -spacing $tap_spacing \
        -pitch [expr {2 * $core_height}] -offset $offset -number_of_straps 1 -extend_to_boundary
}

# The stacks from the rails to TopMetal1 pass every signal layer. At the
# default width each took five Metal2 and Metal4 tracks at every rail under
# a strap, so they are kept to one cut and minimum metal on the way up.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Metal5 straps run east to west over each macro and cross its Metal4 supply
# pins, and TopMetal1 picks them up from above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo $macro_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# South taps
# ----------------------------------------------------------------------------
# The ring's inner wire (VDD) lies behind the outer one (VSS) on the same
# layer, so its tap steps down to a TopMetal1 jumper under the outer wire.
set top1  [[ord::get_db_tech] findLayer TopMetal1]
set top2  [[ord::get_db_tech] findLayer TopMetal2]
set width [dbu $tap_width]
set outer_bottom [expr {[$core yMin] - [dbu [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]]}]
set outer_top    [expr {$outer_bottom + [dbu $ring_width]}]
set inner_top    [expr {[$core yMin] - [dbu $ring_offset]}]
set core_left    [microns [$core xMin]]
set slot [expr {round(([microns [$die xMax]] / 2 - $core_left - $top1_offset - $top1_pitch / 2) / $top1_pitch)}]
set south_x [dbu [expr {$core_left + $top1_offset + ($slot + 0.5) * $top1_pitch + $top1_width - $tap_pair / 2}]]

set vdd_x $south_x
set vss_x [expr {$south_x + [dbu [expr {$tap_width + $tap_spacing}]]}]

set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $vdd_wire $top2 $vdd_x [$die yMin] [expr {$vdd_x + $width}] [expr {$outer_bottom - [dbu $tap_spacing]}] STRIPE
odb::dbSBox_create $vdd_wire $top1 $vdd_x [$die yMin] [expr {$vdd_x + $width}] $inner_top STRIPE
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $vss_wire $top2 $vss_x [$die yMin] [expr {$vss_x + $width}] $outer_top STRIPE

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# A pin covers the last tap width of every TopMetal2 shape that meets the die
# edge, and no more than the shape, or the router finds a pin without metal.
set edge [dbu $tap_width]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set taps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set pieces {}
            if {[$box xMin] == [$die xMin]} {
                lappend pieces [list [$box xMin] [$box yMin] [expr {min([$box xMin] + $edge, [$box xMax])}] [$box yMax]]
            }
            if {[$box xMax] == [$die xMax]} {
                lappend pieces [list [expr {max([$box xMax] - $edge, [$box xMin])}] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[$box yMin] == [$die yMin]} {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMin] + $edge, [$box yMax])}]]
            }
            foreach piece $pieces {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top2 {*}$piece
                $pin setPlacementStatus FIRM
                incr taps
            }
        }
    }
    if {$taps != 5} {
        error "$net_name has $taps taps at the die edge, 5 planned"
    }
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $flow_dir/reports/grid_$net_name.rpt
}

save_stage 02_grid

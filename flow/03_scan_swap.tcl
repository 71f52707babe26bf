# ============================================================================
# 03_scan_swap.tcl
# Swap of every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 02_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "the netlist has no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has the flop's pins and SCD and SCE besides, so each flop is
# taken out and its twin put in under the same name and on the same nets.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Every flop must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}

global_connect

set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report [format "%-32s %8d" "flops swapped" $swapped]
puts $report [format "%-32s %8d" "other sequential cells" [llength $plain]]
foreach entry $plain {
    puts $report "  $entry"
}
close $report

set latches {}
foreach entry $plain {
    if {![string match *sg13g2_slgcp* $entry]} {
        lappend latches $entry
    }
}
if {[llength $latches] > 0} {
    error "[llength $latches] sequential cells have no scan twin, such as [lindex $latches 0]"
}

save_stage 03_scan_swap 1

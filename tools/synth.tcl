# ============================================================================
# synth.tcl
# Synthesis of dpd_adapt at the slow corner
# ============================================================================

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set threads   $::env(THREADS)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} {
    set macros $::env(SRAM_MASTERS)
}

file mkdir $out_dir
set_thread_count $threads

# Libraries, macros last
# The platform's LEF views come first, as sign-off reads them. The macros'
# Liberty is the kit's, whose read data pins carry the right load limit.
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc macro_lef {name} {
    if {[file exists $::platform/lef/$name.lef]} {
        return $::platform/lef/$name.lef
    }
    return $::kit/sg13g2_sram/lef/$name.lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_lef $macro]
}

# Cells kept out of mapping
# Scan flops come in by the swap after the floorplan, and the only latch is the
# lockup latch that stitching adds. Clock gates are instantiated in their
# wrapper only, and no gating is inferred. Delay cells are left to hold repair. The probe and three-state cells
# have no use in a flat synchronous block.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_dlygate*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Registers as written
# Every register of the source keeps its own flop and polarity, so that the
# equivalence check and the register list of sign-off pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units by name
# Logic is optimized across the module borders as in a flat build, and each
# cell is then named after the unit it came from, for reports by unit.
set_keep_hierarchy -all -across
set_flatten_separator .

# Source
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# A line of the constraints that cannot run is only a warning here, so a
# build without both clocks must stop rather than map for area.
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "the constraints create no clock $clock"
    }
}

# Build
synthesize -stages $out_dir/stages
report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist -flat -paths $::env(SYNTH_NETLIST)

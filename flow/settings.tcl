# ============================================================================
# settings.tcl
# Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design        dpd_adapt
set flow_dir      $::env(FLOW_DIR)
set netlist_file  $::env(FLOW_NETLIST)
set sdc_file      $::env(FLOW_SDC)
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2

set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The platform's LEF views come first, as sign-off reads them, and the kit's
# stand in for macros that the platform lacks. The macros' Liberty is the
# kit's: the platform's copy for the 256x64 macro gives A_DOUT a maximum
# load of 6.4e-14 pF, a slip of units for the kit's 0.064 pF, and repair
# would then buffer every read data pin.
proc macro_lef {master} {
    set platform_file $::platform/lef/$master.lef
    if {[file exists $platform_file]} {
        return $platform_file
    }
    return $::kit/sg13g2_sram/lef/$master.lef
}

set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set slow_libs     [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs     [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs      [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macro_lefs    {}
foreach master $macro_masters {
    lappend macro_lefs [macro_lef $master]
    lappend slow_libs  $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs  $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    lappend typ_libs   $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set rc_script     $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.52
# The outline frozen with the RTL (specification, section 13), core width
# and height in um. The utilization rule sized it from the netlist of the
# freeze; later netlists keep it, and the floorplan reports their
# utilization over it. An empty value sizes the core from the rule again.
set frozen_core         {2260.32 1508.22}
set aspect_ratio        1.5
set site_name           CoreSite
set core_margin_x       20.16
set core_margin_y       26.46
set spine_width         160.0
set back_to_back_gap    20.0
set macro_halo          10.0
set mouth_depth         30.0

# The outline is fixed by the utilization, and the height left beside the
# macro rows goes to the channels in proportion to the nets that leave their
# facing rows. A channel carries those nets east and west on Metal3 and
# Metal5, of which about 3.2 tracks per um of height are usable beside the
# cells' own wiring.
set usable_tracks_per_um 3.2

# Macro plan: leaf name, master, row, column, orientation
set macro_plan {
    cap_module0        RM_IHPSG13_1P_256x64_c2_bm_bist  R1  west   MX
    cap_module4        RM_IHPSG13_1P_256x64_c2_bm_bist  R1  east   MX
    cap_module1        RM_IHPSG13_1P_256x64_c2_bm_bist  R2  west   R0
    cap_module5        RM_IHPSG13_1P_256x64_c2_bm_bist  R2  east   R0
    cap_combined       RM_IHPSG13_1P_256x32_c2_bm_bist  R2  logic  R0
    cap_module2        RM_IHPSG13_1P_256x64_c2_bm_bist  R3  west   MX
    cap_module6        RM_IHPSG13_1P_256x64_c2_bm_bist  R3  east   MX
    cap_module3        RM_IHPSG13_1P_256x64_c2_bm_bist  R4  west   R0
    cap_module7        RM_IHPSG13_1P_256x64_c2_bm_bist  R4  east   R0
    equation_module0   RM_IHPSG13_1P_256x64_c2_bm_bist  R5  west   MX
    equation_module1   RM_IHPSG13_1P_256x64_c2_bm_bist  R5  east   MX
    equation_combiner  RM_IHPSG13_1P_256x64_c2_bm_bist  R6  west   R0
    coefficients       RM_IHPSG13_2P_256x32_c2_bm_bist  R6  east   R0
}

# Rows facing each channel
set channel_rows {N0 {R1} CB {R2 R3} CH2 {R4 R5} S0 {R6}}

# Pins
set north_pin_layer     Metal4
set west_pin_layer      Metal3
set west_pin_pitch      2.1

# West edge, north to south, by the channel at whose height each group sits.
# The test pins sit with the clock in CB, the middle of the logic, because
# their nets reach every part of the die.
set west_pin_groups {
    CB  {clk rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
         scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1]
         scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    CH2 {pclk presetn psel penable pwrite
         paddr[*] pwdata[*] prdata[*] pready pslverr}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Metal1 is left to the cells' own wiring. The global route keeps the
# platform's reserve of 5% on every layer. The last overflow lay in gcells
# that straddle the macro edges at the channel mouths, where a reserve of a
# quarter or more left less than the macros' own pins need, while the router
# still had free tracks there. Routes are not weighted by slack, so that
# nets near the worst slack can also step round such a gcell.
set signal_layers        Metal2-Metal5
set route_adjustments    {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05}
set global_route_options {-critical_nets_percentage 0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
# TopMetal2 wires as long as the core need 5 um between them, so the ring
# and the side-by-side straps and taps keep that spacing.
set ring_width          4.0
set ring_spacing        5.0
set ring_offset         2.0
set top1_width          2.2
set top1_pitch          75.6
set top1_offset         13.6
set top2_width          2.2
set top2_pitch          75.6
set top2_offset         13.6
set macro_strap_width   2.0
set macro_strap_pitch   20.0
set macro_strap_offset  5.0
set tap_width           10.0
set tap_spacing         5.0
set strap_spacing       5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count    8
set scan_flop_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_latch        sg13g2_dllrq_1
set scan_out_gate       sg13g2_and2_2
set scan_band_height    60.0
set synchronizer_first_stage {(^|[./])stage1($|[$_.\[])}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# At 0.62 the placer packed the channels beside the macro rows and left the
# east logic column half empty, and the global route overflowed at the
# spine's mouths and along the west die edge. At 0.50 the cells spread into
# the logic column and the route has no overflow.
set place_density       0.50
set setup_margin        0.0
set max_repair_buffers  0.2

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Cells of one group: role, master, count
set spare_mix {
    inv   sg13g2_inv_1      2
    nand  sg13g2_nand2_1    2
    nor   sg13g2_nor2_1     2
    aoi   sg13g2_a21oi_1    1
    oai   sg13g2_o21ai_1    1
    mux   sg13g2_mux2_1     1
    xor   sg13g2_xor2_1     1
    buf   sg13g2_buf_4      1
    flop  sg13g2_sdfrbpq_1  2
}
set spare_tie            sg13g2_tielo
set spare_tie_pin        L_LO
set spare_tie_fanout     8

# Every logic cell must end within 150 um of a group, centre to centre. The
# sites cover every point of the rows at 130 um, so that the cells that
# repair adds later are covered too. Repair can still put a cell in a
# macro's 10 um halo, and a group's centre moved 5 um in legalization.
set spare_cover_radius   130.0
set spare_area_share     0.02
set spare_site_pitch     15.0
set spare_site_spacing   50.0
set spare_group_rows     3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Every net of the tree keeps to the kit's fanout limit of 8. The tree
# builder is given no buffer distance: at 160 um it strung the tree across
# the die and the insertion delay reached 2.93 ns, against 1.68 ns without.
set clock_max_fanout        8

# The macro clock pins are hung on the register tree this far ahead of the
# mean register arrival, which gives the SRAM inputs hold and the read paths
# time (the design review, DR-12).
set macro_clock_lead        0.30
set macro_clock_pattern     {^[AB]_(BIST_)?CLK$}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The SRAM inputs get a larger hold margin than the registers, because their
# hold times grow steeply with slew.
set setup_margin_tree       0.05
set hold_margin             0.03
set sram_hold_margin        0.10

# The port budgets count from the registers' mean clock arrival. At the fast
# corner the flow read a capture port register's clock 0.09 ns after that
# reference and sign-off, which times one corner a session, 0.16 ns after
# it, so the register missed hold at sign-off by 0.004 ns. The registers
# that data ports reach get this margin in repair.
set port_hold_margin        0.10
set port_hold_inputs        {cap_* coef_ready paddr* psel penable pwrite pwdata* scan_in*}

# The platform's extraction rules are nominal only. Sign-off times the slow
# corner with max RC and the fast corner with min RC, the nominal
# capacitance times these factors, and the last repairs and the final
# report read the same corners. On nominal wires alone, run R20 read its
# worst path (minimum-size gates on long wires) at +0.49 ns, which sign-off
# read at -0.059 ns.
set corner_cap_scale        {slow 1.12 fast 0.88}

# The last repairs keep this much setup slack on those corners.
set eco_setup_margin        0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set antenna_cell            sg13g2_antennanp
set antenna_margin          10
set detail_route_iterations 64

# Decap cells take the space left after repair, ahead of detailed routing so
# that the router sees them. Put in after routing, as fill, they broke rule
# M1.b against the routed pins. The placer fills each gap with the widest
# cells first, so fill cells close only what is left of it below four sites.
set decap_cells             {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells              {sg13g2_fill_2 sg13g2_fill_1}
set rc_rules                $platform/IHP_rcx_patterns.rules

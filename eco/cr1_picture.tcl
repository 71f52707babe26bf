# ============================================================================
# cr1_picture.tcl
# Picture of the nets that CR-1 routes
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# The route session's design carries the wires of the changed nets alone
read_def $::env(PICTURE_DEF)

set options [list \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* false} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true}]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4} {
    lappend options -display_option [list Layers/$layer true]
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)

# ============================================================================
# picture.tcl
# Picture of a placed design from its DEF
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
read_def $::env(PICTURE_DEF)

# Cells and macros only, so the file stays small
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    $::env(PICTURE_FILE)

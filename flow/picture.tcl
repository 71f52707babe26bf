# ============================================================================
# picture.tcl
# Picture of a placed design from its DEF
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, so the file stays small
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    $::env(PICTURE_FILE)

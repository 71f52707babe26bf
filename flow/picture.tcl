# ============================================================================
# picture.tcl
# Picture of a placed or routed design from its DEF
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

# Cells and macros, and the layers named, so the file stays small
set options [list \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true}]
if {[info exists ::env(PICTURE_LAYERS)]} {
    foreach layer $::env(PICTURE_LAYERS) {
        lappend options -display_option [list Layers/$layer true]
    }
    lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
    lappend options -display_option [list {Instances/Physical/Fill cell} false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)

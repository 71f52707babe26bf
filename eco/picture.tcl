# ============================================================================
# picture.tcl
# Picture of the nets that an ECO routes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The route session's design carries the wires of the changed nets alone
read_def_design $::env(PICTURE_DEF)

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

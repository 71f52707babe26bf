# ============================================================================
# cr1_common.tcl
# Settings and design loading shared by the ECO sessions
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

# A design from DEF, on the flow's technology, cell and macro views
proc read_def_design {def_file} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_def $def_file
}

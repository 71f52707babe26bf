# ============================================================================
# common.tcl
# Settings and design loading of the ECO sessions
# ============================================================================

# An ECO on a derivative's database loads that derivative's layout scripts
set eco_flow_scripts [file join [file dirname [info script]] .. flow]
if {[info exists ::env(ECO_FLOW_SCRIPTS)]} {
    set eco_flow_scripts $::env(ECO_FLOW_SCRIPTS)
}
source [file join $eco_flow_scripts load.tcl]

# A design from DEF, on the flow's technology, cell and macro views
proc read_def_design {def_file} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_def $def_file
}

# ============================================================================
# corner_libraries.tcl
# Liberty files of one corner
# ============================================================================

# A derivative with other memories names its own settings, whose macro
# masters bring their Liberty
if {[info exists ::env(SCRIPT_SETTINGS)] && $::env(SCRIPT_SETTINGS) ne ""} {
    source $::env(SCRIPT_SETTINGS)
} else {
    source [file join [file dirname [info script]] .. flow settings.tcl]
}

# The corner's files lie beside the slow ones and differ only in the corner
# part of their names (standard cells at -40 C, SRAMs at -55 C when fast).
set corner_names {
    slow    {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}

proc corner_library_files {corner} {
    if {![dict exists $::corner_names $corner]} {
        error "unknown corner $corner"
    }
    lassign [dict get $::corner_names $corner] cell_name macro_suffix
    set files {}
    foreach lib $::slow_libs {
        set lib [string map [list sg13g2_stdcell_slow_1p08V_125C $cell_name _slow_1p08V_125C $macro_suffix] $lib]
        if {![file exists $lib]} {
            error "missing Liberty file $lib"
        }
        lappend files $lib
    }
    return $files
}

proc read_corner_libraries {corner} {
    foreach lib [corner_library_files $corner] {
        read_liberty $lib
    }
}

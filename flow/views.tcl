# ============================================================================
# views.tcl
# Hand-off views of the routed block, one per session
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set kind     $::env(VIEW_KIND)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_libraries $corner
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of a mode
# ----------------------------------------------------------------------------
if {$kind eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    write_sdc $view_dir/${design}_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells $fill_cells $view_dir/$design.v
    exit
}

# ----------------------------------------------------------------------------
# Parasitics of a corner
# ----------------------------------------------------------------------------
# The slow and fast corners take the nominal extraction scaled by their
# factor of corner_cap_scale (max and min RC), and the typical corner takes
# it as it is.
set spef $view_dir/${design}_$corner.spef
if {$kind eq "spef"} {
    extract_parasitics -ext_model_file $rc_rules
    if {[dict exists $corner_cap_scale $corner]} {
        write_spef $view_dir/${design}_nominal_$corner.spef
        puts [exec python3 [file join $flow_scripts scale_spef.py] $view_dir/${design}_nominal_$corner.spef $spef \
            [dict get $corner_cap_scale $corner]]
        file delete $view_dir/${design}_nominal_$corner.spef
    } else {
        write_spef $spef
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing model of a mode at a corner
# ----------------------------------------------------------------------------
# A model must not count the port drivers into its arcs, or the level above
# counts them twice. The driver lines are skipped while the constraints are
# read, and only in this session.
set mode $::env(VIEW_MODE)
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef $spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $view_dir/${design}_${mode}_$corner.lib

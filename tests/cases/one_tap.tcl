# ============================================================================
# one_tap.tcl
# Layout with one supply tap a rail, for the drop check
# ============================================================================

read_db $::env(IR_DB)
set block [ord::get_db_block]

# Only the south tap of each rail stays
foreach net_name {VDD VSS} {
    set pins [[$block findBTerm $net_name] getBPins]
    set south [lindex [lsort -command {apply {{a b} {
        expr {[[lindex [$a getBoxes] 0] yMin] - [[lindex [$b getBoxes] 0] yMin]}
    }}} $pins] 0]
    foreach pin $pins {
        if {$pin ne $south} {
            odb::dbBPin_destroy $pin
        }
    }
}
write_db $::env(IR_BAD_DB)

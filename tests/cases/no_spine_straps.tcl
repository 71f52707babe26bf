# ============================================================================
# no_spine_straps.tcl
# Layout without its spine straps, for the BIST drop check
# ============================================================================

source $::env(SPINE_SETTINGS)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set top1  [[ord::get_db_tech] findLayer TopMetal1]

# Each strap and its stacks form one special wire
set removed 0
foreach {net_name strap_x} $spine_straps {
    set x [expr {round($strap_x * [$block getDbUnitsPerMicron])}]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top1 && ([$box xMin] + [$box xMax]) / 2 == $x} {
                odb::dbSWire_destroy $wire
                incr removed
                break
            }
        }
    }
}
if {$removed != [llength $spine_straps] / 2} {
    error "$removed spine straps found, [expr {[llength $spine_straps] / 2}] listed"
}
puts "spine straps removed: $removed"
write_db $::env(IR_BAD_DB)

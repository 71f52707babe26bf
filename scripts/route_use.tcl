# ============================================================================
# route_use.tcl
# Global route use of every gcell, written out
# ============================================================================

# ROUTE_USE_DB names the database, ROUTE_USE_OUT the table. Each line gives a
# gcell's layer, its box in um, its capacity and its use in tracks, and the
# macros' boxes follow, so that channels and the passage can be cut from it.
read_db $::env(ROUTE_USE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "the database holds no global route"
}

set scale [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set out [open $::env(ROUTE_USE_OUT) w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $scale}}]]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $scale}}]]
}

set total 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [expr {double([lindex $xs $i]) / $scale}]
        set x1 [expr {double([lindex $xs [expr {$i + 1}]]) / $scale}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set use      [$grid getUsage $layer $i $j]
            puts $out [format "gcell %s %.3f %.3f %.3f %.3f %d %d" $name $x0 \
                [expr {double([lindex $ys $j]) / $scale}] $x1 [expr {double([lindex $ys [expr {$j + 1}]]) / $scale}] \
                [expr {int($capacity)}] [expr {int($use)}]]
            incr total
        }
    }
}
close $out
puts "route use: $total gcells written"

# ============================================================================
# write_pin_order.tcl
# Pin order table of the routed block
# ============================================================================

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin shapes by edge
# ----------------------------------------------------------------------------
# A shape that touches no die edge, or two, is written with the edge "none"
# or with both names, so that the check sees it and fails.
proc edge_of {box die} {
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {$edges eq {}} {
        return none
    }
    return [join $edges +]
}

# Position along the edge: west to east on the north and south edges, north
# to south on the west and east edges
proc along {edge x y} {
    if {$edge in {north south}} {
        return $x
    }
    return [expr {-$y}]
}

set rows {signal {} supply {}}
foreach bterm [$block getBTerms] {
    set section [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }
    if {$section eq "signal" && [llength $shapes] != 1} {
        error "signal pin [$bterm getName] has [llength $shapes] shapes, one expected"
    }
    foreach box $shapes {
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set edge [edge_of $box $die]
        dict lappend rows $section [list $edge [along $edge $x $y] [$bterm getName] \
            [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $::env(PIN_TABLE) w]
puts $table "# Pin order of [$block getName], read from the routed database"
puts $table "#"
puts $table "# Columns: index along the edge (from 0), pin name, direction, edge, layer,"
puts $table "# centre x and centre y in um from the die origin. The index runs west to"
puts $table "# east on the north and south edges and north to south on the west and east"
puts $table "# edges. The signal pins come first, one row a pin. The supply taps follow"
puts $table "# in a section of their own, one row a tap, indexed along the edge over"
puts $table "# both rails. A line \"section NAME\" opens each section."
foreach section {signal supply} {
    puts $table ""
    puts $table "section $section"
    puts $table [format "# %-5s %-16s %-9s %-6s %-10s %10s %10s" index name direction edge layer x_um y_um]
    set edges [lsort -unique [lmap row [dict get $rows $section] {lindex $row 0}]]
    set edges [concat [lmap edge {north west south east} {expr {$edge in $edges ? $edge : [continue]}}] \
        [lmap edge $edges {expr {$edge in {north west south east} ? [continue] : $edge}}]]
    foreach edge $edges {
        set index 0
        set on_edge [lsearch -all -inline -exact -index 0 [dict get $rows $section] $edge]
        foreach row [lsort -real -index 1 $on_edge] {
            lassign $row edge position name direction layer x y
            puts $table [format "%-7d %-16s %-9s %-6s %-10s %10.3f %10.3f" $index $name $direction $edge $layer $x $y]
            incr index
        }
    }
}
close $table

puts "pin order: [llength [dict get $rows signal]] signal pins, [llength [dict get $rows supply]] supply taps\
    written to $::env(PIN_TABLE)"

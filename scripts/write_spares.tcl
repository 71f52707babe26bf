# ============================================================================
# write_spares.tcl
# Spare cell table and connection facts
# ============================================================================

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc size {master} {
    return [list [expr {double([$master getWidth]) / $::units}] [expr {double([$master getHeight]) / $::units}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set spares {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill, decap and antenna diodes hold no logic
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[string match spare_g* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend logic $inst
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# Nets below each clock port through buffers, inverters and clock gates,
# and every net that the database marks as a clock
set clock_nets {}
set queue {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port has no net"
    }
    lappend queue [$bterm getNet]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master_name]} {
            continue
        }
        if {[regexp {gcp} $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# A change wired from spares names them in the first column of its edit
# table, and the spare table then marks each with the change's name.
# SPARE_USED holds a change name and an edit table for each change.
set used {}
if {![info exists ::env(SPARE_USED)]} {
    set ::env(SPARE_USED) ""
}
foreach {change edit_file} $::env(SPARE_USED) {
    set channel [open $edit_file]
    foreach line [split [read $channel] \n] {
        set name [lindex $line 0]
        if {[string match spare_g* $name]} {
            dict set used $name $change
        }
    }
    close $channel
}

set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare cells of [$block getName], read from the routed database"
puts $table "#"
puts $table "# Columns: instance, cell, group, centre x and centre y in um from the die"
if {[dict size $used] == 0} {
    puts $table "# origin. Every input of a spare is tied low and every output is open."
    puts $table [format "# %-22s %-18s %-6s %10s %10s" instance cell group x_um y_um]
} else {
    puts $table "# origin, and the change that uses it. Every input of an unused spare is"
    puts $table "# tied low and every output is open."
    puts $table [format "# %-22s %-18s %-6s %10s %10s  %s" instance cell group x_um y_um used_by]
}
foreach inst $spares {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    lassign [centre $inst] x y
    set row [format "%-24s %-18s %-6s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] $group $x $y]
    if {[dict size $used] > 0} {
        set row [format "%s  %s" $row [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : "-"}]]
    }
    puts $table $row
}
close $table

# ----------------------------------------------------------------------------
# Facts for the check
# ----------------------------------------------------------------------------
set facts [open $::env(SPARE_FACTS) w]
puts $facts "# Spare cell facts of [$block getName]"
puts $facts "# spare NAME CELL X Y WIDTH HEIGHT DONT_TOUCH"
puts $facts "# pin INSTANCE PIN DIRECTION NET, with - for an open pin"
puts $facts "# net NAME INSTANCE/PIN..., every pin of a net that a spare touches"
puts $facts "# logic NAME CELL X Y WIDTH HEIGHT"
puts $facts "# clock NET"
set touched {}
foreach inst $spares {
    lassign [centre $inst] x y
    lassign [size [$inst getMaster]] width height
    puts $facts [format "spare %s %s %.3f %.3f %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] \
        $x $y $width $height [$inst isDoNotTouch]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $facts "pin [$inst getName] [$mterm getName] [string tolower [$mterm getIoType]] $net_name"
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
dict for {name net} $touched {
    set members {}
    foreach iterm [$net getITerms] {
        lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend members "PIN/[$bterm getName]"
    }
    puts $facts "net $name [lsort $members]"
}
foreach inst $logic {
    lassign [centre $inst] x y
    lassign [size [$inst getMaster]] width height
    puts $facts [format "logic %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y $width $height]
}
foreach name [lsort [dict keys $clock_nets]] {
    puts $facts "clock $name"
}
close $facts

puts "spares: [llength $spares] spare cells, [llength $logic] logic cells, [dict size $clock_nets] clock nets\
    written to $::env(SPARE_TABLE) and $::env(SPARE_FACTS)"

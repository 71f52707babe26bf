# ============================================================================
# edit.tcl
# Pin edits of an ECO on a routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set eco_dir     $::env(ECO_DIR)
set eco_name    $::env(ECO_NAME)
set eco_release $::env(ECO_START_RELEASE)
set start_db    $::env(ECO_START_DB)
set edit_file   $::env(ECO_EDITS)
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# The edits name nets of one routed database, so any other start stops here.
set expected [lindex [split [string trim [exec cat $::env(ECO_START_DIGEST)]]] 0]
set found    [lindex [exec sha256sum $start_db] 0]
if {$found ne $expected} {
    error "start database $start_db has SHA-256 $found, not the $expected of release $eco_release"
}
puts "start database $start_db: SHA-256 $found"

read_db $start_db
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Edit table
# ----------------------------------------------------------------------------
set edits {}
set channel [open $edit_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        error "edit line with [llength $line] fields: $line"
    }
    lappend edits $line
}
close $channel

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    return [$net getName]
}

# Every pin is checked against the table before any is changed
set changed {}
foreach edit $edits {
    lassign $edit inst_name pin_name before after
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
    }
    # Names with brackets are held escaped, so nets are compared as objects
    set want [expr {$before eq "-" ? "NULL" : [$block findNet $before]}]
    if {$before ne "-" && $want eq "NULL"} {
        error "no net $before"
    }
    if {[$iterm getNet] ne $want} {
        error "$inst_name/$pin_name is on [net_name $iterm], not on $before"
    }
    foreach name [list $before $after] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            set name [$net getName]
        }
        dict set changed $name 1
    }
}
dict unset changed -

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The spares and the port nets are dont_touch against the repairs. It is
# lifted for each edit and put back after it.
proc with_touch {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set created {}
foreach edit $edits {
    lassign $edit inst_name pin_name before after
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $after]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $after]
        $net setSigType SIGNAL
        lappend created $after
    }
    with_touch [list $inst $net [$iterm getNet]] {
        if {$before ne "-"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    puts [format "%-44s %-8s %-30s -> %s" $inst_name $pin_name $before $after]
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. Every other wire stays as
# routed in the start database, and the route stage holds it fixed.
set net_list [open $eco_dir/${eco_name}_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "note: $name is left with [llength [$net getITerms]] pins"
    }
    puts $net_list $name
}
close $net_list

if {[llength [$block getInsts]] != $start_insts} {
    error "instance count changed from $start_insts to [llength [$block getInsts]]"
}
puts "[llength $edits] pin edits, [dict size $changed] nets to route, [llength $created] of them new"

# The route comes back through DEF, which carries no dont_touch, so the
# final stage sets it again from this list
set held [open $eco_dir/${eco_name}_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $held "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $held "net [$net getName]"
    }
}
close $held

write_db  $eco_dir/${eco_name}_edit.odb
write_def $eco_dir/${eco_name}_edit.def

# ============================================================================
# route.tcl
# Route of the changed nets with every other wire held
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set eco_dir  $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)

read_def_design $eco_dir/${eco_name}_edit.def
set block [ord::get_db_block]

set channel [open $eco_dir/${eco_name}_nets.txt]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
    dict set routed $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# The router moves wires of other nets to make way, so in this session every
# net but the changed ones becomes a special net, its wires and vias copied
# shape for shape. The route is taken from here into the edited database,
# where the other nets keep their wires of the start database.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y STRIPE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    hold_net $net
    lappend held $net
}
puts "held [llength $held] nets, routing [dict size $routed]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The change is meant for Metal1 to Metal4, below the top signal layer of the
# block, so Metal5 and the top metals keep their masks.
set_routing_layers -signal Metal2-Metal4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $eco_dir/${eco_name}_route_drc.rpt \
    {*}[tool_options eco_route]
if {[detailed_route_num_drvs] > 0} {
    error "[detailed_route_num_drvs] router violations are left, see $eco_dir/${eco_name}_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Routed nets alone
# ----------------------------------------------------------------------------
# The copies of the held wires are dropped, so the written design carries the
# wires of the changed nets only.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $eco_dir/${eco_name}_route.def

# ============================================================================
# clock_sink_off_tree.tcl
# Clock tree with one register fed from the port
# ============================================================================

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# The first capture pin register, by name, leaves its leaf buffer and takes
# the clock straight from the port net
set names {}
foreach inst [$block getInsts] {
    if {[string match {u_capture_port.group*pin_data*} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no capture pin register found"
}
set inst [$block findInst [lindex [lsort $names] 0]]
set clock_pin [$inst findITerm CLK]
puts "moved [$inst getName]/CLK from [[$clock_pin getNet] getName] to [$port_net getName]"
$clock_pin disconnect
$clock_pin connect $port_net
write_db $::env(CLOCK_BAD_DB)

# ============================================================================
# ir_netlist.tcl
# Netlist of a layout database for the activity run
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries typical
read_db $::env(IR_DB)
write_verilog $::env(IR_NETLIST)

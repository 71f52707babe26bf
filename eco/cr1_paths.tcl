# ============================================================================
# cr1_paths.tcl
# Slack of the paths that CR-1 adds, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slack.tcl]
set eco_dir $::env(ECO_DIR)
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set table   $::env(ECO_PATH_TABLE)

read_libraries $corner
read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $eco_dir/final_$corner.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# New registers by their role, the pins whose drivers changed, and the scan
# links that the change wires
set registers {
    trigger_low    spare_g106_flop0
    trigger_edge   spare_g106_flop1
    trigger_missed spare_g107_flop0
}
set endpoints {
    u_engine_registers.host_rdata[11]$_DFFE_PP_/D
    u_apb_registers.read_data[8]$_DFFE_PP_/D
    u_apb_registers.read_data[9]$_DFFE_PP_/D
    u_capture_port.capturing$_DFFE_PP_/SCD
    u_coefficient_link.issue_word[0]$_DFFE_PP_/SCD
    lane[0].u_mac_lane.sum_q[20]$_DFF_P_/SCD
    lane[0].u_mac_lane.result_q[2]$_DFFE_PP_/SCD
    lane[0].u_mac_lane.accumulator_i[14]$_DFF_P_/SCD
}

set out [open $table w]
puts $out [format "# %-5s %-5s %-58s %8s %8s" mode corner path setup_ns hold_ns]
proc row {name args} {
    puts $::out [format "%-7s %-5s %-58s %8s %8s" $::mode $::corner $name \
        [slack_of {*}$args -path_delay max] [slack_of {*}$args -path_delay min]]
}
foreach {role inst} $registers {
    foreach pin {D SCD SCE} {
        row "$role $pin ($inst/$pin)" -to [get_pins $inst/$pin]
    }
    row "$role Q ($inst)" -from [get_pins $inst/CLK]
}
foreach pin $endpoints {
    row $pin -to [get_pins $pin]
}

# Clock arrival of the new registers beside the pin register's
foreach inst [concat [dict values $registers] [list {u_capture_port.trigger_pin$_DFF_P_}]] {
    set pin [get_pins $inst/CLK]
    puts $out [format "%-7s %-5s %-58s %8.3f %8.3f" $mode $corner "clock arrival $inst" \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
puts [exec cat $table]

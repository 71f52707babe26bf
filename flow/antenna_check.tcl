# ============================================================================
# antenna_check.tcl
# Antenna check of a routed DEF by OpenROAD
# ============================================================================

# The layout tool's own check leaves out some lower-layer wire at macro
# pins that OpenROAD's check counts, as sign-off does. This check lists each
# pin that OpenROAD finds over a ratio, for the last repairs to protect.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(ANTENNA_DEF)

set report $::env(ANTENNA_REPORT)
check_antennas -verbose -report_file $report

# Each violated pin as a line of net and pin
set found {}
set net ""
set pin ""
set input [open $report]
foreach line [split [read $input] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set found "$net $pin" 1
    }
}
close $input

set output [open $::env(ANTENNA_PINS) w]
foreach entry [dict keys $found] {
    puts $output $entry
}
close $output
puts "antenna_check: [dict size $found] pins over a ratio"

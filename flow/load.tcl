# ============================================================================
# load.tcl
# Shared loading and saving for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $flow_dir $flow_dir/reports

# Options and messages of the installed tool are kept in the tool folder and
# named by the environment, so the stages hold OpenROAD's commands alone.
# OpenROAD's own global route stops on overflow, so by default none is left.
array set tool_options {}
proc route_overflow {log} {
    return 0
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc tool_options {step} {
    if {[info exists ::tool_options($step)]} {
        return $::tool_options($step)
    }
    return {}
}

# Stages up to placement time the slow corner alone. From the clock tree on,
# hold is repaired at the fast corner too, so both are loaded.
proc read_libraries {{corners slow}} {
    if {[llength $corners] == 1} {
        foreach lib [set ::${corners}_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Extracted parasitics at the corners: the nominal SPEF is scaled for each
# corner by its factor of corner_cap_scale and read for that corner alone.
set flow_scripts [file dirname [file normalize [info script]]]

proc read_corner_parasitics {spef} {
    foreach {corner factor} $::corner_cap_scale {
        set scaled "[file rootname $spef]_$corner.spef"
        puts [exec python3 [file join $::flow_scripts scale_spef.py] $spef $scaled $factor]
        read_spef -corner $corner $scaled
    }
}

proc read_stage {stage {corners slow}} {
    read_libraries $corners
    read_db $::flow_dir/$stage.odb
}

# The constraints must name only objects that exist, so a name that matches
# nothing stops the stage instead of passing as a warning.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $misses] > 0} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
    source $::rc_script
}

# The timer lists an endpoint that only a path delay bounds (a reset pin into
# its synchronizer) as unconstrained, so each listed endpoint is looked up
# again, and only one with no timed path at all stops the stage.
proc check_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -unconstrained_endpoints -verbose]
    set log [utl::teeStringEnd]
    set untimed {}
    foreach line [split $log \n] {
        if {$clean || ![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $name]
        }
        if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
            lappend untimed $name
        }
    }
    if {[llength $untimed] > 0} {
        error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
    }
    if {![check_setup -no_clock -verbose]} {
        error "registers without a clock, see the list above"
    }
}

proc save_stage {stage {with_def 0}} {
    write_db $::flow_dir/$stage.odb
    if {$with_def} {
        write_def $::flow_dir/$stage.def
    }
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# A macro is found by its master and by the plan's name at the end of its
# instance name, with the hierarchy above it, an index written as
# cap_module0 or cap_module[0], and the wrapper's own macro instance below.
proc find_macro {leaf master} {
    regexp {^(.*?)([0-9]*)$} $leaf -> stem index
    set name_part $stem
    if {$index ne ""} {
        append name_part "(_?${index}|\\\\?\\\[${index}\\\\?\\\])"
    }
    set pattern "(^|\[./\])${name_part}(\[./\]\[^./\]+)?$"
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $leaf ($master): [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Global route whose overflow stops the stage
proc route_globally {report} {
    utl::teeStringBegin
    global_route -congestion_report_file $report -verbose {*}$::global_route_options
    set overflow [route_overflow [utl::teeStringEnd]]
    if {$overflow > 0} {
        error "global route overflows by $overflow tracks, see $report"
    }
}

# Clock pins of every macro, as the timer names them
proc macro_clock_pins {} {
    set pins {}
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [regexp $::macro_clock_pattern [[$iterm getMTerm] getName]]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Extra hold margin at the SRAM inputs and at the registers that data ports
# reach, for the repairs of one session only
proc apply_hold_margins {} {
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] [get_pins [macro_clock_pins]]
    set clock_pins {}
    foreach pin [get_fanout -from [get_ports $::port_hold_inputs] -endpoints_only -flat] {
        set register [get_cells -of_objects $pin]
        lappend clock_pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
    set_clock_uncertainty -hold [expr {0.05 + $::port_hold_margin}] [lsort -unique $clock_pins]
}

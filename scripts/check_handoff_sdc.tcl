# Port slacks under one SDC

set sdc $::env(CHECK_SDC)
set signoff [expr {$::env(CHECK_ROLE) eq "signoff"}]
puts "check: $::env(CHECK_ROLE) $sdc"

# Read the corner's cells and the layout
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$signoff} {
    read_db $::env(CHECK_DB)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_LEVEL)
}
read_spef $::env(CHECK_SPEF)

# Read the constraints
# Sign-off's constraints are read as sign-off reads them, from the project's
# root with its procedures loaded and the tree marked as built, and every
# clock is then propagated. A hand-off SDC is read alone and must propagate
# its clocks itself.
puts "check: reading constraints"
if {$signoff} {
    source $::env(CHECK_HELPER)
    set ::clock_tree_built 1
    set here [pwd]
    cd $::env(CHECK_ROOT)
    set failed [catch {source $sdc} message]
    cd $here
} else {
    set failed [catch {read_sdc $sdc} message]
}
if {$failed} {
    puts "check: error $message"
    exit 1
}
puts "check: constraints read"
if {$signoff} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
} else {
    if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
        puts "check: error the SDC loaded the sign-off procedures"
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            puts "check: error clock [get_name $clock] is not propagated"
        }
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# A net whose arrival was asked for while the SDC was read keeps its reduced
# model, so the loads set by the SDC reach it only through a second read.
read_spef $::env(CHECK_SPEF)

# Early and late arrival of one clock edge at a pin
proc edge_window {pin clock source transition} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set mark [expr {$source eq "rise" ? "\\^" : "v"}]
    if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return {- -}
    }
    return [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
}

# Report the registers that the port budgets count from
if {$signoff && [array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock name
        set pin $::clock_arrival::chosen($key)
        lassign [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }] rise_time fall_time
        set rise [lmap time [edge_window $pin $clock rise rise] { expr {[string is double -strict $time] ? $time - $rise_time : "-"} }]
        set fall [lmap time [edge_window $pin $clock fall fall] { expr {[string is double -strict $time] ? $time - $fall_time : "-"} }]
        puts "check: reference $clock $name rise [join $rise] fall [join $fall]"
    }
}

# Report the arrivals at the registers that the sign-off run counted from
# Sign-off extracts its own parasitics, so its mean can fall nearest another
# register of almost the same arrival. The arrivals there are compared.
if {$signoff && [info exists ::env(CHECK_RUN_PINS)]} {
    foreach line [split $::env(CHECK_RUN_PINS) \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] clock name
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "check: error no pin $name of the sign-off run"
            continue
        }
        lassign [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }] rise_time fall_time
        set rise [lmap time [edge_window $pin $clock rise rise] { expr {[string is double -strict $time] ? $time - $rise_time : "-"} }]
        set fall [lmap time [edge_window $pin $clock fall fall] { expr {[string is double -strict $time] ? $time - $fall_time : "-"} }]
        puts "check: run_reference $clock $name rise [join $rise] fall [join $fall]"
    }
}

# Report the slack of every port and of every register input
# Ports held by case analysis and ports that carry a clock have no data path.
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    return [expr {[string is double -strict $value] ? [format %.4f $value] : "INF"}]
}
proc timed {port} {
    set pin [sta::get_port_pin $port]
    return [expr {[sta::pin_sim_logic_value $pin] ni {0 1} && ![llength [get_property $pin clocks]]}]
}
set stream [open $::env(CHECK_OUT).tsv w]
foreach port [all_inputs -no_clocks] {
    if {[timed $port]} {
        puts $stream "in\t[get_full_name $port]\t[slack $port max]\t[slack $port min]"
    }
}
foreach port [all_outputs] {
    if {[timed $port]} {
        puts $stream "out\t[get_full_name $port]\t[slack $port max]\t[slack $port min]"
    }
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    puts $stream "register\t[get_full_name $pin]\t[slack $pin max]\t[slack $pin min]"
}
close $stream
puts [format "check: worst setup %.4f hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(CHECK_OUT).effective.sdc
puts "check: done"

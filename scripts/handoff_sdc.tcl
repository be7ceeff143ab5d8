# Clock arrivals at the port registers

set clocks $::env(HANDOFF_CLOCKS)
puts "handoff_sdc: $::env(HANDOFF_LEVEL) with $::env(HANDOFF_SPEF)"

# Read the corner's cells, the final netlist and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints ahead of the port budgets
# They set the clocks, case analysis, derates, drive and load, which is all
# that the arrivals depend on.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Early and late arrival of one edge of a clock at a pin, or an empty list
proc edge_window {pin clock source transition} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set mark [expr {$source eq "rise" ? "\\^" : "v"}]
    if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    set window [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    foreach time $window {
        if {![string is double -strict $time]} {
            return {}
        }
    }
    return $window
}

foreach clock $clocks {
    lassign [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }] rise_time fall_time
    set edge_times [dict create rise $rise_time fall $fall_time]

    # Collect the latency of every register's active edge
    # The latency is midway between the early and the late arrival. Macros
    # and cells that drive a clock (clock gates, dividers) are not sinks of
    # the tree and are left out, as sign-off leaves them out.
    set latencies {}
    foreach source {rise fall} {
        foreach pin [all_registers -clock_pins -edge_triggered -${source}_clock $clock] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
            set drives_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                continue
            }
            set times [concat [edge_window $pin $clock $source rise] [edge_window $pin $clock $source fall]]
            if {![llength $times]} {
                continue
            }
            set midway [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
            dict set latencies [get_full_name $pin] [expr {$midway - [dict get $edge_times $source]}]
        }
    }
    if {![dict size $latencies]} {
        error "handoff_sdc: $clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    puts [format "handoff_sdc: mean %s %.6f ps over %d registers" $clock $mean [dict size $latencies]]

    # Take the register whose rising edge is nearest the mean
    # Ties go to the first name in order.
    set ranked {}
    dict for {name latency} $latencies {
        set window [edge_window [get_pins $name] $clock rise rise]
        if {[llength $window]} {
            lassign $window early late
            lappend ranked [list [expr {abs(($early + $late) / 2.0 - $rise_time - $mean)}] $name]
        }
    }
    if {![llength $ranked]} {
        error "handoff_sdc: no register takes the rising edge of $clock"
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]

    # Report both edges at that register
    set pin [get_pins $nearest]
    lassign [edge_window $pin $clock rise rise] rise_early rise_late
    lassign [edge_window $pin $clock fall fall] fall_early fall_late
    if {$fall_early eq ""} {
        error "handoff_sdc: the falling edge of $clock does not reach $nearest"
    }
    puts [format "handoff_sdc: reference %s %s rise %.6f %.6f fall %.6f %.6f" $clock $nearest \
        [expr {$rise_early - $rise_time}] [expr {$rise_late - $rise_time}] \
        [expr {$fall_early - $fall_time}] [expr {$fall_late - $fall_time}]]
}
puts "handoff_sdc: done"

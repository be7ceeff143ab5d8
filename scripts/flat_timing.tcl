# Flat timing across the bank boundary

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
puts "flat_timing: $mode mode at $corner"

# Read the cells and macros of the corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the top with the bank's own netlist
# For the top's own timing the banks are macros of their timing views
# instead, as in the top's sign-off.
set own [expr {[info exists ::env(FLAT_OWN)] && $::env(FLAT_OWN) eq "1"}]
if {$own} {
    read_liberty $::env(FLAT_BANK_VIEW)
    read_verilog $::env(FLAT_TOP_NETLIST)
} else {
    foreach netlist $::env(FLAT_NETLISTS) {
        read_verilog $netlist
    }
}
link_design ingham_rlp
set banks [get_cells -filter "ref_name == rlp_bank" *]
puts "flat_timing: linked ingham_rlp with [llength $banks] bank instances[expr {$own ? " as macros" : ""}]"

# Read the constraints and the extracted parasitics
# The constraints are read between the two reads of the top's parasitics,
# so that the port budgets count from the extracted tree.
read_spef $::env(FLAT_TOP_SPEF)
if {!$own} {
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
puts "flat_timing: read the parasitics of the top and of each bank"

# Derate the banks' macros as the bank's own constraints do
# Their views exist at the typical corner only. The top's constraints see
# only the bank views, so they cannot name these cells.
if {!$own} {
    foreach macro {fakeregfile_128x64 fakeram7_256x32} {
        set cells [get_lib_cells -quiet */$macro]
        if {[llength $cells] == 0} {
            error "flat_timing: no library cell $macro to derate"
        }
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
    puts "flat_timing: derated the banks' typical-only macros by 10%"
}

# Report the forwarded clock's tap
# The scheduler and event ports count from the edge at core_clk_out, so each
# port register's skew to that edge is inside its port paths, and so are the
# derates on the clock path that the two do not share. For every port
# register the shared path ends where its clock path and that of
# core_clk_out part, and each setup or hold check pays half the early to
# late spread of both clock paths less the spread up to that point.
proc clock_drivers {pin} {
    set drivers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        lappend drivers [get_full_name $driver]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "rlp_pll"} {
            break
        }
        set next {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend next $input
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set pin [lindex $next 0]
    }
    lreverse $drivers
}
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "flat_timing: no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}
if {$mode eq "func"} {
    set port [get_ports core_clk_out]
    lassign [rising_arrival $port core_clk_out] port_early port_late
    set port_drivers [clock_drivers $port]
    set tap [lindex $port_drivers end]
    puts [format "flat_timing: forward %s core_clk_out rises at %.1f to %.1f ps through %s" $corner $port_early $port_late $tap]
    set tap_groups [dict create \
        scheduler_inputs {query_valid query_qp* query_length* query_tag* verdict_ready} \
        scheduler_outputs {query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry*} \
        event_inputs {event_valid event_qp* event_rate*} \
        event_outputs {event_ready}]
    dict for {group patterns} $tap_groups {
        set registers {}
        if {[string match *_inputs $group]} {
            foreach pin [get_fanout -from [get_ports $patterns] -endpoints_only -flat] {
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] && [get_property $cell is_sequential]} {
                    lappend registers [get_full_name $cell]
                }
            }
        } else {
            foreach pin [get_fanin -to [get_ports $patterns] -startpoints_only -flat] {
                if {![get_property $pin is_port] && [llength [get_property $pin clocks]]} {
                    lappend registers [get_full_name [get_cells -of_objects $pin]]
                }
            }
        }
        set registers [lsort -unique $registers]
        if {![llength $registers]} {
            error "flat_timing: no port registers found for $group"
        }
        set skew_low inf
        set skew_high -inf
        set shared_low inf
        set shared_high -inf
        set pessimism 0.0
        foreach register $registers {
            set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_clock"]
            lassign [rising_arrival $clock_pin clk_core] early late
            set drivers [clock_drivers $clock_pin]
            set common 0
            while {$common < [llength $drivers] && $common < [llength $port_drivers] &&
                   [lindex $drivers $common] eq [lindex $port_drivers $common]} {
                incr common
            }
            if {$common == 0} {
                error "flat_timing: $register shares no clock path with core_clk_out"
            }
            lassign [rising_arrival [get_pins [lindex $drivers [expr {$common - 1}]]] clk_core] part_early part_late
            set skew [expr {($early + $late - $port_early - $port_late) / 2.0}]
            set shared [expr {($part_early + $part_late) / 2.0}]
            set unshared [expr {(($late - $early) + ($port_late - $port_early)) / 2.0 - ($part_late - $part_early)}]
            set skew_low [expr {min($skew_low, $skew)}]
            set skew_high [expr {max($skew_high, $skew)}]
            set shared_low [expr {min($shared_low, $shared)}]
            set shared_high [expr {max($shared_high, $shared)}]
            set pessimism [expr {max($pessimism, $unshared)}]
        }
        puts [format "flat_timing: tap %s %s registers %d skew %.1f %.1f shared %.1f %.1f pessimism %.1f" \
            $corner $group [llength $registers] $skew_low $skew_high $shared_low $shared_high $pessimism]
    }
}

# Report the references of both runs
# The port budgets count from the register nearest the mean clock arrival.
# Here that mean runs over the registers of both levels. The top's own run
# sees the banks as macros and takes the top's registers alone.
set mode_clock [expr {$mode eq "func" ? "clk_core" : "clk_test"}]
set bank_prefixes [lmap bank $banks { string cat [get_full_name $bank] / }]
set sinks [::clock_arrival::sinks $mode_clock]
set arrivals [lindex $sinks 1]
set own {}
dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    set in_bank 0
    foreach prefix $bank_prefixes {
        if {[string first $prefix $name] == 0} {
            set in_bank 1
        }
    }
    if {!$in_bank} {
        dict set own $pin $time
    }
}
proc nearest_to_mean {arrivals} {
    set mean [::clock_arrival::mean $arrivals]
    set best {}
    set gap inf
    dict for {pin time} $arrivals {
        if {abs($time - $mean) < $gap} {
            set gap [expr {abs($time - $mean)}]
            set best [list $pin $time]
        }
    }
    return [list $mean {*}$best]
}
lassign [nearest_to_mean $arrivals] all_mean all_pin all_time
lassign [nearest_to_mean $own] own_mean own_pin own_time
puts [format "flat_timing: reference %s %s all %.1f ps (%s), top %.1f ps (%s), gap %.1f ps" \
    $mode $corner $all_time [get_full_name $all_pin] $own_time [get_full_name $own_pin] [expr {$own_time - $all_time}]]

# Report each port group
set groups [dict create \
    scheduler {query_valid query_qp* query_length* query_tag* verdict_ready query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry*} \
    events {event_valid event_qp* event_rate* event_ready} \
    ring {ring_in_valid ring_in_data* ring_out_ready ring_in_ready ring_out_valid ring_out_data*} \
    test {scan_in* scan_out* scan_en core_rst_n ring_rst_n}]
set pll_name [get_full_name [get_cells -filter "ref_name == rlp_pll" *]]
dict for {group patterns} $groups {
    set setup inf
    set hold inf
    foreach port [get_ports $patterns] {
        foreach {kind property} {setup slack_max hold slack_min} {
            set value [get_property $port $property]
            if {[string is double -strict $value] && abs($value) < 1e6 && $value < [set $kind]} {
                set $kind $value
            }
        }
    }
    puts [format "flat_timing: ports %s %s %s setup %s hold %s" $mode $corner $group $setup $hold]
}
set setup inf
set hold inf
foreach pin [get_pins "$pll_name/cfg_div* $pll_name/cfg_enable"] {
    foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6 && $value < [set $kind]} {
            set $kind $value
        }
    }
}
puts [format "flat_timing: ports %s %s pll setup %s hold %s" $mode $corner $setup $hold]

# Report worst slack and failing endpoints
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_misses 0
set hold_misses 0
foreach kind {max min} {
    with_output_to_variable text {
        report_checks -path_delay $kind -group_path_count 100000 -slack_max -0.001 -format end
    }
    set count [regexp -all {\(VIOLATED\)} $text]
    if {$kind eq "max"} {
        set setup_misses $count
    } else {
        set hold_misses $count
    }
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold
puts [format "flat_timing: result %s %s setup %.1f ps hold %.1f ps, %d setup and %d hold ends missed" \
    $mode $corner $setup $hold $setup_misses $hold_misses]

# Report the PLL configuration pins
set pll [get_full_name [get_cells -filter "ref_name == rlp_pll" *]]
foreach pin [get_pins "$pll/cfg_div* $pll/cfg_enable"] {
    set name [get_full_name $pin]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    puts [format "flat_timing: pin %s %s %s setup %s hold %s" $mode $corner $name $pin_setup $pin_hold]
}

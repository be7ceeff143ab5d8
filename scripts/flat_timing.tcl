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
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design ingham_rlp
set banks [get_cells -filter "ref_name == rlp_bank" *]
puts "flat_timing: linked ingham_rlp with [llength $banks] bank instances"

# Read the constraints and the extracted parasitics
# The constraints are read between the two reads of the top's parasitics,
# so that the port budgets count from the extracted tree.
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
puts "flat_timing: read the parasitics of the top and of each bank"

# Time the forwarded clock against the top's own registers
# The port budgets count from the register nearest the mean clock arrival.
# The top's own run leaves the banks' registers out of that mean, because
# the banks are macros there, and the window of core_clk_out is defined
# against the top's port registers. Read flat, the banks' registers move the
# mean later by about a bank's insertion. So the SDC's delays on
# core_clk_out are set again, with the reference that the top's own run
# takes, and both skews are reported.
if {$mode eq "func"} {
    set bank_prefixes [lmap bank $banks { string cat [get_full_name $bank] / }]
    set all_arrivals [lindex [::clock_arrival::sinks clk_core] 1]
    set top_arrivals {}
    dict for {pin time} $all_arrivals {
        set name [get_full_name $pin]
        set in_bank 0
        foreach prefix $bank_prefixes {
            if {[string first $prefix $name] == 0} {
                set in_bank 1
            }
        }
        if {!$in_bank} {
            dict set top_arrivals $pin $time
        }
    }
    set all_mean [::clock_arrival::mean $all_arrivals]
    set top_mean [::clock_arrival::mean $top_arrivals]
    set reference {}
    set reference_gap inf
    dict for {pin time} $top_arrivals {
        if {abs($time - $top_mean) < $reference_gap} {
            set reference_gap [expr {abs($time - $top_mean)}]
            set reference $pin
        }
    }
    set core_edge [list -clock clk_core -reference_pin $reference]
    unset_output_delay -clock clk_core [get_ports core_clk_out]
    unset_output_delay -clock clk_core -clock_fall [get_ports core_clk_out]
    set stream [open $::env(FLAT_SDC)]
    foreach line [split [read $stream] \n] {
        if {[string match "set_output_delay*core_clk_out*" $line]} {
            eval $line
        }
    }
    close $stream
    set port [get_ports core_clk_out]
    with_output_to_variable text {
        report_arrival -digits 3 $port
    }
    if {![regexp {\(core_clk_out \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flat_timing: no rising arrival at core_clk_out"
    }
    puts [format "flat_timing: forward %s core_clk_out rises at %.1f to %.1f ps, %.1f to %.1f ps from the top registers' mean" \
        $corner $early $late [expr {$early - $top_mean}] [expr {$late - $top_mean}]]
    puts [format "flat_timing: forward %s mean arrival %.1f ps over %d top registers, %.1f ps over all %d, reference %s" \
        $corner [expr {$top_mean}] [dict size $top_arrivals] [expr {$all_mean}] [dict size $all_arrivals] [get_full_name $reference]]
    puts [format "flat_timing: forward %s window of core_clk_out keeps %.1f ps late and %.1f ps early" \
        $corner [get_property $port slack_max] [get_property $port slack_min]]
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

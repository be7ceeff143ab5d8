# Macro clock gates

# Mean clock arrival at the registers, in the current scene
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "mean_register_arrival: no register clock pin is timed"
    }
    return [expr {$total / $count}]
}

# Lift each macro clock gate until its macro meets the registers' latency
# A gate is slower than the leaf buffer it replaces, so fed from the net
# above a leaf it clocks its macro well after the registers. While the macro
# pin is later than the registers' mean by more than half a buffer level,
# the gate's clock input moves up one buffer, at most three times.
proc lift_macro_gates {gates} {
    set tolerance 15.0
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set mean [mean_register_arrival]
        set moved 0
        foreach gate $gates {
            lassign $gate clock_pin macro_pin
            set pin_name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            set net [$clock_pin getNet]
            set driver [$net getFirstOutput]
            puts [format "cts: %s at %.1f ps, registers' mean %.1f ps, gate on %s" $pin_name $arrival $mean [$net getName]]
            if {$arrival - $mean <= $tolerance || $driver eq "NULL"} {
                continue
            }
            set driver_inst [$driver getInst]
            if {![string match BUF* [[$driver_inst getMaster] getName]]} {
                continue
            }
            set above [[$driver_inst findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $above
            incr moved
        }
        if {$moved == 0} {
            return
        }
    }
    estimate_parasitics -placement
}

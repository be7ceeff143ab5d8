# Layout checks

# Stop on an unconstrained endpoint or an unclocked register
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }

    # Leave out outputs that carry a generated clock
    # Such a port is the source of its clock, and no data ends there.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[llength [get_ports -quiet -filter "direction == output" [get_full_name $source]]]} {
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    set kept {}
    set endpoints 0
    foreach line [split $text \n] {
        if {[string trim $line] in $clock_ports} {
            continue
        }
        if {![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} [string trim $line]] && [string trim $line] ne ""} {
            incr endpoints
        }
        lappend kept $line
    }
    if {$endpoints} {
        puts [join $kept \n]
        error "check_constrained: the constraints leave paths out"
    }
    puts "check_constrained: every endpoint is timed"
}

# Stop on a macro that is unplaced, outside the core or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check_macros: $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "check_macros: $name lies outside the core"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                error "check_macros: $name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros placed"
}

# Stop on a supply pin without a net or a grid in pieces
proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supplies: every supply pin is connected"
}

# Count cells, area and threshold flavours
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    set flops 0
    set spares 0
    array set flavour {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
            continue
        }
        incr count
        if {[string match spare_* [$inst getName]]} {
            incr spares
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            incr flavour($vt)
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
    set share [expr {$count ? 100.0 * $flavour(SL) / $count : 0.0}]
    format "cells %d (%d sequential), cell area %.1f um2, SLVT %.1f%% (%d), LVT %d, RVT %d, spares %d, without spares %d" \
        $count $flops $area $share $flavour(SL) $flavour(L) $flavour(R) $spares [expr {$count - $spares}]
}

# Repair slew, capacitance and length with the scan enable free
# Case analysis holds scan_en in every mode, which leaves its net without a
# slew, so the repair would size its buffers for capacitance alone. It is
# freed for the repair and held again after it. Each pair names a mode (or
# "" for the only one) and the value that mode holds.
proc repair_design_free_scan_enable {held} {
    foreach {mode value} $held {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports scan_en]
    }
    repair_design
    foreach {mode value} $held {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_case_analysis $value [get_ports scan_en]
    }
}

# ingham_rlp routing

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/cts.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl
read_modes_after_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route signals on M2 to M7
# M8 and M9 carry the supplies alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep signal wires out of the PLL keep-out
# The floorplan blocks M1 to M7 over the PLL itself. The ring of 6 um around
# it is blocked here as well, apart from a lane in front of each side that
# has pins, so that only the PLL's own nets enter it.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set x1 [$pll_box xMin]
set y1 [$pll_box yMin]
set x2 [$pll_box xMax]
set y2 [$pll_box yMax]
set keep [expr {round(6.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

# Find the span of the pins on each side
set lane [dict create west [list $y2 $y1] south [list $x2 $x1] north [list $x2 $x1]]
foreach iterm [$pll getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] == $x1} {
        set side west
        set low [$box yMin]
        set high [$box yMax]
    } elseif {[$box yMin] == $y1} {
        set side south
        set low [$box xMin]
        set high [$box xMax]
    } else {
        set side north
        set low [$box xMin]
        set high [$box xMax]
    }
    lassign [dict get $lane $side] old_low old_high
    dict set lane $side [list [expr {min($old_low, $low - $margin)}] [expr {max($old_high, $high + $margin)}]]
}
lassign [dict get $lane west] west_low west_high
lassign [dict get $lane south] south_low south_high
lassign [dict get $lane north] north_low north_high

# Block the ring around the lanes
set ring [list \
    [list [expr {$x1 - $keep}] [expr {$y1 - $keep}] $x1 $west_low] \
    [list [expr {$x1 - $keep}] $west_high $x1 [expr {$y2 + $keep}]] \
    [list $x2 [expr {$y1 - $keep}] [expr {$x2 + $keep}] [expr {$y2 + $keep}]] \
    [list $x1 [expr {$y1 - $keep}] $south_low $y1] \
    [list $south_high [expr {$y1 - $keep}] $x2 $y1] \
    [list $x1 $y2 $north_low [expr {$y2 + $keep}]] \
    [list $north_high $y2 $x2 [expr {$y2 + $keep}]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach box $ring {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    }
}

# Block the lanes across their pins' direction
# A wire can then only run straight into a pin, and no other net can cross
# a lane on its way past the PLL.
set lane_boxes [list \
    [list M1 M3 M5 M7] [list [expr {$x1 - $keep}] $west_low $x1 $west_high] \
    [list M1 M2 M4 M6] [list $south_low [expr {$y1 - $keep}] $south_high $y1] \
    [list M1 M2 M4 M6] [list $north_low $y2 $north_high [expr {$y2 + $keep}]]]
foreach {layers box} $lane_boxes {
    foreach layer $layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    }
}
puts "route: PLL keep-out blocked on M1 to M7 around its pin lanes $lane"

# Route globally
global_route -congestion_report_file $build/route.congestion
estimate_parasitics -global_routing
puts "route: global route done"
set stream [open $build/route.rpt w]
puts $stream "global route, before repair"
write_scene_slacks $stream
close $stream

# Repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 35
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion
check_placement
estimate_parasitics -global_routing
puts "route: repair done"

# Check antennas on the global routes
set antenna_count [check_antennas -report_file $build/route.antenna]
puts "route: $antenna_count antenna violations on the global routes"

set stream [open $build/route.rpt a]
puts $stream "global route, after repair"
write_scene_slacks $stream
puts $stream [cell_summary]
puts $stream "antenna violations on the global routes: $antenna_count"
close $stream
write_db $build/groute.odb

# Route in detail
# The layout is written before each extraction, which drops the router's
# patches.
detailed_route -output_drc $build/route.drc -verbose 1
write_db $build/route.odb
write_def $build/route.def
puts "route: detailed route done"

# Time the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_parasitics $build/route.spef
global_route -start_incremental

# Note each cell's master and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_lists {}
foreach net [$block getNets] {
    dict set pin_lists [$net getName] [net_pins $net]
}

# Count the port budgets from the flat check's reference
# The flat check takes the mean clock arrival over the registers of both
# levels, and this run over the top's alone (the specification's port budget
# references). The banks' registers are counted here at each bank pin's
# arrival plus the bank's mean latency from its views, and the ports' min
# delays move by the gap between the two references for the hold repair
# below, so that it holds against the flat check's reference too. In the
# functional mode only the scan ports count from a mean. The scheduler and
# event ports count from core_clk_out there, the same pin in both runs, and
# the ring ports from the ring clock, which reaches no bank.
proc mid_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "route: no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}
set bank_latency {}
foreach {corner path} $::env(BANK_LATENCY_FILES) {
    set stream [open $path]
    dict set bank_latency $corner [split [string trim [read $stream]]]
    close $stream
}
set scene_corner {slow ss fast ff shift_slow ss shift_fast ff}
set port_groups {
    func clk_core {scan_in*} {scan_out*}
    shift clk_test
        {query_valid query_qp* query_length* query_tag* verdict_ready event_valid event_qp* event_rate*
         ring_in_valid ring_in_data* ring_out_ready core_rst_n ring_rst_n scan_in* scan_en}
        {query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry* event_ready
         ring_in_ready ring_out_valid ring_out_data* scan_out*}
}
set bank_pins [lmap bank [get_cells -filter "ref_name == rlp_bank" *] { get_pins [get_full_name $bank]/clk }]
set gap_lines {}
foreach {mode clock inputs outputs} $port_groups {
    set_mode $mode
    set edge [at_mean_arrival $clock]
    set reference [lindex $edge end]
    set early_gap 0.0
    set late_gap 0.0
    dict for {scene arrivals} [::clock_arrival::sinks $clock] {
        lassign [dict get $bank_latency [dict get $scene_corner $scene]] latency count
        set total [tcl::mathop::+ {*}[dict values $arrivals]]
        set registers [dict size $arrivals]
        foreach pin $bank_pins {
            set total [expr {$total + $count * ([mid_arrival $pin $scene $clock] + $latency)}]
            incr registers $count
        }
        set gap [expr {[dict get $arrivals $reference] - $total / $registers}]
        set early_gap [expr {max($early_gap, $gap)}]
        set late_gap [expr {max($late_gap, -$gap)}]
        lappend gap_lines [format "flat reference %.1f ps before this run's in %s at %s" $gap $mode $scene]
    }
    set_input_delay {*}$edge -min [expr {-$early_gap}] [get_ports $inputs]
    set_output_delay {*}$edge -min [expr {-$late_gap}] [get_ports $outputs]
}
foreach line $gap_lines {
    puts "route: $line"
}

# Repair the extracted layout
# In release 1.3 hold fell by 7 ps at the fast corner from the global routes
# to the extracted layout, and by 26 ps in shift at the slow corner on the
# ring inputs, whose test clock runs through a long branch of its own that
# the global routes placed early against the core's. Hold is therefore
# repaired once more here, on the extracted wires, to 8 ps beyond the flat
# reference. Setup is repaired first, without moving cells, so that hold
# buffers that the estimates asked for and the extracted layout does not
# need can go from late paths; the hold repair then keeps 30 ps of setup.
repair_timing -setup -setup_margin 35 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 8 -setup_margin 30 -skip_cell_moves -skip_placing_again
# Put back the port buffers that repair took out
# Sign-off wants a buffer between every switching port and the logic. The
# setup repair to 35 ps after the tree took the buffers off five event_qp
# inputs as buffers on a late path, so each input port that no longer meets
# a single buffer gets one again beside its pin.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "route: output [$bterm getName] is not driven by a buffer"
    }
    set port_loads [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
        [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
    insert_buffer -buffer_cell [$port_master getName] -load_pins $port_loads -location $location \
        -buffer_name port_buffer -net_name port_buffer_net
    puts "route: buffer put back on port [$bterm getName]"
}

set added 0
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend new_cells $inst
        if {![dict exists $masters $name]} {
            incr added
        }
    }
}
puts "route: repair on the extracted layout changed or added [llength $new_cells] cells, $added of them new"
read_modes_after_tree

if {[llength $new_cells] > 0} {
    # Legalize the new and resized cells alone
    set held {}
    set changed {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells} {
            continue
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Route the changed nets again
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend changed [$iterm getNet]
            }
        }
    }
    set touching [llength [lsort -unique $changed]]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pin_lists $name] || [dict get $pin_lists $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    set changed [lsort -unique $changed]
    puts "route: [llength $changed] nets to route again, $touching of them on changed or added cells"
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/route.drc -verbose 1
    write_db $build/route.odb
    write_def $build/route.def
    puts "route: detailed route done again"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route.spef
    read_parasitics $build/route.spef
} else {
    global_route -end_incremental
}
puts "route: wrote $build/route.odb and $build/route.def"

# Report
set antenna_count [check_antennas -report_file $build/route.antenna]
set stream [open $build/route.rpt a]
puts $stream "detailed route, extracted"
write_scene_slacks $stream
puts $stream [cell_summary]
puts $stream "antenna violations: $antenna_count"
close $stream
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -digits 1 > $build/route.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/route.hold

# ingham_rlp clock tree

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/placed.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl
source $flow_dir/../common/clock_gates.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic behind
# it. Clock ports and the inputs held by case analysis are left as they are.
buffer_ports

# Take the port buffer off core_clk_out again
# The forwarded clock gets a leaf buffer of its own once the tree stands.
set forward_port [$block findBTerm core_clk_out]
set port_net [$forward_port getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set mux_net [[$port_buffer findITerm A] getNet]
    odb::dbInst_destroy $port_buffer
    $forward_port disconnect
    odb::dbNet_destroy $port_net
    $forward_port connect $mux_net
}
detailed_placement

# Keep the PLL output buffer and the clock muxes
# clk_out may drive only its one fixed buffer, and the muxes are built by
# hand from cells that the tree builder would otherwise resize or replace.
set pll_net [[[$block findInst u_pll] findITerm clk_out] getNet]
set_dont_touch [get_nets [$pll_net getName]]
set_dont_touch [get_cells {u_clock_buffer.u_cell u_core_clock_mux.* u_ring_clock_mux.*}]

# Take the map macro clock gates and the forwarded clock off the core clock net
# Each map macro clock pin is fed by its own clock gate. The tree builder
# would give the gates a branch of their own, clocked well before the
# registers, and would drive core_clk_out from the root. Both are hung on the
# register tree once it stands. The gates are found by their cell and the
# macro pin they drive. The mux output takes a name of its own, so that the
# port keeps its name on its new net and the netlist and parasitics agree on
# both nets.
set forward_port [$block findBTerm core_clk_out]
set core_net [$forward_port getNet]
set macro_gates {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach load [$gated_net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend macro_gates [list $iterm $load]
            break
        }
    }
}
foreach gate $macro_gates {
    [lindex $gate 0] disconnect
}
$forward_port disconnect
$core_net rename core_clk_root
puts "cts: [llength $macro_gates] map macro clock gates and core_clk_out taken off [$core_net getName]"

# Build the trees
# The banks stay on the core tree, which takes their insertion delay from
# their Liberty, so that their pins are clocked that much earlier than the
# top's registers. The tree runs on M5, which has well under half the
# resistance of the platform's average clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30
puts "cts: tree built"

# Tell whether a clock net is reached from the core root through buffers alone
proc ungated_clock_net {net root_name} {
    while {[$net getName] ne $root_name} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Find the net above the leaf of the nearest register whose clock is not gated
proc parent_of_nearest_leaf {x y} {
    set root_name [$::core_net getName]
    set best_distance inf
    set leaf_net NULL
    set parent_net NULL
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] reg_x reg_y
        set distance [expr {abs($reg_x - $x) + abs($reg_y - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set candidate [[[$driver getInst] findITerm A] getNet]
        if {$candidate ne "NULL" && [ungated_clock_net $candidate $root_name]} {
            set best_distance $distance
            set leaf_net [$clock_pin getNet]
            set parent_net $candidate
        }
    }
    if {$parent_net eq "NULL"} {
        error "parent_of_nearest_leaf: no register with an ungated leaf"
    }
    set ::nearest_leaf $leaf_net
    return $parent_net
}

# Hang each map macro clock gate beside its macro pin
# A gate drives a single macro pin like a leaf buffer drives a cluster of
# registers, so it is fed from the net above the leaf of the nearest
# register whose clock is not gated. The macro then sees about the
# registers' latency. A net below another gate would stop the macro's clock
# whenever that gate's group is idle.
set offset [expr {2 * $dbu}]
foreach gate $macro_gates {
    lassign $gate clock_pin macro_pin
    lassign [$macro_pin getAvgXY] found x y
    set parent_net [parent_of_nearest_leaf $x $y]
    set gate_inst [$clock_pin getInst]
    $clock_pin connect $parent_net
    [[$gate_inst findITerm GCLK] getNet] setSigType CLOCK
    set macro_box [[$macro_pin getInst] getBBox]
    set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -$offset : $offset}]
    $gate_inst setLocation [expr {$x + $side}] $y
    $gate_inst setPlacementStatus PLACED
    puts "cts: [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] on [$parent_net getName] through [$gate_inst getName]"
}

# Drive the forwarded clock from a leaf at the notch
# The scheduler samples its port registers' outputs with core_clk_out, so
# its edge must fall within 40 ps of the mean arrival at those registers. A
# buffer beside the port, fed from the net above the leaf of the nearest
# register, gives it about a leaf's latency.
set forward_box [[lindex [$forward_port getBPins] 0] getBBox]
set port_x [expr {([$forward_box xMin] + [$forward_box xMax]) / 2}]
set port_y [expr {([$forward_box yMin] + [$forward_box yMax]) / 2}]
set parent_net [parent_of_nearest_leaf $port_x $port_y]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set forward_buffer [odb::dbInst_create $block $leaf_master clkbuf_forward]
set forward_net [odb::dbNet_create $block core_clk_out]
$forward_net setSigType CLOCK
[$forward_buffer findITerm A] connect $parent_net
[$forward_buffer findITerm Y] connect $forward_net
$forward_port connect $forward_net
$forward_buffer setLocation $port_x [expr {$port_y + 2 * $dbu}]
$forward_buffer setPlacementStatus PLACED
puts "cts: core_clk_out on [$parent_net getName] through [$forward_buffer getName]"
global_connect
detailed_placement

# Time the ports against the tree
read_modes_after_tree
estimate_parasitics -placement

# Bring the macro clocks to the registers' latency
lift_macro_gates $macro_gates

# Centre the forwarded clock in its window
# The edge at core_clk_out moves with the size of its buffer and with the
# net that feeds it. Every pairing is timed against the registers nearest
# the mean (forward_margin), and the one that leaves the most slack on its
# worse side is kept, so that routing can move the edge either way.
set feeds [list $parent_net $::nearest_leaf]
set references [forward_references 8]
set best {}
set best_margin -inf
foreach feed $feeds {
    [$forward_buffer findITerm A] disconnect
    [$forward_buffer findITerm A] connect $feed
    foreach size {12 8 6f 4 3 2} {
        replace_cell [get_cells [$forward_buffer getName]] BUFx${size}_ASAP7_75t_L
        estimate_parasitics -placement
        set margin [forward_margin $references]
        puts [format "cts: core_clk_out from %s through BUFx%s, worse side %.1f" [$feed getName] $size $margin]
        if {$margin > $best_margin} {
            set best_margin $margin
            set best [list $feed $size]
        }
    }
}
lassign $best feed size
[$forward_buffer findITerm A] disconnect
[$forward_buffer findITerm A] connect $feed
replace_cell [get_cells [$forward_buffer getName]] BUFx${size}_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
puts [format "cts: core_clk_out kept on %s through BUFx%s, worse side %.1f" [$feed getName] $size $best_margin]
set stream [open $build/cts.rpt w]
puts $stream "clock tree, before repair"
write_scene_slacks $stream
close $stream

# Repair setup and hold
# Setup is repaired to 35 ps, as sign-off must keep 30 ps and the routed top
# reads about 4 ps less than the flow's own report. Hold is repaired in both
# modes at both corners where it misses, and its margin later on the global
# routes and on the extracted layout. In a trial with a 10 ps margin here,
# three hold buffers on query_valid took 69 ps from its setup, and the
# extracted layout then had 59 ps of hold to spare on every path from it.
repair_timing -setup -setup_margin 35
repair_timing -hold
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done"

check_constrained

# Report
set stream [open $build/cts.rpt a]
puts $stream "clock tree, after repair"
write_scene_slacks $stream
puts $stream [cell_summary]
close $stream
foreach scene $scenes {
    report_clock_skew -scenes $scene -digits 1 >> $build/cts.rpt
}
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/cts.hold
report_checks -through [get_ports core_clk_out] -path_delay min_max -scenes {slow fast} -digits 1 > $build/cts.forward

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb and $build/cts.def"

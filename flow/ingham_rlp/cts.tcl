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
            set parent_net $candidate
        }
    }
    if {$parent_net eq "NULL"} {
        error "parent_of_nearest_leaf: no register with an ungated leaf"
    }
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
# The scheduler and the congestion-control engine time their ports against
# the edge at core_clk_out, so the skew between that edge and the port
# registers is inside every port path. A leaf-sized buffer beside the port,
# fed from the net above the leaf of the nearest register, leaves the tree
# where the scheduler's own registers do. Its size is fixed, so that the
# edge follows the tree and is not tuned to any one register.
set forward_box [[lindex [$forward_port getBPins] 0] getBBox]
set port_x [expr {([$forward_box xMin] + [$forward_box xMax]) / 2}]
set port_y [expr {([$forward_box yMin] + [$forward_box yMax]) / 2}]
set parent_net [parent_of_nearest_leaf $port_x $port_y]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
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
report_checks -from [get_ports {query_valid query_qp* query_length* query_tag* verdict_ready event_valid event_qp* event_rate*}] -path_delay min_max -scenes {slow fast} -digits 1 > $build/cts.ports
report_checks -to [get_ports {query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry* event_ready}] -path_delay min_max -scenes {slow fast} -digits 1 >> $build/cts.ports

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb and $build/cts.def"

# rlp_bank clock tree

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/placed.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl

# Route on M2 to M6 only
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Buffer the ports
# Most bank ports meet a register pin directly, and sign-off wants a buffer
# between every switching port and the logic behind it.
buffer_ports
detailed_placement

# Take the macro clock pins off the clock net
# The tree builder would give the macros a branch of their own, which reached
# them about 77 ps before the registers. They are hung on the register tree
# once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off [$clock_net getName]"

# Build the tree
# The tree runs on M5, which has well under half the resistance of the
# platform's average clock wire. CTS_ARGS carries the bound on skew.
set_wire_rc -clock -layer M5
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$tree_args
puts "cts: tree built"

# Give each macro clock pin a leaf of its own
# A macro clock pin loads as much as a cluster of 30 registers, so it gets a
# buffer like the leaf buffers, fed from the net above the leaf of the
# nearest register. It then sees about the same latency as the registers.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best_distance inf
    set leaf_net NULL
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] reg_x reg_y
        set distance [expr {abs($reg_x - $x) + abs($reg_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set leaf_net [[$inst findITerm CLK] getNet]
        }
    }
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + $offset}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$parent_net getName] through [$buffer getName]"
    incr index
}
global_connect
detailed_placement

# Read the constraints again for the tree
read_modes_after_tree
estimate_parasitics -placement

# Repair setup and hold
# Hold is repaired in both modes at both corners, with a margin for the
# wires still to come and for the top's view of the block.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done"

# Check the constraints
check_constrained

# Write the reports
set report $build/cts.rpt
set stream [open $report w]
write_scene_slacks $stream
puts $stream [cell_summary]
close $stream
foreach scene $scenes {
    report_clock_skew -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/cts.paths
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build/cts.hold

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb and $build/cts.def"

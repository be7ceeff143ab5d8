# rlp_bank clock tree

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/placed.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl
source $flow_dir/../common/clock_gates.tcl

# Route on M2 to M6 only
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Buffer the ports
# Most bank ports meet a register pin directly, and sign-off wants a buffer
# between every switching port and the logic behind it.
buffer_ports
detailed_placement

# Take the macro clock gates off the clock net
# Each macro clock pin is fed by its own clock gate. The tree builder would
# give the gates a branch of their own, which reached the macros about 77 ps
# before the registers, so the gates are hung on the register tree once it
# stands. The gates are found by their cell and the macro pin they drive.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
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
puts "cts: [llength $macro_gates] macro clock gates taken off [$clock_net getName]"

# Build the tree
# The tree runs on M5, which has well under half the resistance of the
# platform's average clock wire. CTS_ARGS carries the bound on skew.
set_wire_rc -clock -layer M5
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$tree_args
puts "cts: tree built"

# Tell whether a clock net is reached from the port without a clock gate
proc ungated_clock_net {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isSequential]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Hang each macro clock gate beside its macro pin
# A gate drives a single macro pin like a leaf buffer drives a cluster of 30
# registers, so it is fed from the net above the leaf of the nearest
# register whose clock is not gated. The macro then sees about the same
# latency as the registers.
set offset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach gate $macro_gates {
    lassign $gate clock_pin macro_pin
    lassign [$macro_pin getAvgXY] found x y
    set best_distance inf
    set parent_net NULL
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] reg_x reg_y
        set distance [expr {abs($reg_x - $x) + abs($reg_y - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set leaf_net [[$inst findITerm CLK] getNet]
        set leaf_input [[[$leaf_net getFirstOutput] getInst] findITerm A]
        if {$leaf_input eq "NULL"} {
            continue
        }
        set candidate [$leaf_input getNet]
        if {[ungated_clock_net $candidate]} {
            set best_distance $distance
            set parent_net $candidate
        }
    }
    set gate_inst [$clock_pin getInst]
    $clock_pin connect $parent_net
    [[$gate_inst findITerm GCLK] getNet] setSigType CLOCK
    $gate_inst setLocation [expr {$x + $offset}] $y
    $gate_inst setPlacementStatus PLACED
    puts "cts: [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] on [$parent_net getName] through [$gate_inst getName]"
}
# Hang each pipeline's stage gates on a branch of their own
# The stage paths of a pipeline run between registers behind different stage
# gates. With each gate on the leaf nearest it, the two clock paths parted at
# the second level of the tree, and the derates on the rest (about 140 ps on
# each side at SS) took 33 ps from the worst path of release 1.3, although
# the two registers' latencies differed by under 2 ps. One buffer at the
# gates' centre, fed from the net above the leaf of the gate nearest it,
# keeps the clock of a pipeline's stages common down to the gates.
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pipe {0 1} {
    set gates {}
    foreach inst [$block getInsts] {
        set plain [string map [list "\\" ""] [$inst getName]]
        if {[string match "g_pipe\\\[$pipe\\\].u_pipe.g_stage_gate*" $plain]
            && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        error "cts: no stage gates in pipeline $pipe"
    }
    set sum_x 0
    set sum_y 0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $gates]}]
    set centre_y [expr {$sum_y / [llength $gates]}]
    set best_distance inf
    set parent_net NULL
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        set leaf_driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$distance >= $best_distance || $leaf_driver eq "NULL"} {
            continue
        }
        set candidate [[[$leaf_driver getInst] findITerm A] getNet]
        if {$candidate ne "NULL" && [ungated_clock_net $candidate]} {
            set best_distance $distance
            set parent_net $candidate
        }
    }
    if {$parent_net eq "NULL"} {
        error "cts: no ungated net above the stage gates of pipeline $pipe"
    }
    set branch [odb::dbInst_create $block $branch_master clkbuf_pipe_$pipe]
    set branch_net [odb::dbNet_create $block clknet_pipe_$pipe]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $parent_net
    [$branch findITerm Y] connect $branch_net
    $branch setLocation $centre_x $centre_y
    $branch setPlacementStatus PLACED
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $branch_net
        # Take out a leaf buffer that drove this gate alone
        if {[llength [$old_net getITerms]] == 1} {
            set old_driver [[$old_net getFirstOutput] getInst]
            odb::dbInst_destroy $old_driver
            odb::dbNet_destroy $old_net
        }
    }
    puts "cts: [llength $gates] stage gates of pipeline $pipe on [$branch_net getName] from [$parent_net getName]"
}
global_connect
detailed_placement

# Read the constraints again for the tree
read_modes_after_tree
estimate_parasitics -placement

# Bring the macro clocks to the registers' latency
lift_macro_gates $macro_gates

# Repair setup and hold
# Setup is repaired to 20 ps, since sign-off must keep 20 ps and the stage
# paths of the pipes lose up to 33 ps to the derates on the tree below their
# stage gates. Hold is repaired in both modes at both corners, with a margin
# for the wires still to come and for the top's view of the block.
repair_timing -setup -setup_margin 20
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

# ingham_rlp ECO

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/final.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl
set eco $::env(ECO_DIR)
set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the release layout
read_parasitics $build/final.spef
set stream [open $eco/eco.rpt w]
puts $stream "release layout"
write_scene_slacks $stream
close $stream
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -digits 1 > $eco/before.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $eco/before.hold

# Record every cell's place
set places {}
foreach inst [$block getInsts] {
    lappend places $inst [$inst getMaster] [$inst getLocation] [$inst getOrient]
}

# Rewire pins, keeping a list of the nets they leave and join
# The spares' tie nets are dont_touch, which blocks every pin change, so the
# flag is lifted around each change and then set again.
set touched {}

proc patch_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc patch_pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: $inst_name/$pin has no net"
    }
    return $net
}

proc patch_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "patch: no port $name"
    }
    return [$bterm getNet]
}

proc patch_hook {inst_name pin net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend ::touched $net
    puts "patch: $inst_name/$pin to [$net getName]"
}

# Apply the patch between the incremental routing calls
global_route -start_incremental
source $eco/patch.tcl
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $eco/eco.drc -verbose 1
global_connect
puts "eco: patch routed"

# Repair what the patch left, if asked
# The repair adds and resizes cells, so fill is taken out and placed again
# around them, and the layout is no longer metal-only.
set repaired [expr {$::env(ECO_REPAIR) eq "1"}]
if {$repaired} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco/patched.spef
    read_parasitics $eco/patched.spef
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 8
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $eco/repair.drc -verbose 1
    filler_placement $fillers
    global_connect
    check_placement
    puts "eco: repair routed"
}

# Check that no cell moved, changed or went
if {!$repaired} {
    set moved 0
    foreach {inst master location orient} $places {
        if {[$inst getMaster] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            puts "eco: [$inst getName] moved or changed"
            incr moved
        }
    }
    if {$moved || [llength [$block getInsts]] != [llength $places] / 4} {
        error "eco: the patch moved, changed, added or removed cells"
    }
    puts "eco: every cell in place"
}

# Write the patched layout
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $eco/final.v
puts "eco: wrote $eco/final.odb, $eco/final.def and $eco/final.v"

# Time the patched layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_parasitics $eco/final.spef
set stream [open $eco/eco.rpt a]
puts $stream "patched layout[expr {$repaired ? {, repaired} : {}}]"
write_scene_slacks $stream
puts $stream "nets routed again: [llength $touched]"
puts $stream [cell_summary]
close $stream
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -digits 1 > $eco/after.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $eco/after.hold
set stream [open $eco/touched.nets w]
foreach net $touched {
    puts $stream [$net getName]
}
close $stream
puts "eco: timed the patched layout"

# ingham_rlp finish

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/route.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl

# Drop the placement regions
# The foot and event port regions steer global placement alone. Left in the
# layout, they bar from their boxes every cell that the later repairs put
# there without joining the groups, which sign-off's legality check then
# counts (128 hold buffers in a trial).
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Fill the rows
# Only plain fillers are used. Decap cells carry M1 shapes that can break
# spacing to wires that are already routed. The clock muxes and the PLL
# output buffer are RVT cells, and repair swaps some cells to SLVT, so each
# flavour's fillers are given for the implant beside it.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $fillers
global_connect
check_placement
puts "finish: rows filled"

# Write the final layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v
puts "finish: wrote $build/final.odb, $build/final.def and $build/final.v"

# Extract and time the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_parasitics $build/final.spef

set report $build/final.rpt
set stream [open $report w]
write_scene_slacks $stream
puts $stream [cell_summary]
close $stream
foreach scene $scenes {
    report_clock_skew -scenes $scene -digits 1 >> $report
}
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 10 -digits 1 > $build/final.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/final.hold
write_sdc -mode func $build/final.func.sdc
write_sdc -mode shift $build/final.shift.sdc
puts "finish: timed the final layout"

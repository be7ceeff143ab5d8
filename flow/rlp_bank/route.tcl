# rlp_bank routing

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/cts.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/modes.tcl
read_modes_after_tree

# Route on M2 to M6 only
# M1 carries the cell pins and rails, and M7 and above belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# Route globally
global_route -congestion_report_file $build/route.congestion
estimate_parasitics -global_routing
puts "route: global route done"

# Report the global routes before repair
set stream [open $build/route.rpt w]
puts $stream "global route, before repair"
write_scene_slacks $stream
close $stream

# Repair on the global routes
# Slew is repaired again on the global routes, with the scan enable free.
# Held by case analysis, one scan enable buffer in the bank drove 63 pins at
# 418 ps, against a limit of 320 ps, and no repair saw it. Hold at the fast
# corner loses about 8 ps on port paths from these routes to the extracted
# layout, so hold is repaired to 14 ps here to keep 6 ps or more at the end.
# Setup gains a few ps from these routes to the extracted layout, so 15 ps
# here keeps sign-off's 20 ps.
global_route -start_incremental
repair_design_free_scan_enable {shift 1 func 0}
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 14
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts "route: repair done"

# Check antennas on the global routes
set antenna_count [check_antennas -report_file $build/route.antenna]
puts "route: $antenna_count antenna violations on the global routes"

# Report the global routes after repair
set stream [open $build/route.rpt a]
puts $stream "global route, after repair"
write_scene_slacks $stream
puts $stream [cell_summary]
puts $stream "antenna violations on the global routes: $antenna_count"
close $stream

# Route in detail
detailed_route -output_drc $build/route.drc -verbose 1
puts "route: detailed route done"

# Save the routed layout before extraction
write_db $build/route.odb
write_def $build/route.def
puts "route: wrote $build/route.odb and $build/route.def"

# Time the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_parasitics $build/route.spef
set antenna_count [check_antennas -report_file $build/route.antenna]

# Report the routed layout
set stream [open $build/route.rpt a]
puts $stream "detailed route, extracted"
write_scene_slacks $stream
puts $stream [cell_summary]
puts $stream "antenna violations: $antenna_count"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/route.paths
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build/route.hold

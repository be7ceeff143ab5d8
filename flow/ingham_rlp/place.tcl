# ingham_rlp placement

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/scan.odb
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/spares.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Set the routing layers
# The top routes signals on M2 to M7 and keeps M8 and M9 for the supplies.
set_routing_layers -signal M2-M7 -clock M2-M7

# Place for timing
# The top's own logic fills a small share of the free area, so a high
# target density keeps each unit next to the macro pins it serves.
set density 0.60
global_placement -skip_io -density $density -timing_driven
estimate_parasitics -placement
puts "place: global placement done"

# Repair and legalize
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Add spare clusters
# The clusters go in once the repairs are done, because the top's long wires
# take repeaters far from any logic and those need a cluster too. A cover
# radius of 33 um leaves 7 um of the top's 40 um spare reach for the
# cluster's own extent and for what the tree and the later repairs move or
# add. Added after the first repair alone, at 35 um, one repeater ended 41 um
# from its cluster, and at 35 um after both, a hold buffer that the last
# repair put among the event port registers ended 41.3 um from one.
spare_insert 33 2 $build/spare_cells.txt 1
detailed_placement
check_placement
estimate_parasitics -placement
puts "place: repair done"

# Check what the landing needs
check_constrained
check_macros
check_supplies
foreach net {VDDA VSSA} {
    check_power_grid -net $net
}

# Report
set report $build/place.rpt
set stream [open $report w]
puts $stream [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
puts $stream [format "total negative slack %.1f ps" [sta::total_negative_slack -max]]
puts $stream [format "worst hold slack %.1f ps (ideal clocks)" [sta::worst_slack -min]]
puts $stream [cell_summary]
close $stream
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place.hold

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
puts "place: wrote $build/placed.odb and $build/placed.def"

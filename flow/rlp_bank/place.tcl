# rlp_bank placement

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/spares.tcl
read_sdc $::env(SDC_FILE)

# Route on M2 to M6 only
set_routing_layers -signal M2-M6 -clock M4-M6

# Place roughly for the chains
set density 0.64
global_placement -skip_io -density $density
puts "place: first global placement done"

# Stitch the scan chains
# A chain may pass a synchronizer (the stage register of rlp_sync), but never
# ends on that first stage, whose output is allowed to go metastable.
set lengths [scan_stitch 4 scan_in scan_out {*.stage\[* *.stage$*}]
puts "place: scan chains of $lengths flops"

# Place for timing
global_placement -skip_io -density $density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
puts "place: global placement done"

# Repair the design rules
repair_design_free_scan_enable {"" 0}

# Add spare clusters
# They are placed after the design repair, so that they also cover its
# buffers. On long scan-in nets, from a pin to a chain's first flop across the
# bank, that repair put a buffer 37 um from the clusters placed on the logic.
# A cover radius of 19 um leaves 11 um of the bank's 30 um spare reach for the
# cluster's own extent and for the cells that legalization, the tree and the
# later repairs move or add.
spare_insert 19 2 $build/spare_cells.txt 1

# Repair timing and legalize
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement
puts "place: repair done"

# Check what the landing needs
check_constrained
check_macros
check_supplies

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

# rlp_bank clock tree

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/placed.odb
set hold_corner fast
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl
read_sdc $::env(SDC_FILE)

# Route on M2 to M6 only
set_routing_layers -signal M2-M6 -clock M4-M6

# Build the tree
# The tree runs on M5, which has well under half the resistance of the
# platform's average clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
puts "cts: tree built"

# Time the ports against the tree
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done"

check_constrained

# Report
set report $build/cts.rpt
set stream [open $report w]
puts $stream [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
puts $stream [format "total negative slack %.1f ps" [sta::total_negative_slack -max]]
puts $stream [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
puts $stream [cell_summary]
close $stream
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/cts.paths
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -digits 1 > $build/cts.hold

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb and $build/cts.def"

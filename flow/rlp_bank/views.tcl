# rlp_bank views

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/final.odb
source $flow_dir/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Write the abstract
# Every layer up to M6 is blocked over the whole block, apart from the pins,
# so that the top routes over it on M7 alone.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "views: wrote $views/$level.lef"
}

# Drop the driving cells from the constraints
# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps), on top of the top's own clock buffer.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc $views/$level.views.sdc
set stream [open $sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $stream $line
    }
}
close $stream

# Time the final layout at this corner
set spef $build/final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the registers' mean latency
# The Liberty view gives only the earliest and latest register. The top's
# flow needs the mean, which the flat check's port budgets count from.
set arrivals [lindex [::clock_arrival::sinks clk_core] 1]
set mean [::clock_arrival::mean $arrivals]
set stream [open $views/${level}_$corner.latency w]
puts $stream [format "%.3f %d" $mean [dict size $arrivals]]
close $stream
puts [format "views: %s mean latency %.1f ps over %d registers" $corner $mean [dict size $arrivals]]

# Write the timing model
# Each session loads one corner alone. With several corners loaded, every
# model got the slow corner's clock-to-output, which hides hold misses at the
# top.
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: wrote $views/${level}_$corner.lib"

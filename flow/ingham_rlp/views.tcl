# ingham_rlp hand-off views

# One session writes one corner. With several corners loaded, every view got
# the slow corner's clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/final.odb
source $flow_dir/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Write the abstract
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/ingham_rlp.lef
    puts "views: wrote $views/ingham_rlp.lef"
}

# Drop the driving cells from the constraints
# A driving cell on a clock port would be counted into every arc of the
# model.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc $views/ingham_rlp.views.sdc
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

# Write the timing model
write_timing_model -library_name ingham_rlp_$corner -cell_name ingham_rlp $views/ingham_rlp_$corner.lib
puts "views: wrote $views/ingham_rlp_$corner.lib"

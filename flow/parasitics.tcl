# Parasitics of one corner

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/final.odb
source $flow_dir/$::env(LEVEL)/setup.tcl
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Extract the final layout
# The kit has one rule set for every corner, so the files of the three
# corners hold the same values and only the cells' Liberty tells them apart.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
puts "parasitics: wrote $views/${level}_$corner.spef"

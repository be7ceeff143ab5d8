# Mapping of a patch cone onto spare cells

set top [lindex $argv 0]
set source [lindex $argv 1]
set out [lindex $argv 2]
set cells [lrange $argv 3 end]
puts "map_cone: $top from $source onto $cells"

# Offer the spare masters alone
read_liberty {*}$::env(LIB_FILES)
set_dont_use *
unset_dont_use $cells
set_thread_count 1

# Build for area
read_rtl -top $top $source
link_design $top
synthesize -effort high -goal area
report_cell_usage -flat
write_netlist -noattr $out
puts "map_cone: wrote $out"

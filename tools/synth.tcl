# Synthesis of one level

set level [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out
puts "synth: $level into $out"

# Read libraries, macros last
read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_dont_use $::env(DONT_USE)

# Keep registers as written
# Registers are not joined or inverted, so that the sign-off's register
# matching and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate synchronous resets
# A gate in front of each reset register that would otherwise hold an
# unknown value lets a four-state netlist simulation leave reset cleanly.
set_reset_inputs {*}$::env(RESET_INPUTS)
set_reset_gates -where_needed

set_thread_count $::env(THREADS)

# Read design and constraints
read_rtl -top $level {*}$::env(RTL_FILES)
link_design $level
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
synthesize -effort high -stages $out/stages

# Write reports
report_results > $out/synth.rpt
report_cell_usage -flat > $out/synth.cells
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/synth.paths
report_wns -digits 1 >> $out/synth.rpt
report_tns -digits 1 >> $out/synth.rpt

# Write netlist and equivalence reference
write_netlist $out/synth.v
write_reference -findings $out/ref.found $out/ref.v
puts "synth: wrote $out/synth.v"

# Flat timing across the bank boundary

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
puts "flat_timing: $mode mode at $corner"

# Read the cells and macros of the corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the top with the bank's own netlist
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design ingham_rlp
set banks [get_cells -filter "ref_name == rlp_bank" *]
puts "flat_timing: linked ingham_rlp with [llength $banks] bank instances"

# Read the constraints and the extracted parasitics
# The constraints are read between the two reads of the top's parasitics,
# so that the port budgets count from the extracted tree.
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
puts "flat_timing: read the parasitics of the top and of each bank"

# Report worst slack and failing endpoints
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_misses 0
set hold_misses 0
foreach kind {max min} {
    with_output_to_variable text {
        report_checks -path_delay $kind -group_path_count 100000 -slack_max -0.001 -format end
    }
    set count [regexp -all {\(VIOLATED\)} $text]
    if {$kind eq "max"} {
        set setup_misses $count
    } else {
        set hold_misses $count
    }
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold
puts [format "flat_timing: result %s %s setup %.1f ps hold %.1f ps, %d setup and %d hold ends missed" \
    $mode $corner $setup $hold $setup_misses $hold_misses]

# Report the PLL configuration pins
set pll [get_full_name [get_cells -filter "ref_name == rlp_pll" *]]
foreach pin [get_pins "$pll/cfg_div* $pll/cfg_enable"] {
    set name [get_full_name $pin]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    puts [format "flat_timing: pin %s %s %s setup %s hold %s" $mode $corner $name $pin_setup $pin_hold]
}

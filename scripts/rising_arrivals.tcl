# Count the flops whose clock pin sees a rising edge under one SDC
#
# Run in a timer with the environment set, from the project's root:
#   RISING_LIBS="..." RISING_DB=build/signoff/rlp_bank/layout/final.odb \
#   RISING_SPEF=build/signoff/rlp_bank/parasitics/FF.spef \
#   RISING_SDC=constraints/rlp_bank.shift.sdc openroad -no_init -exit scripts/rising_arrivals.tcl
# The SDC is read as sign-off reads it, with the tree marked as built, and
# every clock is propagated. A flop without a rising arrival is untimed on
# its active edge.

foreach lib $::env(RISING_LIBS) {
    read_liberty $lib
}
read_db $::env(RISING_DB)
read_spef $::env(RISING_SPEF)
set ::clock_tree_built 1
source $::env(RISING_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(RISING_SPEF)

set flops 0
set rising 0
set without {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
        continue
    }
    incr flops
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {[string match "*^) r \[0-9\]*" $text]} {
        incr rising
    } elseif {[llength $without] < 3} {
        lappend without [get_full_name $inst]
    }
}
if {$flops == 0} {
    puts "rising_arrivals: FAIL, no flop found"
    exit 1
}
puts "rising_arrivals: $rising of $flops flops have a rising clock arrival"
if {[llength $without]} {
    puts "rising_arrivals: first without: [join $without {, }]"
}

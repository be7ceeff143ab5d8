# ingham_rlp modes and scenes

# Read both modes
# The functional mode keeps the scenes slow and fast that setup.tcl made.
# The shift mode gets its own pair, so that every repair sees the scan paths
# at the fast corner too.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Read both modes again behind the tree
# The port budgets count from the mean arrival at the registers, which exists
# only once the tree is built.
proc read_modes_after_tree {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Write setup and hold slack for every scene
proc write_scene_slacks {stream} {
    foreach scene $::scenes {
        puts $stream [format "%-10s setup %8.1f ps  hold %6.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    puts $stream [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max]]
    puts $stream [format "total negative hold slack %.1f ps" [sta::total_negative_slack -min]]
}

# Read extracted parasitics
# The constraints are read again in between, so that the port budgets count
# from the extracted tree. A load set after the parasitics is timed wrongly
# until they are read once more.
proc read_parasitics {spef} {
    read_spef $spef
    read_modes_after_tree
    read_spef $spef
}

# Time the forwarded clock's window against the registers nearest the mean
# The window of core_clk_out counts from the register nearest the mean clock
# arrival. Which register that is moves with every small change of the tree,
# and the flat check finds its own, while the derates that the window pays
# depend on how much clock path that register shares with core_clk_out: a
# register in the north half of the spine left a window of under 4 ps
# between its two sides in a trial, and one in the south of the spine over
# 60 ps. The margin is therefore taken as the worse side for the
# register nearest the mean that fares worst among the eight nearest.
proc forward_references {count} {
    set_mode func
    set gaps {}
    dict for {scene arrivals} [::clock_arrival::sinks clk_core] {
        set mean [::clock_arrival::mean $arrivals]
        dict for {pin time} $arrivals {
            dict lappend gaps $pin [expr {abs($time - $mean)}]
        }
    }
    set ranked [lsort -real -index 0 [lmap {pin values} $gaps { list [tcl::mathfunc::max {*}$values] $pin }]]
    lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc set_forward_reference {pin} {
    global core_edge
    set core_edge [list -clock clk_core -reference_pin $pin]
    unset_output_delay -clock clk_core [get_ports core_clk_out]
    unset_output_delay -clock clk_core -clock_fall [get_ports core_clk_out]
    set stream [open $::env(SDC_FILE)]
    foreach line [split [read $stream] \n] {
        if {[string match "set_output_delay*core_clk_out*" $line]} {
            uplevel #0 $line
        }
    }
    close $stream
}

proc forward_margin {references} {
    set_mode func
    set worst inf
    foreach pin $references {
        set_forward_reference $pin
        set port [get_ports core_clk_out]
        set margin [expr {min([get_property $port slack_max], [get_property $port slack_min])}]
        set worst [expr {min($worst, $margin)}]
    }
    set_forward_reference [lindex [at_mean_arrival clk_core] end]
    return $worst
}

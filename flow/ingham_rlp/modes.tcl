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

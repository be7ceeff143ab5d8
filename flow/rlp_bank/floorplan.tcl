# rlp_bank floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/scan.tcl

read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# Sum the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Sort the macros by use
set token_macros {}
set list_macros {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend token_macros [$inst getName] }
        fakeram7_256x32 { lappend list_macros [$inst getName] }
    }
}
set token_macros [lsort $token_macros]
if {[llength $token_macros] != 2 || [llength $list_macros] != 1} {
    error "floorplan: expected two token macros and one free list, found $token_macros $list_macros"
}
set token_height [expr {double([[[$block findInst [lindex $token_macros 0]] getMaster] getHeight]) / $dbu}]
set list_height [expr {double([[[$block findInst [lindex $list_macros 0]] getMaster] getHeight]) / $dbu}]
set gap 2.16
set stack_height [expr {$list_height + 2 * $token_height + 2 * $gap}]

# Size the core
# The outline was sized at RTL freeze for the synthesized cells and macros
# at 54%, 2.2 times as tall as wide so that the three macros stack along one
# edge, with the spine-facing edge long enough for the pins. It is handed to
# chip integration, so it stays at that size when the logic changes, and only
# the utilization moves.
set row_height 0.27
set core_width 61.56
set core_height 133.38
if {$core_height < $stack_height + 2 * $gap} {
    error "floorplan: the macro stack of $stack_height um does not fit the core"
}
puts [format "floorplan: utilization %.1f%% at the start" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Stack the macros on the west edge
# The token macros take the middle of the edge, next to the query pins, and
# the free list sits below them, next to the control pins. Every macro is
# mirrored so that its pin edge faces the logic to the east.
set x $margin
set y [expr {$margin + round(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set list_y $y
place_macro -macro_name [lindex $list_macros 0] -location [list $x $y] -orientation MY
set y [expr {$y + $list_height + $gap}]
foreach name $token_macros {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set y [expr {$y + $token_height + $gap}]
}
set stack_top $y

# Place taps
# Rows stop one halo short of every macro, so the gaps between the macros
# hold no rows.
set halo [expr {$gap / 2}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins on the spine-facing edge
# In R0 that is the east edge. The top mirrors the east column MY, which puts
# the same edge against the spine there. Control ops and claim results face
# the free list, queries, verdicts and the tick face the token macros, and
# the clock, reset and test pins go where the pin placer finds room.
set all_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend all_pins [$bterm getName]
    }
}
set control_pins [lsearch -all -inline -regexp $all_pins {^(ctl|clm)_}]
set query_pins [lsearch -all -inline -regexp $all_pins {^(qry|vrd)_|^tick}]
set pin_y [expr {$list_y + $list_height + $gap / 2}]
set_io_pin_constraint -pin_names $control_pins -region right:$margin-$pin_y
set_io_pin_constraint -pin_names $query_pins -region right:$pin_y-$stack_top
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:*

# Build the power grid
source $flow_dir/pdn.tcl

# Swap in scan flops
# The reset synchronizer stays plain, because shifting through it would reset
# the chains.
set scan_count [scan_swap scan_en {*reset_sync*}]
set plain_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        incr plain_count
    }
}
puts "floorplan: $scan_count scan flops, $plain_count registers left out of the chains"
global_connect

write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"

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

# Clear the notch in the abstract
# The abstract blocks the whole bounding box on every layer, the notch too,
# where the transmit scheduler is placed. Each of those rectangles is split
# into the part beside the notch and the part above it.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set corners [list [list 0 0] [list 0 $height] [list $width $height] [list $width 0]]
    set points [[$block getDieAreaPolygon] getPoints]
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
            lappend inner $point
        }
    }
    set missing {}
    foreach point $corners {
        if {$point ni $points} {
            lappend missing $point
        }
    }
    if {[llength $inner] != 1 || [llength $missing] != 1} {
        error "views: the outline is not a rectangle with one notch at a corner: $points"
    }
    lassign [lindex $inner 0] notch_x notch_y
    lassign [lindex $missing 0] corner_x corner_y
    if {$corner_x == $width} {
        set beside [list 0 0 $notch_x $height]
        set above [list $notch_x [expr {$corner_y == 0 ? $notch_y : 0}] $width [expr {$corner_y == 0 ? $height : $notch_y}]]
    } else {
        set beside [list $notch_x 0 $width $height]
        set above [list 0 [expr {$corner_y == 0 ? $notch_y : 0}] $notch_x [expr {$corner_y == 0 ? $height : $notch_y}]]
    }
    set lef $views/ingham_rlp.lef
    set stream [open $lef]
    set lines [split [read $stream] \n]
    close $stream
    set split 0
    set kept {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
            abs($x1) < 1e-6 && abs($y1) < 1e-6 &&
            abs($x2 * $dbu - $width) < 1 && abs($y2 * $dbu - $height) < 1} {
            foreach box [list $beside $above] {
                lappend kept "${indent}RECT  [join [lmap value $box {expr {double($value) / $dbu}}] { }] ;"
            }
            incr split
        } else {
            lappend kept $line
        }
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    puts [format "views: notch (%.3f, %.3f) to (%.3f, %.3f) cleared on %d layers" \
        [expr {min($notch_x, $corner_x) / double($dbu)}] [expr {min($notch_y, $corner_y) / double($dbu)}] \
        [expr {max($notch_x, $corner_x) / double($dbu)}] [expr {max($notch_y, $corner_y) / double($dbu)}] $split]
    if {$split == 0} {
        error "views: no obstruction over the whole block in $lef"
    }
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

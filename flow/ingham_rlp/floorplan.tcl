# ingham_rlp floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/checks.tcl

read_verilog $build/synth.v
link_design ingham_rlp
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Round a length in microns to a grid
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Find the macros by master
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}
proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}
set banks [instances_of rlp_bank]
set maps [instances_of fakeram7_2048x39]
set pll [lindex [instances_of rlp_pll] 0]
if {[llength $banks] != 4 || [llength $maps] != 4 || $pll eq ""} {
    error "floorplan: expected 4 banks, 4 map macros and the PLL, found [llength $banks], [llength $maps] and [llength $pll]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set map_width [microns [[[lindex $maps 0] getMaster] getWidth]]
set pll_size [microns [[$pll getMaster] getWidth]]
puts "floorplan: bank $bank_width x $bank_height um, map macro width $map_width um"

# Size the die
# Rows are 0.27 um and sites 0.054 um. The spine holds the four map macros
# and three logic strips, and the foot under the banks must clear the notch
# by a row of logic, which sets the height when 1.4:1 is too short.
set site 0.054
set row 0.27
set edge 1.08
set spine 138.24
set die_width [snap_up [expr {2 * ($edge + $bank_width) + $spine}] $site]
set die_height [expr {max(1.4 * $die_width, (2 * $bank_height + $edge + 9.0) / 0.8)}]
set die_height [snap_up $die_height $row]
set notch_x [snap [expr {0.65 * $die_width}] $site]
set notch_y [snap [expr {0.20 * $die_height}] $row]
puts "floorplan: die $die_width x $die_height um, notch corner at ($notch_x, $notch_y)"

# Initialize the notched outline
set die_polygon [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_polygon [list $edge $edge [expr {$notch_x - $edge}] $edge [expr {$notch_x - $edge}] [expr {$notch_y + $edge}] \
    [expr {$die_width - $edge}] [expr {$notch_y + $edge}] [expr {$die_width - $edge}] [expr {$die_height - $edge}] \
    $edge [expr {$die_height - $edge}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the banks
# West column in R0 and east column in MY, so every bank's pins face the
# spine. Banks are taken in name order: south-west, north-west, south-east,
# north-east.
# Macros stand on a grid of 2.16 um in y (8 rows, 45 M4 tracks), so that
# their M4 pins lie on the top's tracks. Off that grid the router finds no
# access point on any of them.
set macro_grid 2.16
set bank_north [snap_down [expr {$die_height - $edge - $bank_height}] $macro_grid]
set bank_south [snap_down [expr {$bank_north - $bank_height}] $macro_grid]
set east_x [snap_down [expr {$die_width - $edge - $bank_width}] $site]
set bank_places [list \
    [list $edge $bank_south R0] [list $edge $bank_north R0] \
    [list $east_x $bank_south MY] [list $east_x $bank_north MY]]
foreach inst $banks place $bank_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $y) $orient"
}

# Place the map macros
# Event copy on the west of the spine, query copy on the east near the
# notch. Each copy is a back-to-back pair: the west macro in R0 has its
# pins on its west edge, the east one in MY on its east edge.
set spine_x [expr {$edge + $bank_width}]
set strip_west 16.2
set strip_middle 24.3
set event_x [snap [expr {$spine_x + $strip_west}] $site]
set query_x [snap [expr {$event_x + 2 * $map_width + $strip_middle}] $site]
set map_y $bank_south
set event_maps {}
set query_maps {}
foreach inst $maps {
    if {[regexp -nocase {event|evt} [$inst getName]]} {
        lappend event_maps $inst
    } else {
        lappend query_maps $inst
    }
}
if {[llength $event_maps] != 2 || [llength $query_maps] != 2} {
    error "floorplan: cannot tell the event copy from the query copy by name"
}
foreach {inst x orient} [list \
    [lindex $event_maps 0] $event_x R0 \
    [lindex $event_maps 1] [expr {$event_x + $map_width}] MY \
    [lindex $query_maps 0] $query_x R0 \
    [lindex $query_maps 1] [expr {$query_x + $map_width}] MY] {
    place_macro -macro_name [$inst getName] -location [list $x $map_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $map_y) $orient"
}

# Place the PLL
# It stands at the south edge below the middle of the spine, clear of the
# notch, with its output pin facing north up the spine.
set keep_out 6.0
set pll_x [snap [expr {$die_width / 2.0 - $pll_size / 2.0}] 0.216]
set pll_y [snap_up [expr {$edge + $keep_out + 1.35}] $macro_grid]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
puts "floorplan: [$pll getName] at ($pll_x, $pll_y)"

# Keep cells and signal wires off the PLL
# The placement blockage covers the keep-out. The routing blockage stops
# 0.3 um inside the macro edge, so the pin shapes at the edge stay reachable.
set pll_x2 [expr {$pll_x + $pll_size}]
set pll_y2 [expr {$pll_y + $pll_size}]
create_blockage -region [list [expr {$pll_x - $keep_out}] [expr {$pll_y - $keep_out}] \
    [expr {$pll_x2 + $keep_out}] [expr {$pll_y2 + $keep_out}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round(($pll_x + 0.3) * $dbu)}] [expr {round(($pll_y + 0.3) * $dbu)}] \
        [expr {round(($pll_x2 - 0.3) * $dbu)}] [expr {round(($pll_y2 - 0.3) * $dbu)}]
}

# Hold the reset synchronizers in the foot
# They take the south-edge reset pins and the PLL's lock. Up to release 1.3
# the group also named the ring unit and the core register file, but the scan
# swap made new instances of those flops, outside any group, so only the
# synchronizers, which stay plain, were ever held. A trial that held the
# ring domain as well, with the event port box below, left the query_valid
# port path 34 ps worse, so the group names the synchronizers alone.
set foot [odb::dbRegion_create $block foot]
odb::dbBox_create $foot [expr {round($edge * $dbu)}] [expr {round($edge * $dbu)}] \
    [expr {round(($pll_x - $keep_out - 2.0) * $dbu)}] [expr {round($notch_y * $dbu)}]
set foot_group [odb::dbGroup_create $foot foot]
set foot_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_control\.u_\w*reset\w*_sync\.} [$inst getName]]} {
        $foot_group addInst $inst
        incr foot_count
    }
}
puts "floorplan: $foot_count reset synchronizer registers held in the foot"

# Hold the event port registers at the event pins
# event_valid selects the event unit's ready and port registers, and the
# event pins sit on the west edge of the foot, over 100 um from the rest of
# the event unit. Placed with the unit, the port path's wire and buffers
# moved its slack by tens of ps between builds. Held in a box beside the
# pins with the queue count that ready is formed from, the port path stays
# short, and the long wire falls on register-to-register paths into and out
# of the queue.
set event_low [expr {$bank_south / 2.0 - 15.0}]
set event_high [expr {$bank_south / 2.0 + 15.0}]
set event_port [odb::dbRegion_create $block event_port]
odb::dbBox_create $event_port [expr {round($edge * $dbu)}] [expr {round($event_low * $dbu)}] \
    [expr {round(($edge + 20.0) * $dbu)}] [expr {round($event_high * $dbu)}]
set event_group [odb::dbGroup_create $event_port event_port]
set event_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_event_unit\.(ready|input_valid|input_qp|input_rate|queue_count)} [$inst getName]]} {
        $event_group addInst $inst
        incr event_count
    }
}
puts "floorplan: $event_count event port registers held beside the event pins"

# Clear the rows from the PLL keep-out
# Row cutting takes one halo for every macro, so each row that crosses the
# keep-out is split into the parts on either side of it here.
set keep_box [list [expr {round(($pll_x - $keep_out) * $dbu)}] [expr {round(($pll_y - $keep_out) * $dbu)}] \
    [expr {round(($pll_x2 + $keep_out) * $dbu)}] [expr {round(($pll_y2 + $keep_out) * $dbu)}]]
lassign $keep_box keep_x1 keep_y1 keep_x2 keep_y2
set split 0
foreach row_obj [$block getRows] {
    set box [$row_obj getBBox]
    if {[$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2 || [$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} {
        continue
    }
    set row_site [$row_obj getSite]
    set site_width [$row_site getWidth]
    set name [$row_obj getName]
    set orient [$row_obj getOrient]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row_obj
    set west_sites [expr {($keep_x1 - $x1) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $x1 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$x1 + int(ceil(double($keep_x2 - $x1) / $site_width)) * $site_width}]
    set east_sites [expr {($x2 - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr split
}
puts "floorplan: $split rows split around the PLL keep-out"

# Cut rows and place taps
# Rows stop 1.08 um from every other macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# Fix the PLL output buffer
# clk_out may drive only one buffer, within 20 um, so that buffer is fixed
# on the first free row north of the keep-out, above the pin.
set clock_net [[$pll findITerm clk_out] getNet]
set clock_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $pll} {
        lappend clock_loads [$iterm getInst]
    }
}
if {[llength $clock_loads] != 1} {
    error "floorplan: the PLL output drives [llength $clock_loads] cells, not one buffer"
}
set clock_buffer [lindex $clock_loads 0]
set out_box [[lindex [[lindex [[[$pll getMaster] findMTerm clk_out] getMPins] 0] getGeometry] 0] getBox]
set out_x [expr {$pll_x + ([$out_box xMin] + [$out_box xMax]) / 2.0 / $dbu}]
set buffer_width [microns [[$clock_buffer getMaster] getWidth]]
set buffer_y [expr {round([snap_up [expr {$pll_y2 + $keep_out - $edge}] $row] * $dbu + $edge * $dbu)}]
set buffer_x [expr {round(($edge + [snap [expr {$out_x - $buffer_width / 2.0 - $edge}] $site]) * $dbu)}]
set buffer_orient R0
foreach row_obj [$block getRows] {
    if {[[$row_obj getBBox] yMin] == $buffer_y} {
        set buffer_orient [$row_obj getOrient]
    }
}
set buffer_right [expr {$buffer_x + [[$clock_buffer getMaster] getWidth]}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $clock_buffer && [$inst isPlaced] && [$box yMin] == $buffer_y &&
        [$box xMin] < $buffer_right && [$box xMax] > $buffer_x} {
        set buffer_x [$box xMax]
        set buffer_right [expr {$buffer_x + [[$clock_buffer getMaster] getWidth]}]
    }
}
$clock_buffer setOrient $buffer_orient
$clock_buffer setLocation $buffer_x $buffer_y
$clock_buffer setPlacementStatus FIRM
puts [format "floorplan: %s at (%.3f, %.3f), %.1f um from clk_out" [$clock_buffer getName] \
    [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] \
    [expr {abs(double($buffer_x) / $dbu + $buffer_width / 2.0 - $out_x) + double($buffer_y) / $dbu - $pll_y2}]]

# Build the power grid and place the pins
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# Write the floorplan
check_macros
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: wrote $build/floorplan.odb"

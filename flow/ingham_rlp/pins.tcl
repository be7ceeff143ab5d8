# ingham_rlp pin placement

# Collect ports by name pattern, buses in bit order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

# Place a row of pins along one edge
# The side names the direction in which the die lies from the edge: west
# and east edges take M4 pins, south and north edges M5 pins. Positions
# are snapped to the layer's tracks.
proc place_row {names side edge start step} {
    set length 0.24
    set placed 0
    foreach name $names {
        set along [expr {$start + $placed * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $side {
            east {
                place_pin -pin_name $name -layer M4 -location [list [expr {$edge + $length / 2}] $along] -pin_size [list $length 0.024]
            }
            west {
                place_pin -pin_name $name -layer M4 -location [list [expr {$edge - $length / 2}] $along] -pin_size [list $length 0.024]
            }
            north {
                place_pin -pin_name $name -layer M5 -location [list $along [expr {$edge + $length / 2}]] -pin_size [list 0.024 $length]
            }
            south {
                place_pin -pin_name $name -layer M5 -location [list $along [expr {$edge - $length / 2}]] -pin_size [list 0.024 $length]
            }
        }
        incr placed
    }
    puts "pins: $placed on the edge at $edge from $start"
}
set pin_step 0.576

# Place queries on the notch's west-facing edge
# The row starts at the notch corner and runs south, with the ready output
# nearest the corner.
set query_pins [concat [ports_matching query_ready] [ports_matching query_valid] \
    [ports_matching {query_qp* query_length* query_tag*}]]
place_row $query_pins west $notch_x [expr {$notch_y - 1.5}] -$pin_step

# Place verdicts and the forwarded clock on the notch's south-facing edge
set verdict_pins [concat [ports_matching core_clk_out] [ports_matching verdict_ready] [ports_matching verdict_valid] \
    [ports_matching {verdict_eligible verdict_tag* verdict_retry*}]]
place_row $verdict_pins north $notch_y [expr {$notch_x + 1.5}] $pin_step

# Place events on the west edge within the foot
set event_pins [concat [ports_matching {event_valid event_ready}] [ports_matching {event_qp* event_rate*}]]
set event_start [expr {$bank_south / 2.0 - $pin_step * [llength $event_pins] / 2.0}]
place_row $event_pins east 0 $event_start $pin_step

# Place ring, test and reset pins on the south edge west of the PLL
# The ring pins come last, nearest the PLL's configuration pins.
set south_pins [concat [ports_matching {scan_in*}] [ports_matching {scan_out*}] \
    [ports_matching {test_clk test_mode scan_en core_rst_n ring_rst_n ring_clk}] \
    [ports_matching {ring_in_*}] [ports_matching {ring_out_*}]]
set south_step 0.864
set south_start [expr {$pll_x - $keep_out - 4.0 - $south_step * [llength $south_pins]}]
place_row $south_pins north 0 $south_start $south_step

# Place the reference clock under the PLL's own input
set ref_pin [lindex [[$pll getMaster] findMTerm ref_clk] 0]
set ref_box [[lindex [[lindex [$ref_pin getMPins] 0] getGeometry] 0] getBox]
set ref_x [expr {$pll_x + ([$ref_box xMin] + [$ref_box xMax]) / 2.0 / $dbu}]
place_row [ports_matching ref_clk] north 0 $ref_x $pin_step

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}

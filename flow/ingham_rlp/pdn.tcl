# ingham_rlp power grid

# Connect supply pins
# The PLL's analog pins go to their own nets, fed from two bumps beside it.
set pll_pattern "^[string map {. \\. \[ \\\[ \] \\\]} [$pll getName]]\$"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $pll_pattern -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern $pll_pattern -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay the top's own grid
# Rails on M1 and M2, M5 and M6 straps as in a bank, then M7 to M9 up to
# the bumps. M9 straps become the pins of the digital supplies.
# The drop analysis draws each bank's current, about 58 mA, at the middle
# of its M6 pins. The M8 pairs stand every 5.4 um, as the banks' pins do,
# with each rail about 1.2 um from its pins. The M9 pairs stand midway
# between the middles of the west and east banks, so that a strap of each
# rail lies within 5.6 um of every bank's middle.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.515 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 12.24 -nets {VDD VSS}

# Join the layers
# Cuts between M6 and M7 stand 0.078 um apart and those between M8 and M9
# 0.114 um apart. The default arrays are denser and break via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the banks' M6 pins from the M7 straps
# One more M7 pair runs over the middle of each bank, where the analysis
# draws the bank's current, and joins the M8 straps. Without it that current crossed
# up to 5 um of a bank's M6 pin, and the top dropped 2.77% of VDD and 3.34%
# of VSS.
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set middle_width 0.544
set middle_spacing 0.2
define_pdn_grid -name banks -macro -cells {rlp_bank} -voltage_domains Core
add_pdn_stripe -grid banks -layer M7 -width $middle_width -spacing $middle_spacing -pitch $bank_width \
    -offset [expr {$bank_width / 2.0 - $middle_width - $middle_spacing / 2.0}] -nets {VDD VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Reach the map macros' M4 pins from the M5 straps
define_pdn_grid -name maps -macro -cells {fakeram7_2048x39} -voltage_domains Core -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid maps -layers {M4 M5}

# Keep the digital M8 and M9 straps off the PLL
# Blockages over the PLL and its keep-out stop the grid there while it is
# built, and are removed again so that the analog straps can take the place.
set tech [ord::get_db_tech]
set pll_area {}
foreach layer {M8 M9} {
    lappend pll_area [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round(($pll_x - $keep_out) * $dbu)}] [expr {round(($pll_y - $keep_out) * $dbu)}] \
        [expr {round(($pll_x2 + $keep_out) * $dbu)}] [expr {round(($pll_y2 + $keep_out) * $dbu)}]]
}

pdngen

foreach obstruction $pll_area {
    odb::dbObstruction_destroy $obstruction
}

# Feed the PLL on its own straps
# Each supply gets one M9 strap from its bump in the keep-out to the middle of
# the PLL's M8 bar, with an array of single cuts where they cross. These are
# drawn directly, because the grid generator builds straps only for the core
# supplies. VDDA comes from the north, where its bar lies, and VSSA from the
# south, so the two straps share the PLL's middle column without meeting.
# With the VDDA bump south of the PLL, 21 um of strap dropped 6% of VDDA.
set m9 [$tech findLayer M9]
set via [$tech findVia VIA89]
set strap_width 3.2
set cut_pitch 0.114
set south_bump [expr {$pll_y - $keep_out + 1.0}]
set north_bump [expr {$pll_y2 + $keep_out - 1.0 - $strap_width}]
set analog_bumps {}
foreach {net_name bump_y} [list VDDA $north_bump VSSA $south_bump] {
    set net [$block findNet $net_name]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set x1 [expr {$pll_x + ($pll_size - $strap_width) / 2.0}]
    set x2 [expr {$x1 + $strap_width}]
    set bar [[lindex [[lindex [[[$pll getMaster] findMTerm $net_name] getMPins] 0] getGeometry] 0] getBox]
    set bar_y1 [expr {$pll_y + double([$bar yMin]) / $dbu}]
    set bar_y2 [expr {$pll_y + double([$bar yMax]) / $dbu}]
    set strap_y1 [expr {min($bump_y, $bar_y1)}]
    set strap_y2 [expr {max($bump_y + $strap_width, $bar_y2)}]
    odb::dbSBox_create $wire $m9 [expr {round($x1 * $dbu)}] [expr {round($strap_y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($strap_y2 * $dbu)}] STRIPE
    set cuts 0
    for {set x [expr {$x1 + 0.1}]} {$x < $x2 - 0.09} {set x [expr {$x + $cut_pitch}]} {
        for {set y [expr {$bar_y1 + 0.1}]} {$y < $bar_y2 - 0.09} {set y [expr {$y + $cut_pitch}]} {
            odb::dbSBox_create $wire $via [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] STRIPE
            incr cuts
        }
    }

    # Mark the bump as the net's pin
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDDA" ? "POWER" : "GROUND"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {round($x1 * $dbu)}] [expr {round($bump_y * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round(($bump_y + $strap_width) * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict set analog_bumps $net_name [list [expr {($x1 + $x2) / 2.0}] [expr {$bump_y + $strap_width / 2.0}] $strap_y1 $strap_y2]
    puts "pdn: $net_name strap at x $x1 from y $strap_y1 to $strap_y2 with $cuts cuts"
}

# List the bumps as source points
# Bumps of each digital rail stand 43.2 um apart along every M9 strap of
# that rail, with the VSS rows half a pitch off the VDD rows. A bump is
# 16 um across, so it feeds its strap at three points 6.4 um apart. The
# list is written for the sign-off configuration's power sources.
set bump_pitch 43.2
set bump_file [open $build/bumps.toml w]
puts $bump_file "\[power\]"
foreach {net_name row_offset} {VDD 21.6 VSS 43.2} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
            set y1 [expr {[$sbox yMin] / double($dbu)}]
            set y2 [expr {[$sbox yMax] / double($dbu)}]
            for {set y $row_offset} {$y < $y2} {set y [expr {$y + $bump_pitch}]} {
                foreach step {-6.4 0 6.4} {
                    set point [expr {$y + $step}]
                    if {$point > $y1 + 0.8 && $point < $y2 - 0.8} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $point]
                    }
                }
            }
        }
    }
    puts $bump_file "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: [llength $points] source points on $net_name"
}
dict for {net_name bump} $analog_bumps {
    lassign $bump x y y1 y2
    set points {}
    foreach step {-6.4 0 6.4} {
        set point [expr {$y + $step}]
        if {$point > $y1 + 0.8 && $point < $y2 - 0.8} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
        }
    }
    puts $bump_file "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: [llength $points] source points on $net_name"
}
close $bump_file

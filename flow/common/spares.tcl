# Spare cells

# Cells of one cluster, as name and master
# Two of each simple gate, one of each complex gate, the design's scan flop
# and clock gate, and the two tie cells. An AO22 with one inverter makes a
# two-input mux.
set spare_mix {
    inv_0 INVx2_ASAP7_75t_L
    inv_1 INVx2_ASAP7_75t_L
    buf_0 BUFx2_ASAP7_75t_L
    buf_1 BUFx2_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0 NOR2x1_ASAP7_75t_L
    nor2_1 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    xnor2 XNOR2x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
    gate ICGx2_ASAP7_75t_L
    tie_hi TIEHIx1_ASAP7_75t_L
    tie_lo_0 TIELOx1_ASAP7_75t_L
}

# Find the clock net that reaches the most ungated flops
proc spare_clock_net {} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$clock getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict incr counts [$net getName]
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} {
        error "spares: no ungated clock net"
    }
    puts "spares: clock net $best reaches $most ungated flops"
    return [$block findNet $best]
}

# Choose cluster centres that cover the placed logic
# The cell centres go to a file, and the sites script picks grid points
# greedily until every cell lies within the cover radius of one, so that
# clusters stand only where the logic lies.
proc spare_centres {radius step file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        puts $stream [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    # Count the signal pins as cells
    # Repair puts a buffer next to every port after this placement, so the
    # pins stand in for those buffers.
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        puts $stream [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $stream
    set centres {}
    foreach line [split [exec python3 $::spare_sites_script --cells $file --radius $radius --step $step 2>@stderr] "\n"] {
        if {[llength $line] == 2} {
            lappend centres $line
        }
    }
    return $centres
}

set spare_sites_script [file normalize [file join [file dirname [info script]] ../../scripts/spare_sites.py]]

# Build one cluster around a centre
# The cells stand in two rows about the centre and are left to the detailed
# placer to legalize. Every input is tied low through the cluster's own
# tie cell, and the flop takes its clock from the main clock net, so that it
# hangs on a leaf of the tree and an ECO needs no new clock buffer. The flop
# stays off the scan chains. Gates and ties are kept from repair, the flop is
# not, because a kept sink stops the tree builder.
proc spare_cluster {index centre clock_net} {
    global spare_mix
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [format "spare_%02d" $index]

    # Create the cells
    set cells {}
    foreach {name master_name} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend cells [odb::dbInst_create $block $master ${prefix}_$name]
    }

    # Place them in two rows
    set row_height [expr {round(0.27 * $dbu)}]
    set half [expr {([llength $cells] + 1) / 2}]
    set rows [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]]
    lassign $centre centre_x centre_y
    set y [expr {round($centre_y * $dbu) - $row_height}]
    foreach row $rows {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {round($centre_x * $dbu) - $width / 2}]
        foreach inst $row {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }

    # Tie the inputs
    set tie [$block findInst ${prefix}_tie_lo_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$inst getName] eq "${prefix}_flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {[$inst getName] ne "${prefix}_flop"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    return [llength $cells]
}

# Add spare clusters over the placed logic
proc spare_insert {radius step file} {
    set clock_net [spare_clock_net]
    set centres [spare_centres $radius $step $file]
    set index 0
    set total 0
    foreach centre $centres {
        incr total [spare_cluster $index $centre $clock_net]
        incr index
    }
    global_connect
    puts "spares: $index clusters, $total cells, cover radius $radius um"
    return $total
}

# Scan insertion

# Match a name against glob patterns
proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace every plain flop with its scan twin
# The router's own scan commands do not know the ASAP7 cells, so the swap is
# made in the database. Flops whose names match one of the patterns in
# exclude stay plain. SI is left open until the chains are stitched.
proc scan_swap {enable exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $enable]
    if {$enable_net eq "NULL"} {
        error "scan_swap: no net $enable"
    }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
            continue
        }
        set name [$inst getName]
        if {[scan_matches $name $exclude]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable_net
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
        # Keep the flop in its placement group, which the new instance would lose
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        incr count
    }
    return $count
}

# Stitch the scan flops into chains by location
# The core is cut into one band of rows for each chain, and each band is run
# through in strips that alternate direction. A chain never ends on a flop
# whose name matches last_exclude, such as a synchronizer's first stage.
# The twins have QN only, so every chain inverts from stage to stage.
proc scan_stitch {chain_count in_port out_port last_exclude} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round(5.4 * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan_stitch: $total scan flops for $chain_count chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # Order one band
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set keyed {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $strip}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
        set order [lmap item $keyed { lindex $item 0 }]

        # Keep a synchronizer stage off the end
        set end [expr {[llength $order] - 1}]
        set tail $end
        while {$tail > 0 && [scan_matches [[lindex $order $tail] getName] $last_exclude]} {
            incr tail -1
        }
        if {$tail != $end} {
            set moved [lindex $order $tail]
            set order [linsert [lreplace $order $tail $tail] end $moved]
        }

        # Connect the chain
        set port_in [$block findBTerm "${in_port}\[$chain\]"]
        set port_out [$block findBTerm "${out_port}\[$chain\]"]
        if {$port_in eq "NULL" || $port_out eq "NULL"} {
            error "scan_stitch: no port ${in_port}\[$chain\] or ${out_port}\[$chain\]"
        }
        set feed [$port_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $feed
            set output [$inst findITerm QN]
            set feed [$output getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
                $output connect $feed
            }
        }
        scan_free_port $port_out
        $port_out connect $feed
        lappend lengths [llength $order]
    }
    return $lengths
}

# Take a scan output off its old driver
# The netlist holds the scan outputs at a constant until the chains exist,
# through a tie cell and port buffers, which go once nothing reads them.
proc scan_free_port {port} {
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        scan_remove_unread $net
    }
}

# Remove the ties and buffers that drive a net without readers
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            continue
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        scan_remove_unread $input
    }
}

# ingham_rlp scan chains

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(BUILD_DIR)/floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/../common/scan.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# Swap in scan flops
# The reset synchronizers stay plain, because shifting through them would
# reset the chains.
set scan_count [scan_swap scan_en {u_reset_control.u_*reset*_sync.*}]
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan: $scan_count scan flops, [llength $plain] registers left out of the chains"
global_connect

# Place roughly for the chains
global_placement -skip_io -density 0.60
puts "scan: first global placement done"

# Find the ring domain's registers
set ring_net [[[$block findInst u_ring_clock_mux.u_cell] findITerm Y] getNet]
set ring_flops {}
foreach iterm [$ring_net getITerms] {
    dict set ring_flops [[$iterm getInst] getName] 1
}

# Split the scan flops into quarters
# Banks u_bank0 to u_bank3 stand south-west, north-west, south-east and
# north-east, and chains 4b to 4b+3 end in u_bank<b>. The flops are cut at
# the median x and then at the median y of each half, so that every bank's
# chains take an equal share of the registers nearest to it.
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set quarters {}
foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set side [lsort -integer -index 2 $side]
    set middle [expr {[llength $side] / 2}]
    lappend quarters [lrange $side 0 [expr {$middle - 1}]] [lrange $side $middle end]
}

# Stitch each chain behind its bank
# A chain runs from its port through the bank's own chain, then through a
# band of its quarter, north to south in strips of 5.4 um that alternate
# direction, to its output port. The bank's scan input stays on its port as
# in the RTL, so the function of every bank pin is unchanged. A chain never
# leaves the top on a synchronizer's first stage, whose output is allowed to
# go metastable.
set strip [expr {round(5.4 * $dbu)}]
set last_exclude {*.stage\[* *.stage$*}
set lengths {}
set ring_counts {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bank [expr {$chain / 4}]
    set lane [expr {$chain % 4}]
    set quarter [lindex $quarters $bank]
    set count [llength $quarter]
    set band [lrange $quarter [expr {$lane * $count / 4}] [expr {($lane + 1) * $count / 4 - 1}]]

    # Order the band
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / $strip}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $keyed]]
    set order [lmap item $keyed {lindex $item 0}]

    # Put the ring registers first
    # A chain then changes domain at most twice, after the bank's chain and
    # after the last ring register, which keeps the hold buffers of shift
    # mode on those two links alone, and its port is driven from the core
    # domain, like the bank chain's output in the RTL.
    set ring_part {}
    set core_part {}
    foreach inst $order {
        if {[dict exists $ring_flops [$inst getName]]} {
            lappend ring_part $inst
        } else {
            lappend core_part $inst
        }
    }
    set order [concat $ring_part $core_part]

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

    # Take the bank's scan output off the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set bank_inst [$block findInst u_bank$bank]
    set bank_pin [$bank_inst findITerm "scan_out\[$lane\]"]
    if {$port eq "NULL" || $bank_pin eq "NULL"} {
        error "scan: no port scan_out\[$chain\] or pin u_bank$bank/scan_out\[$lane\]"
    }
    set port_net [$port getNet]
    $bank_pin disconnect
    set feed [odb::dbNet_create $block "scan_${chain}_u_bank${bank}_out"]
    $bank_pin connect $feed

    # Connect the chain
    foreach inst $order {
        [$inst findITerm SI] connect $feed
        set output [$inst findITerm QN]
        set feed [$output getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
            $output connect $feed
        }
    }

    # Drive the output port from the last register
    $port disconnect
    $port connect $feed
    if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
    lappend lengths [llength $order]
    lappend ring_counts [llength $ring_part]
}
puts "scan: top segments of $lengths flops"
puts "scan: ring registers at the head of each segment: $ring_counts"

write_db $build/scan.odb
puts "scan: wrote $build/scan.odb"

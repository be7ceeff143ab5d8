# Provisional rlp_bank abstract

# These views stand in for the bank until its own flow writes an abstract.
# The size is the plan's estimate unless a width and height are given, and
# the timing is a flat guess at the bank's share of each port path, so
# nothing timed against them is final.
set out [lindex $argv 0]
set width 64.908
set height 146.070
if {[llength $argv] == 3} {
    lassign [lrange $argv 1 2] width height
}
file mkdir $out

# Ports in the order they are placed from south to north
set ports {
    clk input 1
    rst_n input 1
    test_mode input 1
    scan_en input 1
    scan_in input 4
    scan_out output 4
    tick input 18
    qry_valid input 1
    qry_index input 8
    qry_generation input 8
    qry_length input 14
    qry_tick input 18
    qry_seq input 5
    qry_credit output 1
    ctl_valid input 1
    ctl_op input 2
    ctl_index input 8
    ctl_generation input 8
    ctl_rate input 16
    ctl_qp input 13
    ctl_tick input 18
    ctl_credit output 1
    vrd_valid output 1
    vrd_seq output 5
    vrd_eligible output 1
    vrd_retry output 16
    clm_valid output 1
    clm_qp output 13
    clm_index output 8
    clm_generation output 8
    clm_error output 1
}

# Expand buses into bits
set bits {}
foreach {name direction width_bits} $ports {
    if {$width_bits == 1} {
        lappend bits $name $direction
    } else {
        for {set i 0} {$i < $width_bits} {incr i} {
            lappend bits "$name\[$i\]" $direction
        }
    }
}
set count [expr {[llength $bits] / 2}]
puts "bank_views: $count signal pins on a $width x $height abstract"

# Write the LEF
set lef [open $out/rlp_bank.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO rlp_bank"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN rlp_bank 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

# Spread the signal pins over the middle of the east edge on M4
set pitch 0.576
set first [expr {($height - $pitch * ($count - 1)) / 2.0}]
set first [expr {0.048 * round($first / 0.048)}]
set index 0
foreach {name direction} $bits {
    set y [expr {$first + $pitch * $index}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M4 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 0.240}] $y $width [expr {$y + 0.024}]]
    puts $lef "    END"
    puts $lef "  END $name"
    incr index
}

# Supply pins: M6 straps across the bank, as its own grid ends
foreach {name use offset} {VDD POWER 2.160 VSS GROUND 7.560} {
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    for {set y $offset} {$y + 0.576 < $height} {set y [expr {$y + 10.800}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 0.5 $y [expr {$width - 0.5}] [expr {$y + 0.576}]]
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0 0 $width $height ;"
}
puts $lef "  END"
puts $lef "END rlp_bank"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Write the Liberty views, one a corner
# Inputs set up 200 ps before the clock, outputs change 260 ps after it
# (clock insertion included), scaled for the fast corner.
foreach {corner condition volts temperature scale} {
    ss PVT_0P63V_100C 0.63 100 1.0
    tt PVT_0P7V_25C 0.70 25 0.75
    ff PVT_0P77V_0C 0.77 0 0.55
} {
    set setup [format %.1f [expr {200.0 * $scale}]]
    set hold [format %.1f [expr {10.0 * $scale}]]
    set delay [format %.1f [expr {260.0 * $scale}]]
    set lib [open $out/rlp_bank_$corner.lib w]
    puts $lib "library (rlp_bank_$corner) {"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  time_unit : \"1ps\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1mA\";"
    puts $lib "  leakage_power_unit : \"1pW\";"
    puts $lib "  capacitive_load_unit (1, ff);"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  voltage_map (VDD, $volts);"
    puts $lib "  voltage_map (VSS, 0);"
    puts $lib "  nom_process : 1;"
    puts $lib "  nom_temperature : $temperature;"
    puts $lib "  nom_voltage : $volts;"
    puts $lib "  operating_conditions ($condition) {"
    puts $lib "    process : 1;"
    puts $lib "    temperature : $temperature;"
    puts $lib "    voltage : $volts;"
    puts $lib "  }"
    puts $lib "  default_operating_conditions : $condition;"
    puts $lib "  input_threshold_pct_rise : 50;"
    puts $lib "  input_threshold_pct_fall : 50;"
    puts $lib "  output_threshold_pct_rise : 50;"
    puts $lib "  output_threshold_pct_fall : 50;"
    puts $lib "  slew_lower_threshold_pct_rise : 10;"
    puts $lib "  slew_lower_threshold_pct_fall : 10;"
    puts $lib "  slew_upper_threshold_pct_rise : 90;"
    puts $lib "  slew_upper_threshold_pct_fall : 90;"
    foreach width_bits [lsort -integer -unique [lmap {name direction width_bits} $ports {set width_bits}]] {
        if {$width_bits == 1} continue
        puts $lib "  type (bits_$width_bits) {"
        puts $lib "    base_type : array;"
        puts $lib "    data_type : bit;"
        puts $lib "    bit_width : $width_bits;"
        puts $lib "    bit_from : [expr {$width_bits - 1}];"
        puts $lib "    bit_to : 0;"
        puts $lib "    downto : true;"
        puts $lib "  }"
    }
    puts $lib "  cell (rlp_bank) {"
    puts $lib "    area : [format %.1f [expr {$width * $height}]];"
    puts $lib "    is_macro_cell : true;"
    puts $lib "    dont_touch : true;"
    puts $lib "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
    puts $lib "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
    foreach {name direction width_bits} $ports {
        set group [expr {$width_bits == 1 ? "pin" : "bus"}]
        puts $lib "    $group ($name) {"
        if {$width_bits > 1} {
            puts $lib "      bus_type : bits_$width_bits;"
        }
        puts $lib "      direction : $direction;"
        puts $lib "      related_power_pin : VDD;"
        puts $lib "      related_ground_pin : VSS;"
        if {$name eq "clk"} {
            puts $lib "      clock : true;"
            puts $lib "      capacitance : 2.0;"
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : 0.8;"
            foreach {kind value} [list setup_rising $setup hold_rising $hold] {
                puts $lib "      timing () {"
                puts $lib "        related_pin : \"clk\";"
                puts $lib "        timing_type : $kind;"
                puts $lib "        rise_constraint (scalar) { values (\"$value\"); }"
                puts $lib "        fall_constraint (scalar) { values (\"$value\"); }"
                puts $lib "      }"
            }
        } else {
            puts $lib "      max_capacitance : 40.0;"
            puts $lib "      timing () {"
            puts $lib "        related_pin : \"clk\";"
            puts $lib "        timing_type : rising_edge;"
            puts $lib "        cell_rise (scalar) { values (\"$delay\"); }"
            puts $lib "        cell_fall (scalar) { values (\"$delay\"); }"
            puts $lib "        rise_transition (scalar) { values (\"30.0\"); }"
            puts $lib "        fall_transition (scalar) { values (\"30.0\"); }"
            puts $lib "      }"
        }
        puts $lib "    }"
    }
    puts $lib "  }"
    puts $lib "}"
    close $lib

    # Write the registers' mean latency, none beyond the pin here
    set stream [open $out/rlp_bank_$corner.latency w]
    puts $stream "0.0 5615"
    close $stream
}
puts "bank_views: wrote $out/rlp_bank.lef and its Liberty views"

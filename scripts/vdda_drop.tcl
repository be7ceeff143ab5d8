# VDDA drop at the PLL

set limit_pct 2.0
set pll_watts 0.004
set corner $::env(DROP_CORNER)
set out $::env(DROP_OUT)
puts "vdda_drop: $corner corner, limit $limit_pct%"

# Read the layout and the corner's views
foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
}
read_db $::env(DROP_DB)
set block [ord::get_db_block]

# Give M8 and M9 their resistance
# The technology LEF has none for them. The values are those of the
# platform's extraction rules, per micron of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Find the supply voltage of the corner
set volts ""
foreach lib $::env(DROP_LIBS) {
    if {[string match *rlp_pll* [file tail $lib]]} {
        set stream [open $lib]
        regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> volts
        close $stream
    }
}
if {$volts eq ""} {
    puts "vdda_drop: MISS, no PLL Liberty with a voltage at $corner"
    exit 1
}

# Read the bump's feed points from the power sources of the floorplan
set stream [open $::env(DROP_BUMPS)]
set text [read $stream]
close $stream
if {![regexp -line {^sources\.VDDA = (.*)$} $text -> line]} {
    puts "vdda_drop: MISS, no VDDA bump in $::env(DROP_BUMPS)"
    exit 1
}
set sources $out.sources
set stream [open $sources w]
set count 0
set dbu [$block getDbUnitsPerMicron]
foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    # Check that the point lies on a VDDA strap
    set on_strap 0
    foreach swire [[$block findNet VDDA] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"
                && [$sbox xMin] <= $x * $dbu && $x * $dbu <= [$sbox xMax]
                && [$sbox yMin] <= $y * $dbu && $y * $dbu <= [$sbox yMax]} {
                set on_strap 1
            }
        }
    }
    if {!$on_strap} {
        puts "vdda_drop: MISS, the feed point ($x, $y) lies on no VDDA strap on M9"
        exit 1
    }
    puts $stream "$x, $y, 1, $volts"
    puts "vdda_drop: VDDA fed at ($x, $y), $volts V"
    incr count
}
close $stream
if {$count == 0} {
    puts "vdda_drop: MISS, the VDDA bump has no feed point"
    exit 1
}

# Solve the grid with the PLL at its planned power
set pll [get_full_name [get_cells -filter "ref_name == rlp_pll" *]]
set_pdnsim_inst_power -inst $pll -power $pll_watts
analyze_power_grid -net VDDA -vsrc $sources -voltage_file $out.voltages.csv

# Judge the lowest voltage at the PLL's pin
set lowest $volts
set stream [open $out.voltages.csv]
foreach line [split [read $stream] \n] {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {[string is double -strict $value]} {
        set lowest [expr {min($lowest, $value)}]
    }
}
close $stream
set drop [expr {100.0 * ($volts - $lowest) / $volts}]
if {$drop <= $limit_pct} {
    puts [format "vdda_drop: ok, %s drop %.2f%% (%.1f mV of %.2f V), at most %.1f%%" $corner $drop [expr {1000 * ($volts - $lowest)}] $volts $limit_pct]
} else {
    puts [format "vdda_drop: MISS, %s drop %.2f%% (%.1f mV of %.2f V), at most %.1f%%" $corner $drop [expr {1000 * ($volts - $lowest)}] $volts $limit_pct]
    exit 1
}

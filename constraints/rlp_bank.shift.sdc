# rlp_bank scan shift mode

set_units -time ps -capacitance fF

# clk_test
set period 10000
create_clock -name clk_test -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# Hold the test pins
# Test mode is high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high while shifting, so every scan flop takes its SI input.
# It is held at the scan flops' own SE pins rather than at the port: a clock
# gate whose test pin is held high passes no rising edge in a plain timer,
# which then leaves every register behind a gate untimed. The gates' test
# pins stay free, so every gate is timed as open, and the port is a tester
# input like the scan data. Before scan is stitched there are no such pins.
set scan_flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
    set_case_analysis 1 $scan_flop_enables
}

# Drive and load at the partition edge
# The top drives every bank input and reads every bank output through a
# repeater in the spine, taken as a BUFx2 and 4 fF as at the top's own pins.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further
# The fakeram and fakeregfile views exist at the typical corner only.
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
# The split of the functional mode is kept at the shift clock's period.
set top_share [expr {0.55 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]

# Queries, control ops, tick and reset in
set bank_inputs [get_ports -filter "direction == input" {qry_* ctl_* tick* rst_n}]
set_input_delay {*}$outside -max $top_share $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Credits, verdicts and claim results out
set bank_outputs [get_ports -filter "direction == output" {qry_* ctl_* vrd_* clm_*}]
set_output_delay {*}$outside -max $top_share $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Scan ports
set_input_delay {*}$outside -max $top_share [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

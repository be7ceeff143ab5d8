# ingham_rlp scan shift mode

set_units -time ps -capacitance fF

# clk_test
# The test muxes put test_clk on both the core and the ring trees, and on
# the forwarded clock.
create_clock -name clk_test -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 24 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]
create_generated_clock -name core_clk_out -source [get_ports test_clk] -master_clock clk_test -divide_by 1 \
    [get_ports core_clk_out]

# Select the test clock and the reset bypass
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
# The reference is held low while shifting. The PLL drives nothing in test
# mode, and its lock output then never changes.
set_case_analysis 0 [get_ports ref_clk]

# Drive and load the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the map macros further
# The fakeram views exist at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Port budgets
# Every data pin, the resets included, is a synchronous input or output of
# clk_test while shifting. The tester gets the ring's 4.5 ns on every pin.
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival clk_test]
set test_inputs [get_ports {query_valid query_qp* query_length* query_tag* verdict_ready
    event_valid event_qp* event_rate* ring_in_valid ring_in_data* ring_out_ready
    core_rst_n ring_rst_n scan_in* scan_en}]
set test_outputs [get_ports {query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry*
    event_ready ring_in_ready ring_out_valid ring_out_data* scan_out*}]
set_input_delay {*}$test_edge -max 4500 $test_inputs
set_input_delay {*}$test_edge -min 0 $test_inputs
set_output_delay {*}$test_edge -max 4500 $test_outputs
set_output_delay {*}$test_edge -min 0 $test_outputs


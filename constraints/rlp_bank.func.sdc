# rlp_bank functional mode

set_units -time ps -capacitance fF

# clk_core
set period 800
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the test pins
# Scan shift and the test reset bypass are out of use in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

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
# Every bank port is registered inside the partition, and the top launches
# and captures each one at a repeater register in the spine. The top's path
# crosses the spine, so it takes 55% of the period (440 ps) and the bank
# keeps 360 ps less uncertainty for its own buffer, wire and register. The
# budgets count from registers at both ends, so they hold in R0 and MY alike.
set top_share [expr {0.55 * $period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Queries, control ops, tick and reset in
set bank_inputs [get_ports -filter "direction == input" {qry_* ctl_* tick* rst_n}]
set_input_delay {*}$outside -max $top_share $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Credits, verdicts and claim results out
set bank_outputs [get_ports -filter "direction == output" {qry_* ctl_* vrd_* clm_*}]
set_output_delay {*}$outside -max $top_share $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Scan ports
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

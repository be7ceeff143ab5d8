# ingham_rlp functional mode

set_units -time ps -capacitance fF

# Find the PLL
set pll [get_full_name [get_cells -hierarchical -filter "ref_name == rlp_pll" *]]

# clk_ref
create_clock -name clk_ref -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 24 [get_clocks clk_ref]
set_clock_uncertainty -hold 8 [get_clocks clk_ref]

# clk_core
# Created at the PLL output, which has no timing arc from ref_clk. The
# forwarded copy on core_clk_out is its generated clock.
create_clock -name clk_core -period 800 [get_pins $pll/clk_out]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_generated_clock -name core_clk_out -source [get_pins $pll/clk_out] -master_clock clk_core -divide_by 1 \
    [get_ports core_clk_out]
set_clock_uncertainty -setup 24 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Select the functional clocks and resets
# Test mode low sends the PLL output and ring_clk through the test muxes and
# the synchronized resets to the registers.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so every scan flop takes its D input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Scheduler
# The scheduler and the congestion-control engine clock their port registers
# from core_clk_out, so their budgets count from its edge at that pin.
set scheduler_inputs [get_ports {query_valid query_qp* query_length* query_tag* verdict_ready}]
set scheduler_outputs [get_ports {query_ready verdict_valid verdict_tag* verdict_eligible verdict_retry*}]
set_input_delay -clock core_clk_out -max 320 $scheduler_inputs
set_input_delay -clock core_clk_out -min 0 $scheduler_inputs
set_output_delay -clock core_clk_out -max 320 $scheduler_outputs
set_output_delay -clock core_clk_out -min 0 $scheduler_outputs

# Congestion control
set event_inputs [get_ports {event_valid event_qp* event_rate*}]
set_input_delay -clock core_clk_out -max 400 $event_inputs
set_input_delay -clock core_clk_out -min 0 $event_inputs
set_output_delay -clock core_clk_out -max 400 [get_ports event_ready]
set_output_delay -clock core_clk_out -min 0 [get_ports event_ready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan ports
# The tester never samples the chains in this mode, so their ends take a
# token 80 ps outside and leave the rest of the period to the path from a
# bank's last chain flop across the die.
set_input_delay {*}$core_edge -max 80 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 80 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Crossings
# Every crossing ends at an rlp_sync first stage, or at held data that the
# synchronized toggle takes. Each is bounded without clock latency, and has
# no hold check, because the clocks are asynchronous.

# Bound the ring-to-core request toggle and held request by one core period
# The held address, write flag and data settle a core cycle before the
# synchronized toggle takes them.
set ring_to_core [get_cells {*u_request_sync.stage* *core_request_address* *core_request_write* *core_request_data*}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# Bound the core-to-ring answer by one ring period
# The acknowledge toggle and core ready are single bits. The read data and
# error are held until the ring side has seen the new acknowledge. The data
# is taken into the response register and the error straight into the
# response header.
set core_to_ring [get_cells {*u_ack_sync.stage* *u_core_ready_sync.stage* *response_data* *ring_out_data*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring

# Bound the Gray-coded counters by one core period
# VERDICTS can step every core cycle, so the bits of two steps must never be
# in flight together.
set counters [get_cells {*u_claims_sync.stage* *u_releases_sync.stage* *u_claim_fails_sync.stage* *u_verdicts_sync.stage*}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to $counters
set_false_path -hold -from [get_clocks clk_core] -to $counters

# Bound the scan links between the domains
# Scan enable is low in this mode, so no SI pin is ever sampled. Where a
# chain passes from its port or from core registers to ring registers, or
# from ring registers to core registers, the link is bounded by the period
# of the capturing domain and has no hold check. Shift mode times these
# links on clk_test alone. The pins exist once the scan flops are swapped in.
set ring_scan_inputs [get_pins -quiet -of_objects [all_registers -clock clk_ring] -filter "lib_pin_name == SI"]
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock clk_core] -filter "lib_pin_name == SI"]
if {[llength $ring_scan_inputs] > 0} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_scan_inputs
    set_false_path -hold -from [get_clocks clk_core] -to $ring_scan_inputs
    set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks clk_ring] -to $core_scan_inputs
}

# Bound the PLL lock into each domain by that domain's period
# Lock leaves the PLL on ref_clk, which is asynchronous to both domains. In
# the core domain it asserts the core reset synchronizer directly. In the
# ring domain it passes an rlp_sync for STATUS and asserts a reset
# synchronizer for the ring half of each crossing.
set lock_core [get_cells *u_core_reset_sync.release_stage*]
set lock_ring [get_cells {*u_lock_ring_sync.stage* *u_lock_reset_ring_sync.release_stage*}]
set_max_delay 800 -ignore_clock_latency -through [get_pins $pll/lock] -to $lock_core
set_max_delay 10000 -ignore_clock_latency -through [get_pins $pll/lock] -to $lock_ring
set_false_path -hold -through [get_pins $pll/lock]

# Bound each reset pin into each domain by that domain's period
# The pins assert the reset synchronizers asynchronously, and the release
# is retimed there, so only the time to the first stage is bounded.
set core_reset_core [get_cells {*u_core_reset_sync.release_stage*}]
set core_reset_ring [get_cells {*u_core_reset_ring_sync.release_stage*}]
set ring_reset_ring [get_cells {*u_ring_reset_sync.release_stage*}]
set ring_reset_core [get_cells {*u_ring_reset_core_sync.release_stage*}]
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_core
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ring
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_ring
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_core
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound the ring side's crossing reset into the core by one core period
# It asserts the core's synchronizer of the ring half's crossing reset, which
# clears the register answer and the Gray counters only once the ring side is
# held, and is retimed there like a reset pin.
set ring_crossing_core [get_cells {*u_ring_crossing_reset_core_sync.release_stage*}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_crossing_core
set_false_path -hold -from [get_clocks clk_ring] -to $ring_crossing_core

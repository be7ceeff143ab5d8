# Ingham-RLP top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, about 14,000 cells (requirements, Size; banks are hardened blocks)
cells = 14000

# Core clock from the PLL, 8 x 156.25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# Ethernet reference into the PLL
[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.024]

# Register ring, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Scan shift clock, replaces the PLL output and the ring clock
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Transmit scheduler
# The scheduler and the congestion-control engine take clk_core from
# core_clk_out, so their budgets count from that pin
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "pin"

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "pin"

# Congestion-control engine
[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "pin"

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Static IR: 3% per digital rail, of which 2% is the top's share; VDDA 2%
[limits]
ir_drop_pct = 2.0

# Top routes on M1-M7, M8-M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Targets are at SS; macro power for IR as specified
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.rlp_pll = 4.0

# One verdict per cycle with a rate update every four cycles
[[goal]]
figure = "bench_sustained_verdict_pct"
min = 100

# Query to verdict, uncontended, every bank
[[goal]]
figure = "bench_latency_max_cycles"
max = 16

# Query to verdict over the sustained workload
[[goal]]
figure = "bench_workload_latency_max_cycles"
max = 16

# Outline at RTL freeze: 267.84 x 375.03 um bounding box, notched 35% x 20%
[[goal]]
figure = "die_area_um2"
max = 100500

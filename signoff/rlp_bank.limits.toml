# Ingham-RLP bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of one bank: about 24,000 cells (requirements, Size)
cells = 24000

# Core clock at the partition's clock port
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# Scan shift clock at the same port
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Static IR: 3% per digital rail, of which 1% is the bank's share
[limits]
ir_drop_pct = 1.0

# Partitions route and strap on M1-M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Targets are at SS; macro power for IR as specified
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# Outline at RTL freeze: 63.72 x 135.54 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8650

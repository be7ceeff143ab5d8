include = "signoff/rlp_bank.limits.toml"
design = "designs/rlp_bank_eco.json"

# The router's database format is not OpenROAD's, so the layout is given as
# DEF. The fakeram and fakeregfile macros have no layout in the kit and stay
# black boxes in the GDS.
[files]
synth = "build/rlp_bank/eco/synth.v"
def = "build/rlp_bank/eco/final.def"
gds = "build/rlp_bank/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlp_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's reset comes already muxed for test mode from the top, so the port of the partition's interface has no load inside it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Port budgets: the top keeps 55% of the period for its repeater registers
# in the spine, and every bank port is registered inside the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Power and drop in the functional mode, at the locked corner
[power]
mode = "func"

# Release 1.1 target: clock gating takes the bank's power on its own
# workload at SS 25% below release 1.0's 36.16 mW
[[goal]]
figure = "power_mw"
max = 27.0

# Metal-only patch
# The patched layout must keep every cell and fill cell of the release in
# place, with its pins, ports and outline. Only wires and vias may change.
[frozen]
start = "build/rlp_bank/final.def"
keep = ["base_layers", "pins", "ports", "outline"]
reason = "a functional ECO on spare cells changes metal and vias alone"

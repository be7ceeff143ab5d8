include = "signoff/ingham_rlp.limits.toml"
design = "designs/ingham_rlp.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "rlp_pll"
lef = "views/rlp_pll.lef"
lib = { slow = "views/rlp_pll_ss.lib", typical = "views/rlp_pll_tt.lib", fast = "views/rlp_pll_ff.lib" }
model = ["models/rlp_pll.sv"]

# Layout and macros of the back end
# The router's database format is not OpenROAD's, so the layout is given as
# DEF. The map macros have no layout in the kit and the PLL is a black box,
# so both stay empty cells in the GDS, which holds each bank's own stream.
[files]
synth = "build/ingham_rlp/synth.v"
def = "build/ingham_rlp/final.def"
gds = "build/ingham_rlp/final.gds"

[[macro]]
name = "rlp_bank"
lef = "build/rlp_bank/views/rlp_bank.lef"
gds = "build/rlp_bank/final.gds"
lib = { slow = "build/rlp_bank/views/rlp_bank_ss.lib", typical = "build/rlp_bank/views/rlp_bank_tt.lib", fast = "build/rlp_bank/views/rlp_bank_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ingham_rlp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingham_rlp.shift.sdc"]

# Forwarded core clock
# The scheduler and event budgets count from it, so it carries clk_core's
# period and uncertainty.
[[timing.clock]]
name = "core_clk_out"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# Port budgets of the pins that the limits leave out
# The scan ports carry a token 80 ps in the functional mode, where the
# tester never samples the chains. While shifting, every data pin is a
# tester pin of clk_test with 4.5 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.08]
output_ns = [0.0, 0.08]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Supply feed points
# Bumps of each digital rail stand 43.2 um apart along its M9 straps, each
# feeding its strap at three points 6.4 um apart. VDDA and VSSA come from
# their own bump in the PLL keep-out. The floorplan writes these points into
# build/ingham_rlp/bumps.toml, and they must be copied here again whenever
# the outline or the grid moves.
[power]
mode = "func"
sources.VDD = [["M9", 250.920, 101.600], ["M9", 250.920, 108.000], ["M9", 250.920, 114.400], ["M9", 250.920, 144.800], ["M9", 250.920, 151.200], ["M9", 250.920, 157.600], ["M9", 250.920, 188.000], ["M9", 250.920, 194.400], ["M9", 250.920, 200.800], ["M9", 250.920, 231.200], ["M9", 250.920, 237.600], ["M9", 250.920, 244.000], ["M9", 250.920, 274.400], ["M9", 250.920, 280.800], ["M9", 250.920, 287.200], ["M9", 250.920, 317.600], ["M9", 250.920, 324.000], ["M9", 250.920, 330.400], ["M9", 250.920, 360.800], ["M9", 250.920, 367.200], ["M9", 229.320, 101.600], ["M9", 229.320, 108.000], ["M9", 229.320, 114.400], ["M9", 229.320, 144.800], ["M9", 229.320, 151.200], ["M9", 229.320, 157.600], ["M9", 229.320, 188.000], ["M9", 229.320, 194.400], ["M9", 229.320, 200.800], ["M9", 229.320, 231.200], ["M9", 229.320, 237.600], ["M9", 229.320, 244.000], ["M9", 229.320, 274.400], ["M9", 229.320, 280.800], ["M9", 229.320, 287.200], ["M9", 229.320, 317.600], ["M9", 229.320, 324.000], ["M9", 229.320, 330.400], ["M9", 229.320, 360.800], ["M9", 229.320, 367.200], ["M9", 207.720, 101.600], ["M9", 207.720, 108.000], ["M9", 207.720, 114.400], ["M9", 207.720, 144.800], ["M9", 207.720, 151.200], ["M9", 207.720, 157.600], ["M9", 207.720, 188.000], ["M9", 207.720, 194.400], ["M9", 207.720, 200.800], ["M9", 207.720, 231.200], ["M9", 207.720, 237.600], ["M9", 207.720, 244.000], ["M9", 207.720, 274.400], ["M9", 207.720, 280.800], ["M9", 207.720, 287.200], ["M9", 207.720, 317.600], ["M9", 207.720, 324.000], ["M9", 207.720, 330.400], ["M9", 207.720, 360.800], ["M9", 207.720, 367.200], ["M9", 186.120, 101.600], ["M9", 186.120, 108.000], ["M9", 186.120, 114.400], ["M9", 186.120, 144.800], ["M9", 186.120, 151.200], ["M9", 186.120, 157.600], ["M9", 186.120, 188.000], ["M9", 186.120, 194.400], ["M9", 186.120, 200.800], ["M9", 186.120, 231.200], ["M9", 186.120, 237.600], ["M9", 186.120, 244.000], ["M9", 186.120, 274.400], ["M9", 186.120, 280.800], ["M9", 186.120, 287.200], ["M9", 186.120, 317.600], ["M9", 186.120, 324.000], ["M9", 186.120, 330.400], ["M9", 186.120, 360.800], ["M9", 186.120, 367.200], ["M9", 164.520, 15.200], ["M9", 164.520, 21.600], ["M9", 164.520, 28.000], ["M9", 164.520, 58.400], ["M9", 164.520, 64.800], ["M9", 164.520, 71.200], ["M9", 164.520, 101.600], ["M9", 164.520, 108.000], ["M9", 164.520, 114.400], ["M9", 164.520, 144.800], ["M9", 164.520, 151.200], ["M9", 164.520, 157.600], ["M9", 164.520, 188.000], ["M9", 164.520, 194.400], ["M9", 164.520, 200.800], ["M9", 164.520, 231.200], ["M9", 164.520, 237.600], ["M9", 164.520, 244.000], ["M9", 164.520, 274.400], ["M9", 164.520, 280.800], ["M9", 164.520, 287.200], ["M9", 164.520, 317.600], ["M9", 164.520, 324.000], ["M9", 164.520, 330.400], ["M9", 164.520, 360.800], ["M9", 164.520, 367.200], ["M9", 142.920, 58.400], ["M9", 142.920, 64.800], ["M9", 142.920, 71.200], ["M9", 142.920, 101.600], ["M9", 142.920, 108.000], ["M9", 142.920, 114.400], ["M9", 142.920, 144.800], ["M9", 142.920, 151.200], ["M9", 142.920, 157.600], ["M9", 142.920, 188.000], ["M9", 142.920, 194.400], ["M9", 142.920, 200.800], ["M9", 142.920, 231.200], ["M9", 142.920, 237.600], ["M9", 142.920, 244.000], ["M9", 142.920, 274.400], ["M9", 142.920, 280.800], ["M9", 142.920, 287.200], ["M9", 142.920, 317.600], ["M9", 142.920, 324.000], ["M9", 142.920, 330.400], ["M9", 142.920, 360.800], ["M9", 142.920, 367.200], ["M9", 121.320, 58.400], ["M9", 121.320, 64.800], ["M9", 121.320, 71.200], ["M9", 121.320, 101.600], ["M9", 121.320, 108.000], ["M9", 121.320, 114.400], ["M9", 121.320, 144.800], ["M9", 121.320, 151.200], ["M9", 121.320, 157.600], ["M9", 121.320, 188.000], ["M9", 121.320, 194.400], ["M9", 121.320, 200.800], ["M9", 121.320, 231.200], ["M9", 121.320, 237.600], ["M9", 121.320, 244.000], ["M9", 121.320, 274.400], ["M9", 121.320, 280.800], ["M9", 121.320, 287.200], ["M9", 121.320, 317.600], ["M9", 121.320, 324.000], ["M9", 121.320, 330.400], ["M9", 121.320, 360.800], ["M9", 121.320, 367.200], ["M9", 99.720, 15.200], ["M9", 99.720, 21.600], ["M9", 99.720, 28.000], ["M9", 99.720, 58.400], ["M9", 99.720, 64.800], ["M9", 99.720, 71.200], ["M9", 99.720, 101.600], ["M9", 99.720, 108.000], ["M9", 99.720, 114.400], ["M9", 99.720, 144.800], ["M9", 99.720, 151.200], ["M9", 99.720, 157.600], ["M9", 99.720, 188.000], ["M9", 99.720, 194.400], ["M9", 99.720, 200.800], ["M9", 99.720, 231.200], ["M9", 99.720, 237.600], ["M9", 99.720, 244.000], ["M9", 99.720, 274.400], ["M9", 99.720, 280.800], ["M9", 99.720, 287.200], ["M9", 99.720, 317.600], ["M9", 99.720, 324.000], ["M9", 99.720, 330.400], ["M9", 99.720, 360.800], ["M9", 99.720, 367.200], ["M9", 78.120, 15.200], ["M9", 78.120, 21.600], ["M9", 78.120, 28.000], ["M9", 78.120, 58.400], ["M9", 78.120, 64.800], ["M9", 78.120, 71.200], ["M9", 78.120, 101.600], ["M9", 78.120, 108.000], ["M9", 78.120, 114.400], ["M9", 78.120, 144.800], ["M9", 78.120, 151.200], ["M9", 78.120, 157.600], ["M9", 78.120, 188.000], ["M9", 78.120, 194.400], ["M9", 78.120, 200.800], ["M9", 78.120, 231.200], ["M9", 78.120, 237.600], ["M9", 78.120, 244.000], ["M9", 78.120, 274.400], ["M9", 78.120, 280.800], ["M9", 78.120, 287.200], ["M9", 78.120, 317.600], ["M9", 78.120, 324.000], ["M9", 78.120, 330.400], ["M9", 78.120, 360.800], ["M9", 78.120, 367.200], ["M9", 56.520, 15.200], ["M9", 56.520, 21.600], ["M9", 56.520, 28.000], ["M9", 56.520, 58.400], ["M9", 56.520, 64.800], ["M9", 56.520, 71.200], ["M9", 56.520, 101.600], ["M9", 56.520, 108.000], ["M9", 56.520, 114.400], ["M9", 56.520, 144.800], ["M9", 56.520, 151.200], ["M9", 56.520, 157.600], ["M9", 56.520, 188.000], ["M9", 56.520, 194.400], ["M9", 56.520, 200.800], ["M9", 56.520, 231.200], ["M9", 56.520, 237.600], ["M9", 56.520, 244.000], ["M9", 56.520, 274.400], ["M9", 56.520, 280.800], ["M9", 56.520, 287.200], ["M9", 56.520, 317.600], ["M9", 56.520, 324.000], ["M9", 56.520, 330.400], ["M9", 56.520, 360.800], ["M9", 56.520, 367.200], ["M9", 34.920, 15.200], ["M9", 34.920, 21.600], ["M9", 34.920, 28.000], ["M9", 34.920, 58.400], ["M9", 34.920, 64.800], ["M9", 34.920, 71.200], ["M9", 34.920, 101.600], ["M9", 34.920, 108.000], ["M9", 34.920, 114.400], ["M9", 34.920, 144.800], ["M9", 34.920, 151.200], ["M9", 34.920, 157.600], ["M9", 34.920, 188.000], ["M9", 34.920, 194.400], ["M9", 34.920, 200.800], ["M9", 34.920, 231.200], ["M9", 34.920, 237.600], ["M9", 34.920, 244.000], ["M9", 34.920, 274.400], ["M9", 34.920, 280.800], ["M9", 34.920, 287.200], ["M9", 34.920, 317.600], ["M9", 34.920, 324.000], ["M9", 34.920, 330.400], ["M9", 34.920, 360.800], ["M9", 34.920, 367.200], ["M9", 13.320, 15.200], ["M9", 13.320, 21.600], ["M9", 13.320, 28.000], ["M9", 13.320, 58.400], ["M9", 13.320, 64.800], ["M9", 13.320, 71.200], ["M9", 13.320, 101.600], ["M9", 13.320, 108.000], ["M9", 13.320, 114.400], ["M9", 13.320, 144.800], ["M9", 13.320, 151.200], ["M9", 13.320, 157.600], ["M9", 13.320, 188.000], ["M9", 13.320, 194.400], ["M9", 13.320, 200.800], ["M9", 13.320, 231.200], ["M9", 13.320, 237.600], ["M9", 13.320, 244.000], ["M9", 13.320, 274.400], ["M9", 13.320, 280.800], ["M9", 13.320, 287.200], ["M9", 13.320, 317.600], ["M9", 13.320, 324.000], ["M9", 13.320, 330.400], ["M9", 13.320, 360.800], ["M9", 13.320, 367.200]]
sources.VSS = [["M9", 254.520, 80.000], ["M9", 254.520, 86.400], ["M9", 254.520, 92.800], ["M9", 254.520, 123.200], ["M9", 254.520, 129.600], ["M9", 254.520, 136.000], ["M9", 254.520, 166.400], ["M9", 254.520, 172.800], ["M9", 254.520, 179.200], ["M9", 254.520, 209.600], ["M9", 254.520, 216.000], ["M9", 254.520, 222.400], ["M9", 254.520, 252.800], ["M9", 254.520, 259.200], ["M9", 254.520, 265.600], ["M9", 254.520, 296.000], ["M9", 254.520, 302.400], ["M9", 254.520, 308.800], ["M9", 254.520, 339.200], ["M9", 254.520, 345.600], ["M9", 254.520, 352.000], ["M9", 232.920, 80.000], ["M9", 232.920, 86.400], ["M9", 232.920, 92.800], ["M9", 232.920, 123.200], ["M9", 232.920, 129.600], ["M9", 232.920, 136.000], ["M9", 232.920, 166.400], ["M9", 232.920, 172.800], ["M9", 232.920, 179.200], ["M9", 232.920, 209.600], ["M9", 232.920, 216.000], ["M9", 232.920, 222.400], ["M9", 232.920, 252.800], ["M9", 232.920, 259.200], ["M9", 232.920, 265.600], ["M9", 232.920, 296.000], ["M9", 232.920, 302.400], ["M9", 232.920, 308.800], ["M9", 232.920, 339.200], ["M9", 232.920, 345.600], ["M9", 232.920, 352.000], ["M9", 211.320, 80.000], ["M9", 211.320, 86.400], ["M9", 211.320, 92.800], ["M9", 211.320, 123.200], ["M9", 211.320, 129.600], ["M9", 211.320, 136.000], ["M9", 211.320, 166.400], ["M9", 211.320, 172.800], ["M9", 211.320, 179.200], ["M9", 211.320, 209.600], ["M9", 211.320, 216.000], ["M9", 211.320, 222.400], ["M9", 211.320, 252.800], ["M9", 211.320, 259.200], ["M9", 211.320, 265.600], ["M9", 211.320, 296.000], ["M9", 211.320, 302.400], ["M9", 211.320, 308.800], ["M9", 211.320, 339.200], ["M9", 211.320, 345.600], ["M9", 211.320, 352.000], ["M9", 189.720, 80.000], ["M9", 189.720, 86.400], ["M9", 189.720, 92.800], ["M9", 189.720, 123.200], ["M9", 189.720, 129.600], ["M9", 189.720, 136.000], ["M9", 189.720, 166.400], ["M9", 189.720, 172.800], ["M9", 189.720, 179.200], ["M9", 189.720, 209.600], ["M9", 189.720, 216.000], ["M9", 189.720, 222.400], ["M9", 189.720, 252.800], ["M9", 189.720, 259.200], ["M9", 189.720, 265.600], ["M9", 189.720, 296.000], ["M9", 189.720, 302.400], ["M9", 189.720, 308.800], ["M9", 189.720, 339.200], ["M9", 189.720, 345.600], ["M9", 189.720, 352.000], ["M9", 168.120, 36.800], ["M9", 168.120, 43.200], ["M9", 168.120, 49.600], ["M9", 168.120, 80.000], ["M9", 168.120, 86.400], ["M9", 168.120, 92.800], ["M9", 168.120, 123.200], ["M9", 168.120, 129.600], ["M9", 168.120, 136.000], ["M9", 168.120, 166.400], ["M9", 168.120, 172.800], ["M9", 168.120, 179.200], ["M9", 168.120, 209.600], ["M9", 168.120, 216.000], ["M9", 168.120, 222.400], ["M9", 168.120, 252.800], ["M9", 168.120, 259.200], ["M9", 168.120, 265.600], ["M9", 168.120, 296.000], ["M9", 168.120, 302.400], ["M9", 168.120, 308.800], ["M9", 168.120, 339.200], ["M9", 168.120, 345.600], ["M9", 168.120, 352.000], ["M9", 146.520, 49.600], ["M9", 146.520, 80.000], ["M9", 146.520, 86.400], ["M9", 146.520, 92.800], ["M9", 146.520, 123.200], ["M9", 146.520, 129.600], ["M9", 146.520, 136.000], ["M9", 146.520, 166.400], ["M9", 146.520, 172.800], ["M9", 146.520, 179.200], ["M9", 146.520, 209.600], ["M9", 146.520, 216.000], ["M9", 146.520, 222.400], ["M9", 146.520, 252.800], ["M9", 146.520, 259.200], ["M9", 146.520, 265.600], ["M9", 146.520, 296.000], ["M9", 146.520, 302.400], ["M9", 146.520, 308.800], ["M9", 146.520, 339.200], ["M9", 146.520, 345.600], ["M9", 146.520, 352.000], ["M9", 124.920, 49.600], ["M9", 124.920, 80.000], ["M9", 124.920, 86.400], ["M9", 124.920, 92.800], ["M9", 124.920, 123.200], ["M9", 124.920, 129.600], ["M9", 124.920, 136.000], ["M9", 124.920, 166.400], ["M9", 124.920, 172.800], ["M9", 124.920, 179.200], ["M9", 124.920, 209.600], ["M9", 124.920, 216.000], ["M9", 124.920, 222.400], ["M9", 124.920, 252.800], ["M9", 124.920, 259.200], ["M9", 124.920, 265.600], ["M9", 124.920, 296.000], ["M9", 124.920, 302.400], ["M9", 124.920, 308.800], ["M9", 124.920, 339.200], ["M9", 124.920, 345.600], ["M9", 124.920, 352.000], ["M9", 103.320, 36.800], ["M9", 103.320, 43.200], ["M9", 103.320, 49.600], ["M9", 103.320, 80.000], ["M9", 103.320, 86.400], ["M9", 103.320, 92.800], ["M9", 103.320, 123.200], ["M9", 103.320, 129.600], ["M9", 103.320, 136.000], ["M9", 103.320, 166.400], ["M9", 103.320, 172.800], ["M9", 103.320, 179.200], ["M9", 103.320, 209.600], ["M9", 103.320, 216.000], ["M9", 103.320, 222.400], ["M9", 103.320, 252.800], ["M9", 103.320, 259.200], ["M9", 103.320, 265.600], ["M9", 103.320, 296.000], ["M9", 103.320, 302.400], ["M9", 103.320, 308.800], ["M9", 103.320, 339.200], ["M9", 103.320, 345.600], ["M9", 103.320, 352.000], ["M9", 81.720, 36.800], ["M9", 81.720, 43.200], ["M9", 81.720, 49.600], ["M9", 81.720, 80.000], ["M9", 81.720, 86.400], ["M9", 81.720, 92.800], ["M9", 81.720, 123.200], ["M9", 81.720, 129.600], ["M9", 81.720, 136.000], ["M9", 81.720, 166.400], ["M9", 81.720, 172.800], ["M9", 81.720, 179.200], ["M9", 81.720, 209.600], ["M9", 81.720, 216.000], ["M9", 81.720, 222.400], ["M9", 81.720, 252.800], ["M9", 81.720, 259.200], ["M9", 81.720, 265.600], ["M9", 81.720, 296.000], ["M9", 81.720, 302.400], ["M9", 81.720, 308.800], ["M9", 81.720, 339.200], ["M9", 81.720, 345.600], ["M9", 81.720, 352.000], ["M9", 60.120, 36.800], ["M9", 60.120, 43.200], ["M9", 60.120, 49.600], ["M9", 60.120, 80.000], ["M9", 60.120, 86.400], ["M9", 60.120, 92.800], ["M9", 60.120, 123.200], ["M9", 60.120, 129.600], ["M9", 60.120, 136.000], ["M9", 60.120, 166.400], ["M9", 60.120, 172.800], ["M9", 60.120, 179.200], ["M9", 60.120, 209.600], ["M9", 60.120, 216.000], ["M9", 60.120, 222.400], ["M9", 60.120, 252.800], ["M9", 60.120, 259.200], ["M9", 60.120, 265.600], ["M9", 60.120, 296.000], ["M9", 60.120, 302.400], ["M9", 60.120, 308.800], ["M9", 60.120, 339.200], ["M9", 60.120, 345.600], ["M9", 60.120, 352.000], ["M9", 38.520, 36.800], ["M9", 38.520, 43.200], ["M9", 38.520, 49.600], ["M9", 38.520, 80.000], ["M9", 38.520, 86.400], ["M9", 38.520, 92.800], ["M9", 38.520, 123.200], ["M9", 38.520, 129.600], ["M9", 38.520, 136.000], ["M9", 38.520, 166.400], ["M9", 38.520, 172.800], ["M9", 38.520, 179.200], ["M9", 38.520, 209.600], ["M9", 38.520, 216.000], ["M9", 38.520, 222.400], ["M9", 38.520, 252.800], ["M9", 38.520, 259.200], ["M9", 38.520, 265.600], ["M9", 38.520, 296.000], ["M9", 38.520, 302.400], ["M9", 38.520, 308.800], ["M9", 38.520, 339.200], ["M9", 38.520, 345.600], ["M9", 38.520, 352.000], ["M9", 16.920, 36.800], ["M9", 16.920, 43.200], ["M9", 16.920, 49.600], ["M9", 16.920, 80.000], ["M9", 16.920, 86.400], ["M9", 16.920, 92.800], ["M9", 16.920, 123.200], ["M9", 16.920, 129.600], ["M9", 16.920, 136.000], ["M9", 16.920, 166.400], ["M9", 16.920, 172.800], ["M9", 16.920, 179.200], ["M9", 16.920, 209.600], ["M9", 16.920, 216.000], ["M9", 16.920, 222.400], ["M9", 16.920, 252.800], ["M9", 16.920, 259.200], ["M9", 16.920, 265.600], ["M9", 16.920, 296.000], ["M9", 16.920, 302.400], ["M9", 16.920, 308.800], ["M9", 16.920, 339.200], ["M9", 16.920, 345.600], ["M9", 16.920, 352.000]]
sources.VDDA = [["M9", 134.016, 35.640], ["M9", 134.016, 42.040]]
sources.VSSA = [["M9", 134.016, 5.240], ["M9", 134.016, 11.640]]

# Release 1.1 target: clock gating takes the whole design's power at SS
# 20% below release 1.0's 194.9 mW
[[goal]]
figure = "power_mw"
max = 156.0

# Scan chains are stitched after the first global placement, through the
# top's registers and into each bank's chain inputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Crossings
# The lock's own synchronizer into the ring domain comes first, so that the
# reset entry below takes only its paths into the reset synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_reset_control.u_lock_ring_sync.stage"]
reason = "PLL lock, a level that the ring side reads as core ready"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n", "u_pll.lock"]
reason = "asynchronous resets and the lock qualifier, each released through a reset synchronizer of every domain it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.u_core_reset_ring_sync.hold_stage[1]", "u_reset_control.u_ring_reset_sync.hold_stage[1]", "u_reset_control.u_lock_reset_ring_sync.hold_stage[1]"]
reason = "the ring half's crossing reset, asserting the core's reset synchronizer of it, which clears the register answer and the Gray registers only once the ring side is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_unit.ring_request_toggle", "u_core_registers.core_ack_toggle", "u_core_registers.core_ready"]
gated_by = ["u_reset_control.u_lock_reset_ring_sync.hold_stage[1]"]
reason = "toggle handshake of register access and the core-ready level; the ring half is cleared while lock low holds its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_verdict_merge.u_verdicts_counter.gray", "u_allocator.u_claims_counter.gray", "u_allocator.u_releases_counter.gray", "u_allocator.u_claim_fails_counter.gray"]
gated_by = ["u_reset_control.u_lock_reset_ring_sync.hold_stage[1]"]
reason = "Gray-coded counters, one bit changing per core cycle, sampled by the ring domain and cleared while lock low holds its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_unit.ring_request_address", "u_ring_unit.ring_request_write", "u_ring_unit.ring_request_data", "u_core_registers.core_read_data", "u_core_registers.core_read_error"]
reason = "held data of the register handshake, loaded before its toggle changes and taken only after the toggle has passed its synchronizer"

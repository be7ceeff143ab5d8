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

# Port budgets of the pins that the limits leave out
# The forwarded clock keeps its edge within 40 ps of the mean register
# arrival (its window, less the uncertainties). The scan ports carry a token
# 80 ps in the functional mode, where the tester never samples the chains.
# While shifting, every data pin is a tester pin of clk_test with 4.5 ns.
[[timing.port]]
name = "core_clk_out"
modes = ["func"]
output_ns = [0.048, 0.736]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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
sources.VDD = [["M9", 167.396, 15.200], ["M9", 167.396, 21.600], ["M9", 167.396, 28.000], ["M9", 264.280, 101.600], ["M9", 264.280, 108.000], ["M9", 264.280, 114.400], ["M9", 264.280, 144.800], ["M9", 264.280, 151.200], ["M9", 264.280, 157.600], ["M9", 264.280, 188.000], ["M9", 264.280, 194.400], ["M9", 264.280, 200.800], ["M9", 264.280, 231.200], ["M9", 264.280, 237.600], ["M9", 264.280, 244.000], ["M9", 264.280, 274.400], ["M9", 264.280, 280.800], ["M9", 264.280, 287.200], ["M9", 264.280, 317.600], ["M9", 264.280, 324.000], ["M9", 264.280, 330.400], ["M9", 264.280, 360.800], ["M9", 264.280, 367.200], ["M9", 242.680, 101.600], ["M9", 242.680, 108.000], ["M9", 242.680, 114.400], ["M9", 242.680, 144.800], ["M9", 242.680, 151.200], ["M9", 242.680, 157.600], ["M9", 242.680, 188.000], ["M9", 242.680, 194.400], ["M9", 242.680, 200.800], ["M9", 242.680, 231.200], ["M9", 242.680, 237.600], ["M9", 242.680, 244.000], ["M9", 242.680, 274.400], ["M9", 242.680, 280.800], ["M9", 242.680, 287.200], ["M9", 242.680, 317.600], ["M9", 242.680, 324.000], ["M9", 242.680, 330.400], ["M9", 242.680, 360.800], ["M9", 242.680, 367.200], ["M9", 221.080, 101.600], ["M9", 221.080, 108.000], ["M9", 221.080, 114.400], ["M9", 221.080, 144.800], ["M9", 221.080, 151.200], ["M9", 221.080, 157.600], ["M9", 221.080, 188.000], ["M9", 221.080, 194.400], ["M9", 221.080, 200.800], ["M9", 221.080, 231.200], ["M9", 221.080, 237.600], ["M9", 221.080, 244.000], ["M9", 221.080, 274.400], ["M9", 221.080, 280.800], ["M9", 221.080, 287.200], ["M9", 221.080, 317.600], ["M9", 221.080, 324.000], ["M9", 221.080, 330.400], ["M9", 221.080, 360.800], ["M9", 221.080, 367.200], ["M9", 199.480, 101.600], ["M9", 199.480, 108.000], ["M9", 199.480, 114.400], ["M9", 199.480, 144.800], ["M9", 199.480, 151.200], ["M9", 199.480, 157.600], ["M9", 199.480, 188.000], ["M9", 199.480, 194.400], ["M9", 199.480, 200.800], ["M9", 199.480, 231.200], ["M9", 199.480, 237.600], ["M9", 199.480, 244.000], ["M9", 199.480, 274.400], ["M9", 199.480, 280.800], ["M9", 199.480, 287.200], ["M9", 199.480, 317.600], ["M9", 199.480, 324.000], ["M9", 199.480, 330.400], ["M9", 199.480, 360.800], ["M9", 199.480, 367.200], ["M9", 177.880, 101.600], ["M9", 177.880, 108.000], ["M9", 177.880, 114.400], ["M9", 177.880, 144.800], ["M9", 177.880, 151.200], ["M9", 177.880, 157.600], ["M9", 177.880, 188.000], ["M9", 177.880, 194.400], ["M9", 177.880, 200.800], ["M9", 177.880, 231.200], ["M9", 177.880, 237.600], ["M9", 177.880, 244.000], ["M9", 177.880, 274.400], ["M9", 177.880, 280.800], ["M9", 177.880, 287.200], ["M9", 177.880, 317.600], ["M9", 177.880, 324.000], ["M9", 177.880, 330.400], ["M9", 177.880, 360.800], ["M9", 177.880, 367.200], ["M9", 156.280, 58.400], ["M9", 156.280, 64.800], ["M9", 156.280, 71.200], ["M9", 156.280, 101.600], ["M9", 156.280, 108.000], ["M9", 156.280, 114.400], ["M9", 156.280, 144.800], ["M9", 156.280, 151.200], ["M9", 156.280, 157.600], ["M9", 156.280, 188.000], ["M9", 156.280, 194.400], ["M9", 156.280, 200.800], ["M9", 156.280, 231.200], ["M9", 156.280, 237.600], ["M9", 156.280, 244.000], ["M9", 156.280, 274.400], ["M9", 156.280, 280.800], ["M9", 156.280, 287.200], ["M9", 156.280, 317.600], ["M9", 156.280, 324.000], ["M9", 156.280, 330.400], ["M9", 156.280, 360.800], ["M9", 156.280, 367.200], ["M9", 134.680, 58.400], ["M9", 134.680, 64.800], ["M9", 134.680, 71.200], ["M9", 134.680, 101.600], ["M9", 134.680, 108.000], ["M9", 134.680, 114.400], ["M9", 134.680, 144.800], ["M9", 134.680, 151.200], ["M9", 134.680, 157.600], ["M9", 134.680, 188.000], ["M9", 134.680, 194.400], ["M9", 134.680, 200.800], ["M9", 134.680, 231.200], ["M9", 134.680, 237.600], ["M9", 134.680, 244.000], ["M9", 134.680, 274.400], ["M9", 134.680, 280.800], ["M9", 134.680, 287.200], ["M9", 134.680, 317.600], ["M9", 134.680, 324.000], ["M9", 134.680, 330.400], ["M9", 134.680, 360.800], ["M9", 134.680, 367.200], ["M9", 113.080, 58.400], ["M9", 113.080, 64.800], ["M9", 113.080, 71.200], ["M9", 113.080, 101.600], ["M9", 113.080, 108.000], ["M9", 113.080, 114.400], ["M9", 113.080, 144.800], ["M9", 113.080, 151.200], ["M9", 113.080, 157.600], ["M9", 113.080, 188.000], ["M9", 113.080, 194.400], ["M9", 113.080, 200.800], ["M9", 113.080, 231.200], ["M9", 113.080, 237.600], ["M9", 113.080, 244.000], ["M9", 113.080, 274.400], ["M9", 113.080, 280.800], ["M9", 113.080, 287.200], ["M9", 113.080, 317.600], ["M9", 113.080, 324.000], ["M9", 113.080, 330.400], ["M9", 113.080, 360.800], ["M9", 113.080, 367.200], ["M9", 91.480, 15.200], ["M9", 91.480, 21.600], ["M9", 91.480, 28.000], ["M9", 91.480, 58.400], ["M9", 91.480, 64.800], ["M9", 91.480, 71.200], ["M9", 91.480, 101.600], ["M9", 91.480, 108.000], ["M9", 91.480, 114.400], ["M9", 91.480, 144.800], ["M9", 91.480, 151.200], ["M9", 91.480, 157.600], ["M9", 91.480, 188.000], ["M9", 91.480, 194.400], ["M9", 91.480, 200.800], ["M9", 91.480, 231.200], ["M9", 91.480, 237.600], ["M9", 91.480, 244.000], ["M9", 91.480, 274.400], ["M9", 91.480, 280.800], ["M9", 91.480, 287.200], ["M9", 91.480, 317.600], ["M9", 91.480, 324.000], ["M9", 91.480, 330.400], ["M9", 91.480, 360.800], ["M9", 91.480, 367.200], ["M9", 69.880, 15.200], ["M9", 69.880, 21.600], ["M9", 69.880, 28.000], ["M9", 69.880, 58.400], ["M9", 69.880, 64.800], ["M9", 69.880, 71.200], ["M9", 69.880, 101.600], ["M9", 69.880, 108.000], ["M9", 69.880, 114.400], ["M9", 69.880, 144.800], ["M9", 69.880, 151.200], ["M9", 69.880, 157.600], ["M9", 69.880, 188.000], ["M9", 69.880, 194.400], ["M9", 69.880, 200.800], ["M9", 69.880, 231.200], ["M9", 69.880, 237.600], ["M9", 69.880, 244.000], ["M9", 69.880, 274.400], ["M9", 69.880, 280.800], ["M9", 69.880, 287.200], ["M9", 69.880, 317.600], ["M9", 69.880, 324.000], ["M9", 69.880, 330.400], ["M9", 69.880, 360.800], ["M9", 69.880, 367.200], ["M9", 48.280, 15.200], ["M9", 48.280, 21.600], ["M9", 48.280, 28.000], ["M9", 48.280, 58.400], ["M9", 48.280, 64.800], ["M9", 48.280, 71.200], ["M9", 48.280, 101.600], ["M9", 48.280, 108.000], ["M9", 48.280, 114.400], ["M9", 48.280, 144.800], ["M9", 48.280, 151.200], ["M9", 48.280, 157.600], ["M9", 48.280, 188.000], ["M9", 48.280, 194.400], ["M9", 48.280, 200.800], ["M9", 48.280, 231.200], ["M9", 48.280, 237.600], ["M9", 48.280, 244.000], ["M9", 48.280, 274.400], ["M9", 48.280, 280.800], ["M9", 48.280, 287.200], ["M9", 48.280, 317.600], ["M9", 48.280, 324.000], ["M9", 48.280, 330.400], ["M9", 48.280, 360.800], ["M9", 48.280, 367.200], ["M9", 26.680, 15.200], ["M9", 26.680, 21.600], ["M9", 26.680, 28.000], ["M9", 26.680, 58.400], ["M9", 26.680, 64.800], ["M9", 26.680, 71.200], ["M9", 26.680, 101.600], ["M9", 26.680, 108.000], ["M9", 26.680, 114.400], ["M9", 26.680, 144.800], ["M9", 26.680, 151.200], ["M9", 26.680, 157.600], ["M9", 26.680, 188.000], ["M9", 26.680, 194.400], ["M9", 26.680, 200.800], ["M9", 26.680, 231.200], ["M9", 26.680, 237.600], ["M9", 26.680, 244.000], ["M9", 26.680, 274.400], ["M9", 26.680, 280.800], ["M9", 26.680, 287.200], ["M9", 26.680, 317.600], ["M9", 26.680, 324.000], ["M9", 26.680, 330.400], ["M9", 26.680, 360.800], ["M9", 26.680, 367.200], ["M9", 5.080, 15.200], ["M9", 5.080, 21.600], ["M9", 5.080, 28.000], ["M9", 5.080, 58.400], ["M9", 5.080, 64.800], ["M9", 5.080, 71.200], ["M9", 5.080, 101.600], ["M9", 5.080, 108.000], ["M9", 5.080, 114.400], ["M9", 5.080, 144.800], ["M9", 5.080, 151.200], ["M9", 5.080, 157.600], ["M9", 5.080, 188.000], ["M9", 5.080, 194.400], ["M9", 5.080, 200.800], ["M9", 5.080, 231.200], ["M9", 5.080, 237.600], ["M9", 5.080, 244.000], ["M9", 5.080, 274.400], ["M9", 5.080, 280.800], ["M9", 5.080, 287.200], ["M9", 5.080, 317.600], ["M9", 5.080, 324.000], ["M9", 5.080, 330.400], ["M9", 5.080, 360.800], ["M9", 5.080, 367.200]]
sources.VSS = [["M9", 246.280, 80.000], ["M9", 246.280, 86.400], ["M9", 246.280, 92.800], ["M9", 246.280, 123.200], ["M9", 246.280, 129.600], ["M9", 246.280, 136.000], ["M9", 246.280, 166.400], ["M9", 246.280, 172.800], ["M9", 246.280, 179.200], ["M9", 246.280, 209.600], ["M9", 246.280, 216.000], ["M9", 246.280, 222.400], ["M9", 246.280, 252.800], ["M9", 246.280, 259.200], ["M9", 246.280, 265.600], ["M9", 246.280, 296.000], ["M9", 246.280, 302.400], ["M9", 246.280, 308.800], ["M9", 246.280, 339.200], ["M9", 246.280, 345.600], ["M9", 246.280, 352.000], ["M9", 224.680, 80.000], ["M9", 224.680, 86.400], ["M9", 224.680, 92.800], ["M9", 224.680, 123.200], ["M9", 224.680, 129.600], ["M9", 224.680, 136.000], ["M9", 224.680, 166.400], ["M9", 224.680, 172.800], ["M9", 224.680, 179.200], ["M9", 224.680, 209.600], ["M9", 224.680, 216.000], ["M9", 224.680, 222.400], ["M9", 224.680, 252.800], ["M9", 224.680, 259.200], ["M9", 224.680, 265.600], ["M9", 224.680, 296.000], ["M9", 224.680, 302.400], ["M9", 224.680, 308.800], ["M9", 224.680, 339.200], ["M9", 224.680, 345.600], ["M9", 224.680, 352.000], ["M9", 203.080, 80.000], ["M9", 203.080, 86.400], ["M9", 203.080, 92.800], ["M9", 203.080, 123.200], ["M9", 203.080, 129.600], ["M9", 203.080, 136.000], ["M9", 203.080, 166.400], ["M9", 203.080, 172.800], ["M9", 203.080, 179.200], ["M9", 203.080, 209.600], ["M9", 203.080, 216.000], ["M9", 203.080, 222.400], ["M9", 203.080, 252.800], ["M9", 203.080, 259.200], ["M9", 203.080, 265.600], ["M9", 203.080, 296.000], ["M9", 203.080, 302.400], ["M9", 203.080, 308.800], ["M9", 203.080, 339.200], ["M9", 203.080, 345.600], ["M9", 203.080, 352.000], ["M9", 181.480, 80.000], ["M9", 181.480, 86.400], ["M9", 181.480, 92.800], ["M9", 181.480, 123.200], ["M9", 181.480, 129.600], ["M9", 181.480, 136.000], ["M9", 181.480, 166.400], ["M9", 181.480, 172.800], ["M9", 181.480, 179.200], ["M9", 181.480, 209.600], ["M9", 181.480, 216.000], ["M9", 181.480, 222.400], ["M9", 181.480, 252.800], ["M9", 181.480, 259.200], ["M9", 181.480, 265.600], ["M9", 181.480, 296.000], ["M9", 181.480, 302.400], ["M9", 181.480, 308.800], ["M9", 181.480, 339.200], ["M9", 181.480, 345.600], ["M9", 181.480, 352.000], ["M9", 159.880, 36.800], ["M9", 159.880, 43.200], ["M9", 159.880, 49.600], ["M9", 159.880, 80.000], ["M9", 159.880, 86.400], ["M9", 159.880, 92.800], ["M9", 159.880, 123.200], ["M9", 159.880, 129.600], ["M9", 159.880, 136.000], ["M9", 159.880, 166.400], ["M9", 159.880, 172.800], ["M9", 159.880, 179.200], ["M9", 159.880, 209.600], ["M9", 159.880, 216.000], ["M9", 159.880, 222.400], ["M9", 159.880, 252.800], ["M9", 159.880, 259.200], ["M9", 159.880, 265.600], ["M9", 159.880, 296.000], ["M9", 159.880, 302.400], ["M9", 159.880, 308.800], ["M9", 159.880, 339.200], ["M9", 159.880, 345.600], ["M9", 159.880, 352.000], ["M9", 138.280, 49.600], ["M9", 138.280, 80.000], ["M9", 138.280, 86.400], ["M9", 138.280, 92.800], ["M9", 138.280, 123.200], ["M9", 138.280, 129.600], ["M9", 138.280, 136.000], ["M9", 138.280, 166.400], ["M9", 138.280, 172.800], ["M9", 138.280, 179.200], ["M9", 138.280, 209.600], ["M9", 138.280, 216.000], ["M9", 138.280, 222.400], ["M9", 138.280, 252.800], ["M9", 138.280, 259.200], ["M9", 138.280, 265.600], ["M9", 138.280, 296.000], ["M9", 138.280, 302.400], ["M9", 138.280, 308.800], ["M9", 138.280, 339.200], ["M9", 138.280, 345.600], ["M9", 138.280, 352.000], ["M9", 116.680, 49.600], ["M9", 116.680, 80.000], ["M9", 116.680, 86.400], ["M9", 116.680, 92.800], ["M9", 116.680, 123.200], ["M9", 116.680, 129.600], ["M9", 116.680, 136.000], ["M9", 116.680, 166.400], ["M9", 116.680, 172.800], ["M9", 116.680, 179.200], ["M9", 116.680, 209.600], ["M9", 116.680, 216.000], ["M9", 116.680, 222.400], ["M9", 116.680, 252.800], ["M9", 116.680, 259.200], ["M9", 116.680, 265.600], ["M9", 116.680, 296.000], ["M9", 116.680, 302.400], ["M9", 116.680, 308.800], ["M9", 116.680, 339.200], ["M9", 116.680, 345.600], ["M9", 116.680, 352.000], ["M9", 95.080, 36.800], ["M9", 95.080, 43.200], ["M9", 95.080, 49.600], ["M9", 95.080, 80.000], ["M9", 95.080, 86.400], ["M9", 95.080, 92.800], ["M9", 95.080, 123.200], ["M9", 95.080, 129.600], ["M9", 95.080, 136.000], ["M9", 95.080, 166.400], ["M9", 95.080, 172.800], ["M9", 95.080, 179.200], ["M9", 95.080, 209.600], ["M9", 95.080, 216.000], ["M9", 95.080, 222.400], ["M9", 95.080, 252.800], ["M9", 95.080, 259.200], ["M9", 95.080, 265.600], ["M9", 95.080, 296.000], ["M9", 95.080, 302.400], ["M9", 95.080, 308.800], ["M9", 95.080, 339.200], ["M9", 95.080, 345.600], ["M9", 95.080, 352.000], ["M9", 73.480, 36.800], ["M9", 73.480, 43.200], ["M9", 73.480, 49.600], ["M9", 73.480, 80.000], ["M9", 73.480, 86.400], ["M9", 73.480, 92.800], ["M9", 73.480, 123.200], ["M9", 73.480, 129.600], ["M9", 73.480, 136.000], ["M9", 73.480, 166.400], ["M9", 73.480, 172.800], ["M9", 73.480, 179.200], ["M9", 73.480, 209.600], ["M9", 73.480, 216.000], ["M9", 73.480, 222.400], ["M9", 73.480, 252.800], ["M9", 73.480, 259.200], ["M9", 73.480, 265.600], ["M9", 73.480, 296.000], ["M9", 73.480, 302.400], ["M9", 73.480, 308.800], ["M9", 73.480, 339.200], ["M9", 73.480, 345.600], ["M9", 73.480, 352.000], ["M9", 51.880, 36.800], ["M9", 51.880, 43.200], ["M9", 51.880, 49.600], ["M9", 51.880, 80.000], ["M9", 51.880, 86.400], ["M9", 51.880, 92.800], ["M9", 51.880, 123.200], ["M9", 51.880, 129.600], ["M9", 51.880, 136.000], ["M9", 51.880, 166.400], ["M9", 51.880, 172.800], ["M9", 51.880, 179.200], ["M9", 51.880, 209.600], ["M9", 51.880, 216.000], ["M9", 51.880, 222.400], ["M9", 51.880, 252.800], ["M9", 51.880, 259.200], ["M9", 51.880, 265.600], ["M9", 51.880, 296.000], ["M9", 51.880, 302.400], ["M9", 51.880, 308.800], ["M9", 51.880, 339.200], ["M9", 51.880, 345.600], ["M9", 51.880, 352.000], ["M9", 30.280, 36.800], ["M9", 30.280, 43.200], ["M9", 30.280, 49.600], ["M9", 30.280, 80.000], ["M9", 30.280, 86.400], ["M9", 30.280, 92.800], ["M9", 30.280, 123.200], ["M9", 30.280, 129.600], ["M9", 30.280, 136.000], ["M9", 30.280, 166.400], ["M9", 30.280, 172.800], ["M9", 30.280, 179.200], ["M9", 30.280, 209.600], ["M9", 30.280, 216.000], ["M9", 30.280, 222.400], ["M9", 30.280, 252.800], ["M9", 30.280, 259.200], ["M9", 30.280, 265.600], ["M9", 30.280, 296.000], ["M9", 30.280, 302.400], ["M9", 30.280, 308.800], ["M9", 30.280, 339.200], ["M9", 30.280, 345.600], ["M9", 30.280, 352.000], ["M9", 8.680, 36.800], ["M9", 8.680, 43.200], ["M9", 8.680, 49.600], ["M9", 8.680, 80.000], ["M9", 8.680, 86.400], ["M9", 8.680, 92.800], ["M9", 8.680, 123.200], ["M9", 8.680, 129.600], ["M9", 8.680, 136.000], ["M9", 8.680, 166.400], ["M9", 8.680, 172.800], ["M9", 8.680, 179.200], ["M9", 8.680, 209.600], ["M9", 8.680, 216.000], ["M9", 8.680, 222.400], ["M9", 8.680, 252.800], ["M9", 8.680, 259.200], ["M9", 8.680, 265.600], ["M9", 8.680, 296.000], ["M9", 8.680, 302.400], ["M9", 8.680, 308.800], ["M9", 8.680, 339.200], ["M9", 8.680, 345.600], ["M9", 8.680, 352.000]]
sources.VDDA = [["M9", 134.016, 35.640], ["M9", 134.016, 42.040]]
sources.VSSA = [["M9", 134.016, 5.240], ["M9", 134.016, 11.640]]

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
scheme = "synchroniser"
from = ["u_ring_unit.ring_request_toggle", "u_core_registers.core_ack_toggle", "u_core_registers.core_ready"]
gated_by = ["u_reset_control.u_lock_ring_sync.data_out"]
reason = "toggle handshake of register access and the core-ready level; the ring half is cleared while the synchronized lock is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_verdict_merge.u_verdicts_counter.gray", "u_allocator.u_claims_counter.gray", "u_allocator.u_releases_counter.gray", "u_allocator.u_claim_fails_counter.gray"]
gated_by = ["u_reset_control.u_lock_ring_sync.data_out"]
reason = "Gray-coded counters, one bit changing per core cycle, sampled by the ring domain and cleared while the synchronized lock is low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_unit.ring_request_address", "u_ring_unit.ring_request_write", "u_ring_unit.ring_request_data", "u_core_registers.core_read_data", "u_core_registers.core_read_error"]
reason = "held data of the register handshake, loaded before its toggle changes and taken only after the toggle has passed its synchronizer"

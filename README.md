# Ingham-RLP

Ingham-RLP is the rate-limiter pool of an 800G RDMA NIC. It paces 8,192 queue
pairs with a shared pool of 1,024 token-bucket limiters. A congested queue pair
claims a limiter when the congestion-control engine lowers its rate and releases
it when the rate returns to line rate, and the transmit scheduler asks for a
verdict (eligible, or a retry time) before every packet. The block runs at
1.25 GHz in ASAP7. The top level, `ingham_rlp`, holds the queue-pair map in four
2048x39 SRAMs, the allocator, the verdict reorder buffer, the register ring and
the clock PLL, and four hardened bank partitions, `rlp_bank`, each hold 256
limiters in three SRAMs.

![Top-level layout](doc/layout.png)

## Status

| Release | Commit | Verdict lines of `make signoff SIGNOFF_ARGS=--release` from a fresh clone |
|---|---|---|
| 1.0 | `30e8a77` | `SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults` |
| 1.1, first run | `49309bc` | `SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF FAIL ingham_rlp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults` |
| 1.1 | `7dcf078` | `SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF FAIL ingham_rlp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults` |
| 1.2 | `27b10ed` | `SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults` |
| 1.3 | `8775415` | `SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults` |

Release 1.3 is the latest release. Releases 1.0 to 1.2 stay buildable:
check out their commits and run the same command. The repository carries no
release tags, so the table names commits.

**Release 1.3** places spare cells with the logic of both levels, adds an
ECO stage to each, and states the ordering window of a query and an event
with the wait in the bank's control queue (runs/2026-12-22-release-1.3.rst).
The bank holds 23 clusters of 17 cells (391 cells, 1.56% of its placed
cells) and the top 31 (527, 2.08%), and every logic cell has a whole cluster
within 22.7 um in the bank and 39.9 um at the top, against bounds of 30 and
40 um (runs/2026-12-22-spare-cells.rst). Each level's ECO patches a small
RTL change from `eco/<level>/` onto free spares of the routed release in
metal alone, and the sign-off command's frozen check finds no cell added,
moved or resized and the base layers unchanged (runs/2026-12-22-eco-*.rst).
The interface now widens the window by at most 800 cycles of control-queue
wait and gives each control op's free-list time as the RTL has it. A new
bank run and the end of the top's back-pressure run cover the case, and
both failed against the old window. RTL and constraints are release 1.2's.
A fresh clone of `8775415` with an empty build folder ran `make signoff
CPUS=0-11 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` in 86
minutes: both levels say SIGNOFF PASS, and both ECO layouts pass the logic,
layout, decks and timing groups of their own configurations, and the
hand-off set passes its check. Two own checks failed in that run. The scan shift simulation did not yet know the spare
flops, and passed on the run's own netlists after `ef4e51e`. Flat timing
across both levels misses hold by 1.8 ps in the shift mode at SS, on two
paths from `ring_in_data[1]` into the ring unit, and stands in
`signoff/pending`, so **release 1.3 is not signed off in full**. Release
1.2's margins are not all held: bank setup +13.6 ps (+21.8), top setup
+18.7 ps (+43.6) and top hold +5.8 ps (+8.4), while bank hold rose to +11.7
ps (+7.6). The record gives each cause. Power is 88.02 mW for the whole
design and 11.67 mW a bank. The figures in the table below are release
1.2's unless a row names release 1.3.

**Release 1.2** keeps release 1.1's RTL, constraints and flow, and adds
checks to the top testbench that catch three of release 1.1's surviving
mutants (runs/2026-12-22-release-1.2.rst, doc/verification.rst). The
interface now states how `core_clk_out` behaves against `ref_clk`, and every
run checks it. `+test=latency` ends with a refill check after 512 to about
4,200 idle ticks on every limiter, and `+test=backpressure` with a fill of
each bank's control queue. The top's draw catches 26 of 30 (24 before) and
18 of 20 in control logic. A fresh clone of `27b10ed` with an empty build
folder ran `make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release` in 66 minutes: both levels say SIGNOFF PASS, every
own check passes, and the hand-off set was built and passed its check. All
timing, power and drop figures equal release 1.1's second run, and the
figures below come from both runs. The same command on a fresh clone of
`c2ec53e`, on a replaced build machine, gave the same verdicts and figures
in 78 minutes. Top mutant 12, a clock gate's test enable
held high, still survives. It changes power only and shows nowhere that a
bench may look.

**Release 1.1** gates the clocks of the bank's queue entries, pipeline stages
and SRAM ports, and of the top's map SRAMs and verdict reorder buffer, behind
`rlp_clock_gate`. Power on the sustained workload at SS fell from 36.16 to
11.62 mW a bank and from 194.9 to 87.75 mW for the whole design, against
targets of 27.0 and 156.0 mW (87.61 mW in the second run). The outline is
release 1.0's, and the hand-off SDCs now carry the clock arrivals as numbers
and read without the sign-off command. The first run is recorded in
runs/2026-12-21-release-1.1.rst, the first gated layouts in
runs/2026-12-21-clock-gating.rst, and the second run with its changes in
runs/2026-12-22-shift-constraints.rst. Figures below are the second run's.

- The second release run (a fresh clone of `7dcf078` with an empty build
  folder, `make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8
  SIGNOFF_ARGS=--release`, 63 minutes) built both levels and the hand-off set.
  The bank says SIGNOFF PASS at release. The top passes every check but the
  mutant draw, and so says SIGNOFF FAIL at release: release 1.1 is not signed
  off at the top.
- Between the two runs the shift constraints changed. They held `scan_en` at
  1 at the port, and a clock gate whose test pin is held high passes no
  rising edge in a plain timer: the first run's hand-off shift SDCs, read in
  `sta`, clocked 393 of the bank's 5,615 registers and counted the port
  budgets from those alone. `scan_en` is now held at the scan flops only
  (design review CG-9), the hand-off set carries the sign-off runs' own
  parasitics, and the hand-off check compares with the registers that the
  sign-off run itself counts from. Both levels were built again.
- Release 1.1's top mutant draw caught 24 of 30 against a bar of 26 on the
  benches, which were locked at their release 1.0 contents for that
  release. Release 1.2 closes that gap with new checks.
- The project's own checks pass: flat timing across both levels in func and
  shift at SS and FF, the forwarded clock's window, the scan shift simulation
  through all 4 + 16 chains, the four-state reset simulation, the floorplan
  and scan check, the clock gate count, SLVT share, the PLL keep-out, output
  buffer, pin timing and VDDA drop, the equivalence of the placed bank netlist
  with the RTL, and the hand-off SDC check (every port and register slack
  within 0.001 ps of the sign-off run's, counted from the same registers).
- The top's setup margin is +43.6 ps (+34.0 in 1.0). In the first run it was
  +3.2 ps: the top's synthesis reads the bank's timing views, and each time
  they changed it mapped the event unit's credit paths differently, so this
  margin moves by some 40 ps with small changes of the bank. The bank's hold
  margin is +7.6 ps, 0.5 ps under 1.0's +8.1 ps, set by the flow's 8 ps
  hold repair margin (runs/2026-12-22-shift-constraints.rst).
- A bank that carries the whole single-QP stream drew 22.59 mW in the first run, nearly
  twice the 11.62 mW that the top's drop analysis takes for each bank. Four
  such banks would still draw less than release 1.0's four.
- The top's Liberty model has no arcs on clk_core, which starts at the PLL
  inside the block (doc/integration.rst).

Every timing, power and drop figure that touches the fakeram and fakeregfile
macros rests on their typical-only views with a 10% derate and is an
estimate. The locked cell figures (48,000 for a bank and 28,000 for the top)
are twice the sizes that the requirements estimate (about 24,000 and
14,000). The size check bounds synthesis at 1.5 times them, so it passes
with room that the requirements do not give.

The picture shows the top of release 1.3 (`make layout-picture`): faint M2
and M3 under the outlines of the four banks, the four map macros in the
spine, the PLL inside its keep-out, the notch, and the 31 spare clusters in
green.

## RTL freeze

The RTL is frozen at commit `c9f4936`. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit. One
such change followed: commit `7dc0e19` builds the reset synchronizers'
test-mode mux from a kit cell, because the top's crossings check found the
raw reset pins reaching registers through the synthesized mux. Release 1.1
added the clock gates (commits `3742f51`, `a0defbe`, `ddb61c8`, `3d70c12`
and the fixes after them), with release 1.0's power report as the reason.
The outline that the 54% starting utilization of the banks and the top's
content gave at the freeze, and that release 1.1 keeps, is:

| Level | Outline | Area |
|---|---|---|
| ingham_rlp | 267.84 x 375.03 um, notched at the south-east corner by 93.74 x 75.06 um | 93,412 um2 (100,448 um2 bounding box) |
| rlp_bank | 63.72 x 135.54 um, four instances, two in R0 and two in MY | 8,637 um2 each |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 0.8 ns at SS, 0.63 V, 100 C | met at both levels | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Bank setup slack, func, SS | >= 0 | +13.6 ps in 1.3 (+21.8 ps in 1.2, +15.8 ps in 1.0) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Bank hold slack, FF | >= 0 | +11.7 ps in 1.3 (+7.6 ps in 1.2, +8.1 ps in 1.0) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Top setup slack, func, SS | >= 0 | +18.7 ps in 1.3 (+43.6 ps in 1.2, +34.0 ps in 1.0) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Top hold slack, func and shift, FF | >= 0 | +5.8 ps in 1.3 (+8.4 ps in 1.2, +9.3 ps in 1.0) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Flat timing, both levels, func and shift, SS and FF | >= 0 | setup +16.4 ps, hold +24.3 ps (func, SS); +26.9 and +7.8 ps (func, FF) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Forwarded clock `core_clk_out` within 40 ps of the top registers' mean | met | 21.7 ps late and 24.3 ps early margin at SS, 26.9 and 25.5 ps at FF | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Setup and hold uncertainty | 24 ps and 8 ps | applied | constraints/ |
| Scheduler, events, ring port budgets | 320 ps, 400 ps, 4.5 ns | sign-off sdc and slack checks pass | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Query to verdict, uncontended, every bank | <= 16 cycles | 14 | testbench `+test=latency` |
| Sustained verdicts, update every 4 cycles | 100% | 100%, latency 14 | testbench `+test=workload` |
| One-macro case (stated exception) | 89% | 89.4% | testbench `+test=one_macro` |
| SLVT share | <= 28% of cells | 0% at both levels | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Outline, top (locked goal) | <= 100,500 um2 | 100,448 um2 (267.84 x 375.03 um bounding box) | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Outline, bank (locked goal) | <= 8,650 um2 | 8,636.6 um2 (63.72 x 135.54 um) | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Outline shape | about 1.4:1, notch 35% x 20% | 1.40:1, notch 93.74 x 75.06 um | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Bank utilization at the start | 54% | 54.0% at the freeze; 46.6% in release 1.1's kept outline | 2026-12-21-bank-first-placement, 2026-12-21-release-1.1 |
| Plain channels | <= 12 um | 2.16 um between bank macros | 2026-12-21-bank-first-placement |
| Static IR, bank (its share) | <= 1% | 0.23% at 11.62 mW (0.61% at 36.16 mW in 1.0) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Static IR, top (its share, banks' power applied) | <= 2% | 0.54% VDD, 0.48% VSS, with 11.62 mW a bank | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| VDDA drop, SS and FF | <= 2% | 0.79% and 0.53% (sign-off 0.25%) | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| PLL pin timing (100 ps setup, 50 ps hold to the ring clock) | met | worst hold slack 80.8 ps SS, 16.9 ps FF | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| PLL keep-out | no cell or signal wire | none | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| PLL output buffer | one buffer within 20 um | one BUFx4 at 6.5 um | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Power, sustained workload, SS (release 1.1 goals) | <= 156.0 mW whole design, <= 27.0 mW a bank | 88.02 mW whole design, 11.67 mW a bank in 1.3 (87.61 and 11.62 mW in 1.2); release 1.0: 194.9 and 36.16 mW | 2026-12-22-shift-constraints, 2026-12-21-release-1.0 |
| Bank cells, synthesis | about 24,000 | 16,808 (24,275 in 1.0, before the queue entries lost their enable muxes) | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Top's own cells, synthesis | about 14,000 | 17,666 (18,692 in 1.0; 16,236 at the first synthesis) | 2026-12-22-shift-constraints, 2026-12-21-top-first-placement |
| Cells as placed | about 110,000 | 125,487 in 1.3: 25,327 top and 4 x 25,040 banks, of which 527 and 4 x 391 spares (119,920 in 1.2) | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Bank DRC and LVS | clean | DRC and LVS pass | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Top DRC and LVS | clean | DRC and LVS pass | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Spare reach, bank (release 1.3) | whole cluster within 30 um of every logic cell | 22.7 um, 23 clusters, 391 cells (1.56%) | 2026-12-22-spare-cells, 2026-12-22-release-1.3 |
| Spare reach, top (release 1.3) | whole cluster within 40 um of every logic cell | 39.9 um, 31 clusters, 527 cells (2.08%) | 2026-12-22-spare-cells, 2026-12-22-release-1.3 |
| Metal-only ECO, each level (release 1.3) | frozen check passes with base layers kept | bank 8 spares, 16 nets; top 12 spares, 26 nets; both pass logic, layout, decks and timing | 2026-12-22-eco-rlp_bank, 2026-12-22-eco-ingham_rlp, 2026-12-22-release-1.3 |
| Flat timing, shift, SS (release 1.3) | >= 0 | hold -1.8 ps on two ring input paths (pending) | 2026-12-22-release-1.3 |
| Mutants, top (its own bench) | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 (24 and 17 in 1.1) | 2026-12-22-release-1.2 |
| Mutants, bank (its own bench) | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |
| Coverage, lines and branches | 90% | 99.5% and 98.8% at the top, 99.4% and 98.6% in a bank | 2026-12-21-release-1.1, 2026-12-22-shift-constraints, 2026-12-22-release-1.2 |

In release 1.0, placement and repair added 19.8% to a bank's synthesized cells and 37.9% to
the top's (runs/2026-12-21-cell-count.rst). In a bank that is mostly setup
repair (2,007 buffers, and 2,948 cells of rebuilt logic for 2,101 removed)
and 1,030 hold buffers. At the top, 5,814 of the 7,089 added cells are
repair buffers on long wires, because its 3,652 um2 of cells are spread over
a core of 99,064 um2 around the macros (`scan_en` alone takes 469). Hold
buffers add 977, the clock trees 230 and the port buffers 61. Tap cells and
endcaps are not counted. In release 1.1 a bank grows from 16,808
synthesized cells to 23,996 placed and the top from 17,666 to 23,936.

## Using the repository

You need the installed sign-off command `signoff`, which judges every level,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of the
OpenROAD flow scripts at `$FLOW_HOME`. Make `build/` a link to a folder of
your own outside the checkout (for example under `/var/cache`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the landing checks listed below |
| `make rlp_bank-place` | the bank through synthesis, floorplan, scan and placement |
| `make rlp_bank-gds rlp_bank-views` | the bank to GDS, its abstract and its Liberty at SS, TT and FF |
| `make ingham_rlp-gds` | the top level to GDS on the bank's views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, the project's own checks, each level's ECO with its own sign-off and bench, and then the hand-off set (`SIGNOFF_ARGS=--release` for a release, `--record` to record the figures in `runs/signoff.csv` beforehand, `SIGNOFF_JOBS` sets sign-off's parallel runs; the ECO runs never take `SIGNOFF_ARGS`) |
| `make handoff` | the hand-off set of both levels and the PLL in `build/handoff/`, after both sign-off runs, whose parasitics it carries (`SIGNOFF_DIR` names their folder) |
| `make handoff-sdc-check` | times each hand-off SDC against the sign-off constraints and the sign-off runs' own reference registers |
| `make integration-figures` | prints the layout figures of the integration notes |
| `make layout-picture` | draws `doc/layout.png` from the top's GDS and DEF (`scripts/draw_layout.py`) |
| `make model` | the two Murphi models (outside CI) |
| `make rlp_bank-check-spares` (`ingham_rlp-check-spares`) | the spare clusters of the final DEF: their cells, ties and flop clocks, and a whole cluster within 30 um (40 um at the top) of every logic cell (`scripts/check_spares.py`) |
| `make spare-check-negative` | the same check on each final DEF with its weakest cluster dropped, which must fail |
| `make spare-tables` | writes the cluster lists `doc/spares_*.rst` of the integration notes from the final DEFs |
| `make rlp_bank-eco` (`ingham_rlp-eco`) | the level's metal-only ECO: the RTL change in `eco/<level>/` synthesized on its own and patched onto free spare cells of the routed release, in `build/<level>/eco/` (`ECO_REPAIR=1` adds a repair round, which is no longer metal-only) |
| `make rlp_bank-eco-sim` (`ingham_rlp-eco-sim`) | the directed bench of the ECO on the patched netlist, and on the release netlist, where it must miss |
| `make rlp_bank-eco-signoff` (`ingham_rlp-eco-signoff`) | `signoff run signoff/<level>_eco.toml --only logic,layout,decks,timing` on the patched layout |

The landing checks (`scripts/ci.sh`) are: `signoff run --only
lock,design,bench,coverage,mutants` at each level, the four-state reset
simulation, the bank's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence check of
that netlist against the RTL, `signoff run --early` at each level, and the
floorplan and scan check (`scripts/check_floorplan.py`) and the spare check
(`scripts/check_spares.py`) of the placed bank, with the top's synthesis
ahead of its early run.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, floorplan, clocking, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every rule a testbench needs |
| [doc/cdc.rst](doc/cdc.rst) | clock-domain crossings and their constraints |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each checks |
| [doc/models.rst](doc/models.rst) | the Murphi models and what they found |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the run table and the records of the runs that decided something |

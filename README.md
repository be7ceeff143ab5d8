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

**Release 1.0** is built from commit `30e8a77`. From a fresh clone of that
commit with an empty build folder, `make signoff CPUS=0-13 THREADS=6
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` rebuilt both levels from synthesis to
GDS and the hand-off set, ran `signoff run --release` at each level and ran
every own check (runs/2026-12-21-release-1.0.rst). Its verdict lines:

    SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure below comes from that run unless its row names another.

- The project's own checks pass: flat timing across both levels in func and
  shift at SS and FF, the forwarded clock's window, the scan shift simulation
  through all 4 + 16 chains, the four-state reset simulation, the floorplan
  and scan check, SLVT share, the PLL keep-out, output buffer, pin timing and
  VDDA drop, and the equivalence of the placed bank netlist with the RTL.
- `signoff/pending` is empty.
- `make handoff` builds the hand-off set of 41 files and a manifest into
  `build/handoff/` (doc/integration.rst lists each file and its step).
- Open: the forwarded clock keeps only 3.3 ps on its early side at SS in
  flat timing. Its window is 12.9 ps wide in all at SS, and the tap choices
  move the edge in steps of 5 ps or more (runs/2026-12-21-release-closure.rst).
- The bank's draw meets its bar of 26 of 30 with no mutant to spare.
- The hand-off SDCs carry the mean clock arrival as numbers, one file for
  each level, mode and corner, and read without the sign-off command. On
  release 1.0's layouts every port slack under them is within 0.001 ps of the
  sign-off constraints' (`make handoff-sdc-check`). The top's Liberty model
  has no arcs on clk_core, which starts at the PLL inside the block
  (doc/integration.rst).
- The bank's power comes from bank 0's share of the top's workload
  (36.16 mW). A bank that carries the whole single-QP stream draws 37.65 mW,
  4% more than the top's drop analysis takes for it.

Every timing, power and drop figure that touches the fakeram and fakeregfile
macros rests on their typical-only views with a 10% derate and is an
estimate. The locked cell figures (48,000 for a bank and 28,000 for the top)
are twice the sizes that the requirements estimate (about 24,000 and
14,000). The size check bounds synthesis at 1.5 times them, so it passes
with room that the requirements do not give.

The picture shows the top built at the release commit (`make
layout-picture`): faint M2 and M3 under the outlines of the four banks, the
four map macros in the spine, the PLL inside its keep-out, and the notch.

## RTL freeze

The RTL is frozen at commit `c9f4936`. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit. One
such change followed: commit `7dc0e19` builds the reset synchronizers'
test-mode mux from a kit cell, because the top's crossings check found the
raw reset pins reaching registers through the synthesized mux. The
outline that the 54% starting utilization of the banks and the top's content
give is:

| Level | Outline | Area |
|---|---|---|
| ingham_rlp | 267.84 x 375.03 um, notched at the south-east corner by 93.74 x 75.06 um | 93,412 um2 (100,448 um2 bounding box) |
| rlp_bank | 63.72 x 135.54 um, four instances, two in R0 and two in MY | 8,637 um2 each |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 0.8 ns at SS, 0.63 V, 100 C | met at both levels | 2026-12-21-release-1.0 |
| Bank setup slack, func, SS | >= 0 | +15.8 ps | 2026-12-21-release-1.0 |
| Bank hold slack, FF | >= 0 | +8.1 ps | 2026-12-21-release-1.0 |
| Top setup slack, func, SS | >= 0 | +34.0 ps | 2026-12-21-release-1.0 |
| Top hold slack, func and shift, FF | >= 0 | +9.3 ps | 2026-12-21-release-1.0 |
| Flat timing, both levels, func and shift, SS and FF | >= 0 | setup +8.3 ps, hold +3.3 ps (func, SS); +30.5 and +8.4 ps (func, FF) | 2026-12-21-release-1.0 |
| Forwarded clock `core_clk_out` within 40 ps of the top registers' mean | met | 9.6 ps late and 3.3 ps early margin at SS, 30.5 and 30.8 ps at FF | 2026-12-21-release-1.0 |
| Setup and hold uncertainty | 24 ps and 8 ps | applied | constraints/ |
| Scheduler, events, ring port budgets | 320 ps, 400 ps, 4.5 ns | sign-off sdc and slack checks pass | 2026-12-21-release-1.0 |
| Query to verdict, uncontended, every bank | <= 16 cycles | 14 | testbench `+test=latency` |
| Sustained verdicts, update every 4 cycles | 100% | 100%, latency 14 | testbench `+test=workload` |
| One-macro case (stated exception) | 89% | 89.4% | testbench `+test=one_macro` |
| SLVT share | <= 28% of cells | 0% at both levels | 2026-12-21-release-1.0 |
| Outline, top (locked goal) | <= 100,500 um2 | 100,448 um2 (267.84 x 375.03 um bounding box) | 2026-12-21-release-1.0 |
| Outline, bank (locked goal) | <= 8,650 um2 | 8,636.6 um2 (63.72 x 135.54 um) | 2026-12-21-release-1.0 |
| Outline shape | about 1.4:1, notch 35% x 20% | 1.40:1, notch 93.74 x 75.06 um | 2026-12-21-release-1.0 |
| Bank utilization at the start | 54% | 54.0% at the floorplan, 65.3% routed | 2026-12-21-bank-first-placement, 2026-12-21-bank-backend |
| Plain channels | <= 12 um | 2.16 um between bank macros | 2026-12-21-bank-first-placement |
| Static IR, bank (its share) | <= 1% | 0.61% at 36.16 mW | 2026-12-21-release-1.0 |
| Static IR, top (its share, banks' power applied) | <= 2% | 1.38% VDD, 0.95% VSS, with 36.16 mW a bank | 2026-12-21-release-1.0 |
| VDDA drop, SS and FF | <= 2% | 0.79% and 0.53% (sign-off 0.25%) | 2026-12-21-release-1.0 |
| PLL pin timing (100 ps setup, 50 ps hold to the ring clock) | met | worst hold slack 85.7 ps SS, 17.2 ps FF | 2026-12-21-release-1.0 |
| PLL keep-out | no cell or signal wire | none | 2026-12-21-release-1.0 |
| PLL output buffer | one buffer within 20 um | one BUFx4 at 6.5 um | 2026-12-21-release-1.0 |
| Power, sustained workload, SS | none | 194.9 mW whole design, 36.16 mW a bank | 2026-12-21-release-1.0 |
| Bank cells, synthesis | about 24,000 | 24,275 (24,269 by sign-off's count, buffers and ties aside) | 2026-12-21-release-1.0 |
| Top's own cells, synthesis | about 14,000 | 18,692 (18,689 by sign-off's count; 16,236 at the first synthesis) | 2026-12-21-release-1.0, 2026-12-21-top-first-placement |
| Cells as placed | about 110,000 | 142,133: 25,781 top and 4 x 29,088 banks | 2026-12-21-release-1.0 |
| Bank DRC and LVS | clean | DRC and LVS pass | 2026-12-21-release-1.0 |
| Top DRC and LVS | clean | DRC and LVS pass | 2026-12-21-release-1.0 |
| Mutants, top (its own bench) | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 2026-12-21-release-1.0 |
| Mutants, bank (its own bench) | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | 2026-12-21-release-1.0 |
| Coverage, lines and branches | 90% | 99.5% and 98.8% at the top, 99.4% and 98.5% in a bank | 2026-12-21-release-1.0 |

Placement and repair add 19.8% to a bank's synthesized cells and 37.9% to
the top's (runs/2026-12-21-cell-count.rst). In a bank that is mostly setup
repair (2,007 buffers, and 2,948 cells of rebuilt logic for 2,101 removed)
and 1,030 hold buffers. At the top, 5,814 of the 7,089 added cells are
repair buffers on long wires, because its 3,652 um2 of cells are spread over
a core of 99,064 um2 around the macros (`scan_en` alone takes 469). Hold
buffers add 977, the clock trees 230 and the port buffers 61. Tap cells and
endcaps are not counted.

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
| `make signoff` | every level from a clean checkout to GDS and the hand-off set, then `signoff run` at each level and the project's own checks (`SIGNOFF_ARGS=--release` for a release, `--record` to record the figures in `runs/signoff.csv` beforehand, `SIGNOFF_JOBS` sets sign-off's parallel runs) |
| `make handoff` | the hand-off set of both levels and the PLL in `build/handoff/` |
| `make handoff-sdc-check` | times each hand-off SDC against the sign-off constraints, after both sign-off runs (`SIGNOFF_DIR` names their folder) |
| `make integration-figures` | prints the layout figures of the integration notes |
| `make layout-picture` | draws `doc/layout.png` from the top's GDS and DEF (`scripts/draw_layout.py`) |
| `make model` | the two Murphi models (outside CI) |

The landing checks (`scripts/ci.sh`) are: `signoff run --only
lock,design,bench,mutants` at each level, the bank's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence check of
that netlist against the RTL, `signoff run --early` at each level, and the
floorplan and scan check (`scripts/check_floorplan.py`).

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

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

The design is **not signed off**. Both levels are routed to GDS from the
committed scripts, and the figures below come from the runs named in the
table, made on commit `4974ecc` and its scripts. What is closed and what is
open:

- Closed: the specification, the two Murphi models, the RTL of both levels
  and both testbenches (every run passes), the bank's full sign-off run apart
  from the items listed in `signoff/pending`, and the top's sign-off timing
  and layout groups (every judged check passes).
- Open: the top's full sign-off run (function, logic and deck groups have not
  run on the routed top), the bank's mutant draw (25 of 30 caught, 26
  needed), the forwarded clock `core_clk_out`, whose window misses by 2.8 ps
  at SS in the project's own timing sessions, and the items in
  `signoff/pending`.
- The RTL is frozen at the commit that this README names under
  [RTL freeze](#rtl-freeze). The hand-off views are built by
  `make rlp_bank-views ingham_rlp-handoff`.

Every timing figure that touches the fakeram and fakeregfile macros rests on
their typical-only views with a 10% derate and is an estimate.


## RTL freeze

The RTL is frozen at commit `c9f4936`. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit. The
outline that the 54% starting utilization of the banks and the top's content
give is:

| Level | Outline | Area |
|---|---|---|
| ingham_rlp | 267.84 x 375.03 um, notched at the south-east corner by 93.74 x 75.06 um | 93,412 um2 (100,448 um2 bounding box) |
| rlp_bank | 63.72 x 135.54 um, four instances, two in R0 and two in MY | 8,637 um2 each |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 0.8 ns at SS, 0.63 V, 100 C | met at both levels | sign-off timing |
| Bank setup slack, func, SS | >= 0 | +15.8 ps | 2026-12-21-bank-backend |
| Bank hold slack, func, FF | >= 0 | +8.1 ps | 2026-12-21-bank-backend |
| Top setup slack, func, SS | >= 0 | +31.4 ps | 2026-12-21-top-backend |
| Top hold slack, shift, FF | >= 0 | +9.1 ps | 2026-12-21-top-backend |
| Flat timing, both levels, func and shift, SS and FF | >= 0 | met: setup +8.2 ps, hold +4.7 ps (func SS) | 2026-12-21-top-backend |
| Setup and hold uncertainty | 24 ps and 8 ps | applied | constraints/ |
| Scheduler, events, ring port budgets | 320 ps, 400 ps, 4.5 ns | sign-off sdc check passes | 2026-12-21-top-backend |
| Query to verdict, uncontended, every bank | <= 16 cycles | 14 | testbench `+test=latency` |
| Sustained verdicts, update every 4 cycles | 100% | 100%, latency 14 | testbench `+test=workload` |
| One-macro case (stated exception) | 89% | 89.4% | testbench `+test=one_macro` |
| SLVT share | <= 28% of cells | 0% at both levels | 2026-12-21-top-backend |
| Bank utilization at the start | 54% | 54.0% at the floorplan, 65.3% routed | 2026-12-21-bank-first-placement, 2026-12-21-bank-backend |
| Plain channels | <= 12 um | 2.16 um between bank macros | 2026-12-21-bank-first-placement |
| Static IR, bank (its share) | <= 1% | open: bank power and IR (see pending) | |
| Static IR, top (its share) | <= 2% | 0.68% VDD, 0.80% VSS | 2026-12-21-top-backend |
| VDDA drop, SS and FF | <= 2% | 0.79% and 0.53% (sign-off 0.25%) | 2026-12-21-top-backend |
| PLL pin timing (100 ps setup, 50 ps hold to the ring clock) | met | worst hold slack 82.6 ps SS, 15.0 ps FF | 2026-12-21-top-backend |
| PLL keep-out | no cell or signal wire | none | 2026-12-21-top-backend |
| PLL output buffer | one buffer within 20 um | one BUFx4 at 6.5 um | 2026-12-21-top-backend |
| Bank cells (synthesis) | about 24,000 | 24,278 at QUEUE_DEPTH 29 | doc/specification.rst |
| Top's own cells (synthesis) | about 14,000 | 16,236 | 2026-12-21-top-first-placement |
| Cells as placed, whole design | about 110,000 | 139,063 (22,711 top, 4 x 29,088 banks) | both backend runs |
| Outline | about 1.4:1, notch 35% x 20% | 267.84 x 375.03 um, notch 93.74 x 75.06 um | 2026-12-21-top-backend |
| Bank DRC and LVS | clean | 0 DRC, LVS pass | 2026-12-21-bank-backend |
| Top DRC and LVS | clean | not run | |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | doc/verification.rst |
| Mutants, bank | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20 | doc/verification.rst |
| Coverage, lines and branches | 90% | passes at both levels | sign-off coverage check |

The placed cell count is above the estimate because timing repair, port
buffers and the scan flops add about 20% to each bank's synthesized 24,278
cells.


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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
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

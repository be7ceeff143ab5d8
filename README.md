# Ingham-RLP

Ingham-RLP is the rate-limiter pool of an 800G RDMA NIC. It paces 8,192 queue
pairs with a shared pool of 1,024 token-bucket limiters and gives the transmit
scheduler a verdict before every packet. The top level, `ingham_rlp`, holds
the queue-pair map in four 2048x39 SRAMs, the allocator, the verdict reorder
buffer, the register ring and the clock PLL (a black box). Four hardened
`rlp_bank` partitions each hold 256 limiters in three SRAMs. The core clock
runs at 1.25 GHz from the PLL, and the register ring and scan have 100 MHz
clocks of their own. In ASAP7 the top is 267.84 x 375.03 um, notched at the
south-east, and a bank 63.72 x 135.54 um.

![Top level of release 1.7, spare clusters in green](doc/layout.png)

## Releases

| Release | Commit | Sign-off at release | Record |
|---|---|---|---|
| 1.0 | `30e8a77` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp` | [release 1.0](runs/2026-12-21-release-1.0.rst) |
| 1.1 | `7dcf078` (first run `49309bc`) | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF FAIL ingham_rlp` (mutants only) | [release 1.1](runs/2026-12-21-release-1.1.rst) |
| 1.2 | `27b10ed` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp` | [release 1.2](runs/2026-12-22-release-1.2.rst) |
| 1.3 | `8775415` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp`<br>`SIGNOFF PARTIAL rlp_bank_eco`<br>`SIGNOFF PARTIAL ingham_rlp_eco` | [release 1.3](runs/2026-12-22-release-1.3.rst) |
| 1.4 | `a745b65` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp`<br>`SIGNOFF PARTIAL rlp_bank_eco`<br>`SIGNOFF FAIL ingham_rlp_eco` (slack) | [release 1.4](runs/2026-12-23-release-1.4.rst) |
| 1.5 | `ec78feb` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp`<br>`SIGNOFF PARTIAL rlp_bank_eco`<br>`SIGNOFF PARTIAL ingham_rlp_eco` | [release 1.5](runs/2026-12-23-release-1.5.rst) |
| 1.6 | `83a969a` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp`<br>`SIGNOFF PARTIAL rlp_bank_eco`<br>`SIGNOFF FAIL ingham_rlp_eco` (slew) | [release 1.6](runs/2026-12-24-release-1.6.rst) |
| 1.7 | `4d4c742` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp` | [release 1.7](runs/2026-12-24-release-1.7.rst) |

Each verdict is from `make signoff SIGNOFF_ARGS=--release` on a fresh clone of
the commit with an empty build folder, which rebuilds it (there are no tags). Release 1.1 is signed off for the bank alone and release 1.3 not in full
(its flat shift hold). The RTL is frozen at `c9f4936`, and a later change
to `rtl/` names its reason in its commit. The block that is handed off is
built from `rtl/` alone.

The metal-only ECO stage and its patches in `eco/` were made for release
1.6's layout and run at its commit, `83a969a` (`make rlp_bank-eco-signoff
rlp_bank-eco-sim` and the same for `ingham_rlp`). From release 1.3 to 1.6
the full sign-off ran them and judged the ECO layouts by the logic, layout,
decks and timing groups alone: they passed in release 1.5, release 1.4's
top ECO failed its timing and release 1.6's its slew. No layout of release
1.7 needs them, so neither `make signoff` nor CI runs them.

## Targets and results

Every figure is release 1.7's, from commit `4d4c742`. The release run is
`release-1.7/release-*` in [runs/table.csv](runs/table.csv);
[runs/signoff.csv](runs/signoff.csv) was recorded beforehand on the same
layouts. The release record and the README were completed after the run,
in later commits that change no source. The
scheduler and event ports are timed against `core_clk_out` at the pin.

| Target | Limit | Release 1.7 | Run |
|---|---|---|---|
| Setup at 0.8 ns, func, SS, bank and top | >= 0 (bars +20 and +30 ps) | +32.8 and +86.9 ps | release run |
| Hold at FF, both modes, bank and top | >= 0 (bar +8 ps) | +11.5 and +12.0 ps | release run |
| Flat timing, func | >= 0 | setup +26.6 ps at SS, hold +12.5 ps at FF | release run |
| Flat timing, shift | >= 0 | hold +33.0 ps at SS and +12.5 ps at FF | release run |
| Banks' typical-only macros in the flat check | 10% derate | 10% | release run |
| Scheduler and event ports, flat against the top's own | within 5 ps | equal at SS and FF | release run |
| The same groups on release 1.2's bank views | within 10 ps | 9.0 ps at most (release 1.5) | release 1.5's stability build |
| `core_clk_out` to the port registers | skew inside the port paths | -10.0 to +5.8 ps at SS, derate up to 31.9 ps | release run |
| Query to verdict, uncontended | <= 16 cycles | 14 | release run |
| Sustained verdicts, update every 4 cycles | 100% | 100% | release run |
| One-macro case (stated exception) | 89% | 88.9% | release run |
| Refresh on a gapless stream over one macro | one slot per 256 ticks | 3 slots in 1,500 ticks (0.9999 a cycle) | release run (bank bench) |
| Control-queue wait | <= C = 800 cycles | 584 at the worst case built | release run (bank bench) |
| Power, sustained workload, SS | <= 156.0 mW design, <= 27.0 mW a bank | 87.55 mW and 11.52 mW | release run |
| Static IR, bank and top | <= 1% and <= 2% a rail | 0.22% and 0.50% on VDD (VSS 0.23% and 0.45%) | release run |
| VDDA drop, SS and FF | <= 2% | 0.79% and 0.53% | release run |
| Outline, top and bank | <= 100,500 and <= 8,650 um2 | 100,448 and 8,636.6 um2 | release run |
| Utilization at the start, bank | 54% | 46.1%, a miss (the outline is frozen) | release run |
| Cells at synthesis, bank and top | about 24,000 and 14,000 | 16,595 and 17,744 | release run |
| Cells as placed | about 110,000 | 120,947, of which 578 + 4 x 306 spares | release run |
| SLVT share, bank and top | <= 28% | 2.2% and 4.5% | release run |
| Spare reach, bank and top | a whole cluster within 30 and 40 um | 21.9 and 38.2 um | release run |
| Nets rerouted by the extracted-layout repair | <= 2 x nets on changed cells | 1,513 for 1,511 | release run |
| Mutants, bank and top | 26 of 30, 14 of 20 control | 26 and 19, 26 and 20 | release run |
| Coverage, PLL keep-out and pins, DRC, LVS | met | pass | release run |

## Building and sign-off

The machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts. [tools/README.rst](tools/README.rst) lists the
synthesis, layout, simulation and equivalence tools with their versions, and
the flow reads the ASAP7 platform of the OpenROAD flow scripts at
`$FLOW_HOME`. Builds make every result from the committed files. Make
`build/` a link to a folder of your own outside the checkout (for example
under `/var/cache`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, `make ci`, which runs the landing checks below |
| `make rlp_bank-gds rlp_bank-views ingham_rlp-gds` | the bank to GDS with its abstract and Liberty at SS, TT and FF, then the top on those views |
| `make signoff` | both levels from a clean checkout, `signoff run` at each, the own checks and the hand-off set (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff handoff-sdc-check` | the hand-off set in `build/handoff/`, its SDCs timed against sign-off |
| `make rlp_bank-eco` (`-eco-sim`, `-eco-signoff`) | the metal-only ECO of `eco/rlp_bank/` on free spares, its bench and its sign-off (`ingham_rlp-eco` likewise), at `83a969a` |
| `make rlp_bank-check-spares spare-tables` | the spare check of the final DEF and the cluster lists in `doc/` |
| `make layout-picture` | draws `doc/layout.png` from the top's GDS and DEF |

The landing checks (`scripts/ci.sh`) are `signoff run --only
lock,design,bench,coverage,mutants` and `--early` at each level, the
four-state reset simulation, the crossing reset simulation (resets and
lock drops across register accesses), and the bank's flow through global
placement
with its equivalence, floorplan, scan and spare checks.

## Documents

- [doc/specification.rst](doc/specification.rst): design, floorplan, sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/cdc.rst](doc/cdc.rst): clock-domain crossings
- [doc/verification.rst](doc/verification.rst): testbench runs and mutant draws
- [doc/models.rst](doc/models.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes
- [runs/](runs/): run table, sign-off figures and run records

## Not signed off or not checked

- After a PLL stop, `query_ready` and `event_ready` keep their value
  through the stop and at the first two edges of `core_clk_out` after the
  restart, and a transfer there is lost. The interface asks the scheduler
  and engine to hold valid at 0 across a stop; the RTL is unchanged and no
  bench run covers it. The PLL model can give one zero-width pulse as it
  stops.
- `core_clk_out` is timed with 4 fF, and each fF more costs about 1.3 ps of
  the ports' setup and hold. The verdict merge's port registers stand
  160 to 190 um from the notch and pay up to 31.9 ps of clock derate at SS. In
  shift the scheduler and event ports keep the mean reference, which sets
  their hold buffers.
- The metal-only ECO stage has not been run on release 1.7's layout, since
  its patches were made for release 1.6's. There the top ECO failed its
  electrical group: its patch hangs spare gates on long nets, 5 pins saw
  up to 355 ps of slew at SS against 320 ps, and the ECO stage has no slew
  repair of its own.
- After a PLL lock drop of 13 ns or less the core reset can end before the
  ring crossing reset reaches the core, and the core's request receiver can
  take the ring's last request again. The initialization refuses it with
  the error status and changes no register (doc/cdc.rst).
- The bank starts at 46.1% utilization in its frozen outline, against the
  requirements' 54%. The outline was set at 54% on release 1.0's netlist
  and is handed off; meeting 54% needs a smaller bank and a new top
  floorplan. The floorplan check fails below 46.0%.
- A claim's map write can wait up to 21 cycles behind the writes of seven
  other words, which the interface adds to its window.
- A trial stream at the top over 8 QPs in turn lost its one refresh slot 59
  ticks after the multiple of 256, not within about 8 cycles of it as the
  interface's refresh text suggests. The slot bound held; the cause was not
  looked into (top survivor 16 in doc/verification.rst).
- Figures that touch the fakeram and fakeregfile macros are estimates on
  typical-only views with a 10% derate. DRC covers sampled windows (bank
  36 of 98, top 206 of 1,026).
- The top's Liberty model has no arcs on clk_core, which starts inside it.
- Mutant survivors and the checks' weaknesses are in doc/verification.rst
  and the release records.
- The top's `[power]` table in `signoff/ingham_rlp.limits.toml` has no
  `rlp_bank` entry, so each bank counts with its own run's power on its own
  workload (a bank carrying the whole single-QP stream drew 22.59 mW in 1.1).

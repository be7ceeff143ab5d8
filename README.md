# Ingham-RLP

Ingham-RLP is the rate-limiter pool of an 800G RDMA NIC. It paces 8,192 queue
pairs with a shared pool of 1,024 token-bucket limiters and gives the transmit
scheduler a verdict before every packet. The top level, `ingham_rlp`, holds
the queue-pair map in four 2048x39 SRAMs, the allocator, the verdict reorder
buffer, the register ring and the clock PLL (a black box). Four hardened
`rlp_bank` partitions each hold 256 limiters in three SRAMs. The core clock
runs at 1.25 GHz from the PLL, and the register ring and scan have 100 MHz
clocks of their own. In ASAP7 the top is 267.84 x 375.03 um, notched at the
south-east corner, and a bank is 63.72 x 135.54 um.

![Top level of release 1.3, spare clusters in green](doc/layout.png)

## Releases

| Release | Commit | Sign-off at release | Record |
|---|---|---|---|
| 1.0 | `30e8a77` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp` | [release 1.0](runs/2026-12-21-release-1.0.rst) |
| 1.1 | `7dcf078` (first run `49309bc`) | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF FAIL ingham_rlp` (mutants only) | [release 1.1](runs/2026-12-21-release-1.1.rst) |
| 1.2 | `27b10ed` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp` | [release 1.2](runs/2026-12-22-release-1.2.rst) |
| 1.3 | `8775415` | `SIGNOFF PASS rlp_bank`<br>`SIGNOFF PASS ingham_rlp`<br>`SIGNOFF PARTIAL rlp_bank_eco`<br>`SIGNOFF PARTIAL ingham_rlp_eco` | [release 1.3](runs/2026-12-22-release-1.3.rst) |

Each verdict is from `make signoff SIGNOFF_ARGS=--release` on a fresh clone of
the commit with an empty build folder. The repository carries no release tags,
so you rebuild a release from its commit with the same command. Release 1.1 is
signed off for the bank alone, and release 1.3 is not signed off in full. The
RTL is frozen at `c9f4936`, and a later change to `rtl/` names its reason (a
report, review finding or failing test) in its commit.

## Targets and results

Every figure is release 1.3's, from commit `8775415`. The release run is
`2026-12-22-release-1.3/release-*` in [runs/table.csv](runs/table.csv), and the
record run `2026-12-22-release-1.3/record-*` wrote
[runs/signoff.csv](runs/signoff.csv). The release record was completed at
`82df715`.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 0.8 ns | met | release run |
| Setup, func, SS, bank and top | >= 0 | +13.6 and +18.7 ps | release run |
| Hold, bank and top | >= 0 | +11.7 and +5.7 ps (top func +8.8 ps) | release run |
| Flat timing, func | >= 0 | setup +6.9 ps and hold +29.5 ps at SS, FF passes | release run |
| Flat timing, shift | >= 0 | hold -1.8 ps at SS (pending), FF passes | release run |
| `core_clk_out` to the registers' mean | within 40 ps | late and early margins 31.3 and 34.5 ps at SS, 29.7 and 28.8 ps at FF | release run |
| Query to verdict, uncontended | <= 16 cycles | 14 | record run |
| Sustained verdicts, update every 4 cycles | 100% | 100% | record run |
| One-macro case (stated exception) | 89% | 89.4% | record run |
| Power, sustained workload, SS | <= 156.0 mW design, <= 27.0 mW a bank | 88.02 mW and 11.67 mW | release run |
| Static IR on VDD, bank and top | <= 1% and <= 2% | 0.28% and 0.64% | release run |
| VDDA drop, SS and FF | <= 2% | 0.79% and 0.53% | release run |
| Outline, top and bank | <= 100,500 and <= 8,650 um2 | 100,448 and 8,636.6 um2 | record run |
| Cells at synthesis, bank and top | about 24,000 and 14,000 | 16,808 and 17,760 | record run |
| Cells as placed | about 110,000 | 125,487, of which 527 + 4 x 391 spares | release run |
| Spare reach, bank and top | a whole cluster within 30 and 40 um | 22.7 and 39.9 um | [spare cells](runs/2026-12-22-spare-cells.rst) |
| Metal-only ECO, bank and top | frozen check passes | 8 spares and 16 nets, 12 spares and 26 nets | [bank](runs/2026-12-22-eco-rlp_bank.rst), [top](runs/2026-12-22-eco-ingham_rlp.rst) |
| Mutants, bank and top | 26 of 30, 14 of 20 control | 26 and 19, 26 and 18 | release run |
| Coverage, SLVT share, PLL keep-out and pins, DRC, LVS | met | pass | release run |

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
| `make signoff` | both levels from a clean checkout, `signoff run` at each, the own checks, both ECOs with their sign-off and bench, and the hand-off set (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff handoff-sdc-check` | the hand-off set in `build/handoff/`, its SDCs timed against sign-off |
| `make rlp_bank-eco` (`-eco-sim`, `-eco-signoff`) | the metal-only ECO of `eco/rlp_bank/` on free spares, its bench and its sign-off (`ingham_rlp-eco` likewise) |
| `make rlp_bank-check-spares spare-tables` | the spare check of the final DEF and the cluster lists in `doc/` |
| `make layout-picture` | draws `doc/layout.png` from the top's GDS and DEF |

The landing checks (`scripts/ci.sh`) are `signoff run --only
lock,design,bench,coverage,mutants` at each level, the four-state reset
simulation, the bank's flow through global placement (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply) and its equivalence with the RTL, the floorplan, scan
and spare checks of the placed bank, and `signoff run --early` at each level.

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

- Flat timing across both levels misses hold in the shift mode at SS by 1.8 ps,
  from `ring_in_data[1]` into the ring unit, and stands as `flat_timing` in
  [signoff/pending](signoff/pending). Release 1.3 is therefore not signed off
  in full.
- The release run's scan shift simulation failed on the spare flops and
  passed on the same netlists after `ef4e51e`. The run was not repeated.
- The ECO layouts are judged by the logic, layout, decks and timing groups
  alone (PARTIAL).
- Bank setup, top setup and top hold are below release 1.2's margins, for
  the causes in the release record.
- Figures that touch the fakeram and fakeregfile macros are estimates on
  typical-only views with a 10% derate. DRC covers sampled windows (bank
  36 of 98, top 206 of 1,026).
- The top's Liberty model has no arcs on clk_core, which starts at the PLL
  inside the block.
- Top mutant 12 survives, as it changes power only. Survivors and the checks'
  weaknesses are in doc/verification.rst.
- The locked cell figures (48,000 for a bank, 28,000 for the top) are twice
  the requirements' estimates of about 24,000 and 14,000. The size check
  bounds synthesis at 1.5 times the locked figures, so it passes with room
  that the requirements do not give.
- The top's `[power]` table in `signoff/ingham_rlp.limits.toml` has no
  `rlp_bank` entry, so each bank counts with its own run's power on its own
  workload (11.67 mW). A bank that carries the whole single-QP stream drew
  22.59 mW in release 1.1.

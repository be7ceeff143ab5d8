make signoff from a clean checkout
==================================

``make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
on a fresh clone of commit b3492a2 with an empty build folder. It rebuilt
the bank and the top from synthesis to GDS and views, ran ``signoff run`` at
each level, and ran the project's own checks. It ended with exit 0 after
5,731 s (95.5 minutes). The layouts were identical to those built before in
the working checkout (the top's DEF compared equal), and the bank's
recorded figures equalled those already in runs/signoff.csv. The top's
figures were recorded for the first time.

Both levels say SIGNOFF PASS. The verdict lines of the bank::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    2 of 2 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  electrical   13 of 13 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  corners      11 of 11 items passed, 327 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  exceptions   3 of 3 items passed, 823 s
    PASS  constrained  19 of 19 items passed, 824 s
    PASS  clocks       10 of 10 items passed, 824 s
    PASS  bench        15 of 15 items passed, 825 s
    PASS  sdc          20 of 20 items passed, 825 s
    PASS  routing      6 of 6 items passed, 837 s
    PASS  macros       11 of 11 items passed, 924 s
    PASS  power        3 of 3 items passed, 1149 s
    PASS  gatesim      24 of 24 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1302 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rlp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The verdict lines of the top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  bench        17 of 17 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 174 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  placement    4 of 4 items passed, 688 s
    PASS  crossings    7 of 7 items passed, 824 s
    PASS  lvs          7 of 7 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  grid         11 of 11 items passed, 1417 s
    PASS  electrical   13 of 13 items passed, 1552 s
    PASS  parasitics   3 of 3 items passed, 1556 s
    PASS  corners      11 of 11 items passed, 1558 s
    PASS  slack        45 of 45 items passed, 1558 s
    PASS  power        5 of 5 items passed, 1577 s
    PASS  macros       15 of 15 items passed, 1643 s
    PASS  exceptions   3 of 3 items passed, 2318 s
    PASS  constrained  19 of 19 items passed, 2319 s
    PASS  clocks       13 of 13 items passed, 2319 s
    PASS  sdc          22 of 22 items passed, 2320 s
    PASS  ir           4 of 4 items passed, 2675 s
    PASS  routing      6 of 6 items passed, 2775 s
    PASS  drc          3 of 3 items passed, 3592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ingham_rlp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some report lines of the top::

    setup/func/SS   0.03404 ns, u_event_unit.decode_hit[2] to u_allocator.free_count[7]
    hold/func/FF    0.009287 ns, u_ring_unit.claims_received[13] to u_ring_unit.claim_fails_received[10] (scan input)
    drop/VDD        1.3835 % (at most 2), 8.72 mV at u_bank2 (234.9, 168.297)
    drop/VSS        0.95571 % (at most 2), 6.02 mV at u_bank1 (32.94, 303.993)
    total power     195.6 mW on the run test=workload, mode func, corner SS
    cells           18689 cells (at most 42000), buffers and ties aside; 28000 planned
    levels          build/signoff/rlp_bank/report.json says PASS

The project's own checks in the same call all passed:

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
Scan shift, bank (4 chains)            a pattern through each chain, 113 or 114 bits checked, 0 wrong
Scan shift, top (16 chains)            a pattern through each chain, 161 to 163 bits checked, 0 wrong
Equivalence, placed bank with scan     equivalent (exit 0)
Four-state reset simulation            68,362 samples of 11 outputs, 0 unknown
Flat timing, func SS                   setup +8.3 ps, hold +3.3 ps (the forwarded clock's window)
Flat timing, func FF                   setup +30.5 ps, hold +8.4 ps
Flat timing, shift SS and FF           setup +289.5 and +600.0 ps, hold +26.9 and +8.4 ps
core_clk_out window, SS                9.6 ps late, 3.3 ps early
core_clk_out window, FF                30.5 ps late, 30.8 ps early
PLL pin timing                         worst hold +85.7 ps at SS, +17.2 ps at FF
VDDA drop                              0.79% at SS, 0.53% at FF
PLL keep-out and output buffer         no foreign cell or wire, one BUFx4 at 6.5 um
Floorplan and scan structure           PASS (utilization 57.5%, outline 1.40:1, notch 35% x 20%)
SLVT share                             0% at both levels
=====================================  =========================================================

Figures that touch the fakeram and fakeregfile macros rest on their
typical-only views with a 10% derate and are estimates. At a release, the
bank's mutant bar is judged on the top-level bench alone, which catches 25
of 30 bank mutants. That run was not made.

Top sign-off, whole run
=======================

The whole sign-off of ingham_rlp ran with `signoff run signoff/ingham_rlp.toml
-j 6` on the top that the scripts built from commit 7dc0e19 (reset test mux as
a kit cell), on the bank's own views and GDS. It ends FAIL on four checks:

- crossings: the toggle handshake's and Gray counters' synchronizers are
  cleared by the synchronized lock, which their entries did not yet name under
  ``gated_by``. Commit 481e7cc names it, and ``--only crossings`` then passes
  (7 of 7). The whole run was not repeated after that change.
- ir: 2.77% on VDD and 3.34% on VSS against the top's 2% share, at the
  north-east bank, once each bank's 36.3 mW from its own run is applied at
  its pins (review case R2-2). Open.
- levels: the bank's run says OPEN (its mutant draw) and predates the reset
  mux change, which its bench reads. Open.
- record: no row for the top in runs/signoff.csv yet. Open.

The verdict lines of its report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  design       14 of 14 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  rtl          6 of 6 items passed, 185 s
    PASS  bench        17 of 17 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 428 s
    FAIL  crossings    5 of 7 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  power        5 of 5 items passed, 930 s
    PASS  placement    4 of 4 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 1008 s
    PASS  parasitics   3 of 3 items passed, 1010 s
    PASS  corners      11 of 11 items passed, 1011 s
    PASS  slack        45 of 45 items passed, 1011 s
    PASS  grid         11 of 11 items passed, 1045 s
    PASS  lvs          7 of 7 items passed, 1076 s
    PASS  constrained  19 of 19 items passed, 1415 s
    PASS  clocks       13 of 13 items passed, 1415 s
    PASS  exceptions   3 of 3 items passed, 1415 s
    PASS  sdc          22 of 22 items passed, 1416 s
    PASS  macros       15 of 15 items passed, 1498 s
    FAIL  ir           2 of 4 items passed, 1690 s
    PASS  routing      6 of 6 items passed, 1926 s
    PASS  mutants      2 of 2 items passed, 2680 s
    PASS  drc          3 of 3 items passed, 2936 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ingham_rlp (not signed off): 26 passed; failed: crossings, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

Timing at the final layout, worst slack of each mode and corner from the
run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +37.7
     - +25.6
   * - func
     - FF
     - +193.8
     - +9.8
   * - shift
     - SS
     - +417.3
     - +23.1
   * - shift
     - FF
     - +670.9
     - +9.8

The project's flat timing of both levels (scripts/flat_timing.py) on the same
layout meets every path in func and shift at SS and FF except the forwarded
clock ``core_clk_out``, whose hold misses by 9.4 ps at SS. VDDA drops 0.25% in
sign-off and 0.79% (SS) and 0.53% (FF) in the project's own analysis. Figures
that touch the fakeram macros rest on their typical-only views and are
estimates.

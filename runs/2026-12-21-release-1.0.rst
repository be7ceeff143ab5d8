Release 1.0
===========

Release 1.0 is built from commit ``30e8a77``. ``make signoff CPUS=0-13
THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran on a fresh clone of
that commit with an empty build folder. It rebuilt the bank and the top from
synthesis to GDS, views and parasitics, built the hand-off set
(``make handoff``, 29 files and a manifest), ran ``signoff run --release``
at each level and ran the project's own checks. It ended with exit 0 after
4,283 s (71 minutes). The layouts and their timing equal those of the run
record "make signoff from a clean checkout": every slack below is the same
to the picosecond. The figures that changed are the bank's power and the
top's power and drop, because the bank's power now comes from its own
bench.

A release run cannot write the record, so the bank's figures from its own
bench were recorded beforehand (``signoff run signoff/rlp_bank.toml --only
design,bench,coverage,mutants,gatesim,power --record``). Both release runs
compared their figures with it and passed.

Both levels say SIGNOFF PASS at release. The verdict lines of the bank::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 23 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 187 s
    PASS  corners      11 of 11 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  routing      6 of 6 items passed, 282 s
    PASS  power        3 of 3 items passed, 481 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  constrained  19 of 19 items passed, 504 s
    PASS  clocks       10 of 10 items passed, 504 s
    PASS  sdc          20 of 20 items passed, 504 s
    PASS  gatesim      16 of 16 items passed, 555 s
    PASS  ir           2 of 2 items passed, 587 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  drc          3 of 3 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of the top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 144 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 350 s
    PASS  crossings    7 of 7 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  grid         11 of 11 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 894 s
    PASS  placement    4 of 4 items passed, 967 s
    PASS  parasitics   3 of 3 items passed, 1032 s
    PASS  electrical   13 of 13 items passed, 1032 s
    PASS  slack        45 of 45 items passed, 1032 s
    PASS  corners      11 of 11 items passed, 1032 s
    PASS  power        5 of 5 items passed, 1382 s
    PASS  macros       15 of 15 items passed, 1420 s
    PASS  constrained  19 of 19 items passed, 1604 s
    PASS  clocks       13 of 13 items passed, 1604 s
    PASS  sdc          22 of 22 items passed, 1604 s
    PASS  exceptions   3 of 3 items passed, 1604 s
    PASS  routing      6 of 6 items passed, 2049 s
    PASS  ir           4 of 4 items passed, 2080 s
    PASS  mutants      2 of 2 items passed, 2156 s
    PASS  drc          3 of 3 items passed, 2812 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Some report lines of the top::

    setup/func/SS   0.03404 ns
    hold/func/FF    0.009287 ns
    drop/VDD        1.3768 % (at most 2), 8.67 mV at u_bank2 (234.9, 168.297)
    drop/VSS        0.95111 % (at most 2), 5.99 mV at u_bank1 (32.94, 303.993)
    drop/VDDA       0.25397 % (at most 2), 1.6 mV at u_pll (134.016, 33.44)
    die_area_um2    1.0045e+05 (at most 1.005e+05)
    levels          build/signoff/rlp_bank/report.json says PASS
    power           194.92 mW, each rlp_bank counted with the 36.16 mW of its own run

The bank's draw caught 26 of 30 mutants (survivors 7, 21, 23 and 24, each
explained in the verification document) and 20 of 20 in control logic on
its own bench. The top's caught 27 of 30 and 17 of 20. Coverage was 99.4%
of lines and 98.5% of branches in the bank, 99.5% and 98.8% at the top. The
bank's drop was 0.61% of its 1% share at 36.16 mW.

The project's own checks in the same call all passed:

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
Scan shift, bank (4 chains)            1,403 or 1,404 flops a chain, 113 or 114 bits checked, 0 wrong
Scan shift, top (16 chains)            1,650 to 1,652 flops a chain, 161 to 163 bits checked, 0 wrong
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

Not run or left open:

* The deck ran on a sample of windows drawn by sign-off: 36 of the bank's 98
  and 206 of the top's 1,026, as in every whole run.
* The equivalence of the bank's layout netlist rests partly on random
  simulation (2,088 of 17,236 compare points), as sign-off's rtl check
  notes.
* Figures that touch the fakeram and fakeregfile macros rest on their
  typical-only views with a 10% derate and are estimates.
* The forwarded clock's early margin at SS stays at 3.3 ps (see the run
  record "Release closure of both levels").

Summary as first published
--------------------------

The RTL was frozen at commit ``c9f4936``. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit. One such change came before this release: ``7dc0e19`` builds the
reset synchronizers' test-mode mux from a kit cell, because the top's
crossings check found the raw reset pins reaching registers through the
synthesized mux.

The outline follows from the banks' 54% starting utilization and the top's
content at the freeze, and later releases keep it:

==========  ==========================================  =======================
Level       Outline                                     Area
==========  ==========================================  =======================
ingham_rlp  267.84 x 375.03 um, notched at the          93,412 um2 (100,448 um2
            south-east corner by 93.74 x 75.06 um       bounding box)
rlp_bank    63.72 x 135.54 um, four instances, two in   8,637 um2 each
            R0 and two in MY
==========  ==========================================  =======================

Plain channels are 2.16 um between the bank's macros, against at most 12 um
(runs/2026-12-21-bank-first-placement.rst).

Placement and repair added 19.8% to a bank's synthesized cells and 37.9% to
the top's (runs/2026-12-21-cell-count.rst). In a bank that is mostly setup
repair (2,007 buffers, and 2,948 cells of rebuilt logic for 2,101 removed)
and 1,030 hold buffers. At the top, 5,814 of the 7,089 added cells are
repair buffers on long wires, because its 3,652 um2 of cells are spread over
a core of 99,064 um2 around the macros (``scan_en`` alone takes 469). Hold
buffers add 977, the clock trees 230 and the port buffers 61. Tap cells and
endcaps are not counted. The top's own cells at synthesis were 18,692 in
this release and 16,236 at its first synthesis.

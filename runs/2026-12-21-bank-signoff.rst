Bank sign-off, whole run
========================

The whole sign-off of rlp_bank ran at commit 4974ecc on the routed bank that
the flow built from the bank's RTL, unchanged since, with `signoff run signoff/rlp_bank.toml -j 6 --record`.
It ends OPEN: every check passes except the mutant draw, which stands in
signoff/pending (25 of 30 caught). runs/signoff.csv holds the figures that this
run recorded. The verdict lines of its report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    2 of 2 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  macros       11 of 11 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 446 s
    PASS  corners      11 of 11 items passed, 447 s
    PASS  slack        36 of 36 items passed, 448 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  bench        15 of 15 items passed, 574 s
    PASS  rtl          7 of 7 items passed, 635 s
    PASS  coverage     3 of 3 items passed, 802 s
    PASS  exceptions   3 of 3 items passed, 851 s
    PASS  constrained  19 of 19 items passed, 851 s
    PASS  clocks       10 of 10 items passed, 851 s
    PASS  sdc          20 of 20 items passed, 852 s
    PASS  power        3 of 3 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1157 s
    OPEN  mutants      1 of 2 items passed, 1309 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rlp_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures: power 36.3 mW on the top-level workload, static drop 0.61%
(limit 1%), setup slack +15.8 ps at SS, hold slack +8.1 ps at FF, 29,088
placed cells, 0 DRC violations. Figures that touch the fakeram and
fakeregfile macros rest on their typical-only views and are estimates.

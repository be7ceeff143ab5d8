Bank sign-off passes
====================

The whole sign-off of rlp_bank ran at commit d9a1566 with
``make rlp_bank-signoff SIGNOFF_ARGS=--record`` (``signoff run
signoff/rlp_bank.toml -j 6 --record``), on a bank rebuilt from an empty build
folder. The rebuilt layout gave the same figures as the layout of the earlier
whole run (runs/2026-12-21-bank-signoff.rst), so runs/signoff.csv did not
change.

The one open check of that earlier run was the mutant draw, 25 of 30 caught
against 26. Survivor 12 (pipe 1 takes a refresh for an op that moves
``last`` to its tick) showed only for a query in the cycle after a refresh of
its limiter. The bank bench gained ``+test=refresh_follow``, which places such
a query on 16 limiters, and ``+test=stale``, which repeats a release with the
new generation and sends stale queries whose reads the refresh check borrows.
The draw now catches 26 of 30 and 20 of 20 in control logic, and the pending
row was removed.

The verdict lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  crossings    2 of 2 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 742 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  corners      11 of 11 items passed, 744 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  macros       11 of 11 items passed, 765 s
    PASS  routing      6 of 6 items passed, 958 s
    PASS  power        3 of 3 items passed, 1078 s
    PASS  exceptions   3 of 3 items passed, 1113 s
    PASS  constrained  19 of 19 items passed, 1114 s
    PASS  clocks       10 of 10 items passed, 1114 s
    PASS  sdc          20 of 20 items passed, 1114 s
    PASS  coverage     3 of 3 items passed, 1202 s
    PASS  bench        15 of 15 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  rtl          7 of 7 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  gatesim      24 of 24 items passed, 1544 s
    PASS  mutants      2 of 2 items passed, 1676 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rlp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ================  ===============
Figure                     Earlier run       This run
=========================  ================  ===============
Verdict                    OPEN              PASS
Mutants, whole draw        25 of 30          26 of 30
Mutants, control           17 of 20          20 of 20
Setup slack, func, SS      +15.8 ps          +15.8 ps
Hold slack, FF             +8.1 ps           +8.1 ps
Power, top workload        36.3 mW           36.3 mW
Static drop                0.61%             0.61%
=========================  ================  ===============

Note that at a release only the top-level bench counts for the bank's
mutants, and by itself it catches 25 of 30 (doc/verification.rst). The
bank bench is what reaches a limiter idle for more than 2^16 ticks.

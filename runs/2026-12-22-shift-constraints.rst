Shift constraints and hand-off parasitics
=========================================

Release 1.1's first run (``49309bc``, runs/2026-12-21-release-1.1.rst) held
``scan_en`` at 1 at the port in the shift mode, so every clock gate's test pin
was held high. This record covers what that did to the hand-off constraints,
the fix, the hand-off check that now compares with the sign-off run itself,
and the layouts and sign-off figures that the changed constraints gave.

Cause
-----

A clock gate whose test pin is held at 1 passes no rising edge in a plain
OpenSTA session. ``scripts/rising_arrivals.tcl`` counts the flops whose clock
pin sees a rising edge; run in ``openroad`` (the version that sign-off runs)
on the sign-off runs' databases and parasitics of ``49309bc`` at FF:

=============  ===========================  ============================
Level          Rising arrival, scan_en held  Rising arrival, scan_en held
               at the port                   at the scan flops' SE pins
=============  ===========================  ============================
``rlp_bank``   393 of 5,615                  5,615 of 5,615
``ingham_rlp`` 3,145 of 3,977                3,977 of 3,977
=============  ===========================  ============================

The flow's own timer, given the same script on the bank's final database
with the old constraints, counted 5,615 of 5,615, so the flow's
repair saw the gated registers, and the sign-off runs time them too. Only a
plain timing session lost them, which is where the hand-off SDCs are
measured and read: the shift-mode files counted the port budgets from the
mean over the ungated registers (393 in the bank) and would leave 5,222 of
the bank's registers untimed for an integrator. The sign-off run of the bank
counted its shift budgets from ``u_control_queue.g_entry[13].stored[28]`` at
FF, a gated register, which had no rising arrival at all in the plain
session.

The check could not see it: it repeated the sign-off constraints in the same
plain timer, which lost the same registers, and it never looked at the
register that the sign-off run itself had chosen.

A second difference showed once the check read the sign-off run's files. The
flow's extraction and sign-off's differ. ``scripts/spef_totals.py`` on the
SS files of ``49309bc``, the flow's against sign-off's:

===============================  =============  ===============
SS, nets in both files           Flow's SPEF    Sign-off's SPEF
===============================  =============  ===============
rlp_bank, 24,949 nets            18.581 pF      16.595 pF
rlp_bank, summed resistance      6.51 Mohm      6.65 Mohm
ingham_rlp, 25,320 nets          39.801 pF      37.009 pF
ingham_rlp, summed resistance    9.37 Mohm      9.50 Mohm
===============================  =============  ===============

Timed on the flow's SPEF, the hand-off files of ``49309bc`` moved port delays
by up to 1.9 ps in the bank and 6.9 ps at the top, and register slacks by up
to 13 ps, against the sign-off constraints timed on sign-off's own SPEF.

Fix
---

* ``constraints/*.shift.sdc`` hold ``scan_en`` at 1 at the scan flops' ``SE``
  pins only, leave the gates' test pins free and give the port the tester's
  shift budget, so every gate is timed as open and its test pin is timed from
  the port (``999a85f``). Before scan is stitched there are no such pins and
  ``scan_en`` stays free. ``signoff run --only timing`` on the bank's layout
  of ``49309bc`` passed with the new file (8 checks, sdc and exceptions
  among them) before the layouts were rebuilt. Design review CG-9.
* ``make handoff-sdc-check`` now times the sign-off constraints on the
  sign-off run's own database and parasitics, and for every level, mode,
  corner and clock compares the arrival at its own reference register with
  the arrival at the register that the run's own constraints
  (``timing/MODE/CORNER/effective.sdc``) count from, failing above 1 ps
  (``41f41a9``). On the set and runs of ``49309bc`` with the old constraints
  it failed as it should: in the bank's shift mode at SS, TT and FF and the
  top's at SS the run's register had no rising arrival in the plain timer,
  and at the top's other corners the arrivals lay 1.3 to 1.8 ps apart, with
  32 misses in all.
* The hand-off set carries each level's sign-off extraction
  (``build/signoff/LEVEL/parasitics/CORNER.spef``), the SDCs' arrivals are
  measured on it, and ``make signoff`` builds the set after both sign-off
  runs (``c197dda``). The flow's per-corner extraction targets are gone.

New layouts
-----------

The shift constraints are an input of every flow stage, so both levels were
built again (``make signoff SIGNOFF_ARGS=--record``, THREADS=6, on
``c197dda``, 72 minutes). The changed figures, from the sign-off runs that
recorded them in ``runs/signoff.csv`` and the own checks of the same call:

==================================  ==================  ==================
Figure                              Release 1.1, first  This run
==================================  ==================  ==================
Bank setup, func, SS                +22.4 ps            +21.8 ps
Bank hold, FF                       +8.1 ps             +7.6 ps
Bank timed endpoints                23,118              23,193
Bank cells placed                   24,030              23,996
Bank power                          11.62 mW            11.62 mW
Top setup, func, SS                 +3.2 ps             +43.6 ps
Top hold, FF                        +8.5 ps             +8.4 ps
Top cells synthesized, placed       17,668, 24,771      17,666, 23,936
Whole design power                  87.75 mW            87.61 mW
Flat setup, func, SS                +6.3 ps             +16.4 ps
Flat hold, func, FF                 +8.0 ps             +7.8 ps
``core_clk_out`` late, early, SS    33.1, 33.2 ps       21.7, 24.3 ps
``core_clk_out`` late, early, FF    28.2, 23.0 ps       26.9, 25.5 ps
Static drop, top VDD and VSS        0.45%, 0.45%        0.54%, 0.48%
Static drop, bank VDD               0.23%               0.23%
==================================  ==================  ==================

* The bank gains 75 timed endpoints, the gates' test pins, now timed in the
  shift mode. Its layout moved a little: the flow's shift scenes gained the
  port's paths to the gates, and the repairs after the tree took other
  choices. Hold fell by 0.5 ps to +7.6 ps, below release 1.0's +8.1 ps; it is
  set by the flow's hold repair at FF with its 8 ps margin, as before.
* The top is synthesized on the bank's timing views, which changed with the
  bank's layout. Synthesis mapped the event unit's credit paths differently
  again (17,666 cells), and ``decode_hit`` to ``credit_available``, the worst
  path of release 1.1's first run at +3.2 ps, is no longer among the 15
  worst paths of the sign-off report. The worst path is now the scheduler's
  ``verdict_ready`` input into ``u_verdict_merge.verdict_retry[9]``, +43.6 ps.
  The top's setup margin thus moves by some 40 ps with small changes of the
  bank's views, which the top's synthesis reads.
* The forwarded clock's SS margins are smaller than in the first run
  (21.7 and 24.3 ps against 33.1 and 33.2 ps) and larger than release 1.0's
  (9.6 and 3.3 ps). The top's tree was built again on the new placement; the
  mean arrival at the top's registers moved from 455.0 to 462.2 ps at SS.

Both sign-off runs judged every check as before: the bank PASS (28 checks,
the record not compared), the top OPEN on its mutant draw alone (24 of 30,
the same draw and survivors as the first run, because the RTL did not
change). Every own check passed: flat timing, the forwarded clock's window,
the floorplan and scan check, SLVT share, the PLL layout and pin timing, the
VDDA drop (0.79% at SS, 0.53% at FF), the scan shift simulation of both
levels, the four-state reset simulation and the bank's equivalence.

Hand-off check
--------------

``make handoff-sdc-check`` on these layouts passed. Every file counts from
the same register as the sign-off run, at every level, mode and corner (the
arrivals agree to 0.000 ps), and every port delay, port slack and register
slack agrees within 0.001 ps::

    level      mode  corner   setup in   setup out   hold in   hold out   largest gap
    rlp_bank   func  SS         108.59      156.60     27.80      93.84        0.0004
    rlp_bank   shift FF        4011.58     4383.15     10.07      42.34        0.0010
    ingham_rlp func  SS          43.62       90.19     42.50     154.54        0.0005
    ingham_rlp shift FF         703.98      703.98     11.46      80.31        0.0003
    check_handoff_sdc: PASS, 12 hand-off SDCs within 1 ps of sign-off

(four of the twelve rows; the full table is in ``build/handoff_check/slacks.tsv``
of the run.)

Release run
-----------

``make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``
ran on a fresh clone of ``7dcf078``, which holds the figures recorded above,
with an empty build folder, and ended after 62 minutes 45 seconds with exit
2. It rebuilt both levels from synthesis to GDS, ran ``signoff run
--release`` at each level, ran every own check and then built and checked
the hand-off set::

    SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ingham_rlp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Both record checks passed (21 and 22 figures), so the layouts came back as
recorded. Every own check passed with the figures of the tables above: flat
timing and the forwarded clock's window, the floorplan and scan check, SLVT
share, the PLL layout, the VDDA drop, the scan shift simulation of both
levels, the four-state reset simulation, the bank's equivalence and the
hand-off SDC check (``check_handoff_sdc: PASS, 12 hand-off SDCs within 1 ps
of sign-off``, the same table). The hand-off set holds 41 files and its
manifest.

Release 1.1 is therefore signed off for the bank alone, as in the first run.
The top misses only the mutant bar of the bench that this release keeps
unchanged (doc/verification.rst, Release 1.1 draw).

Release 1.2
===========

Release 1.2 answers the top's surviving mutants of release 1.1 with new
checks in the top testbench and changes no RTL, constraint or flow file.
Release 1.1 passed every check at both levels but the top's mutant draw,
which caught 24 of 30 against a bar of 26.

New checks
----------

Each check is written from the interface and appended to a run, because the
bench already has the twelve runs that sign-off allows. ``+test=workload`` is
unchanged.

* The interface now states the forwarded clock's behaviour against
  ``ref_clk``: low while the PLL is stopped, a rising edge first, a period of
  ``ref_clk`` over ``cfg_div`` with half of it high, and a phase against
  ``ref_clk`` that is set at each start and then holds. Every run checks it
  in functional mode (``970b2cb``). The PLL fixes no phase at a start, and
  the gate-level runs printed phases of 0.008 to 0.6 ns.
* ``+test=latency`` ends with an idle refill: every free limiter is claimed,
  left idle for 512 to about 4,200 ticks at a rate that does not fill its
  bucket, drained, and queried for one byte more than its tokens and for
  exactly its tokens (``3c66537``).
* ``+test=backpressure`` ends with a fill of each bank's control queue: 104
  back-to-back rate updates on one token macro behind a query stream on that
  macro, at least 29 of them taken at the full queue's pace, each checked by
  a query on its limiter (``43ed240``).

Repeated with the new bench, each mutant's run failed on its check (lines in
doc/verification.rst, Release 1.2 draw). On the release 1.1 layouts,
``signoff run signoff/ingham_rlp.toml --only bench,coverage,mutants,gatesim``
passed bench, coverage and gate-level simulation and gave 26 of 30 and 18 of
20, so the pending row was removed (``27b10ed``).

Release run
-----------

A fresh clone of ``27b10ed`` with an empty build folder ran
``make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``
in 66 minutes and exited with 0::

    SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_handoff_sdc: PASS, 12 hand-off SDCs within 1 ps of sign-off

The mutant check of the same run::

    rlp_bank    all      26 of 30 caught (3 others proved equivalent, 1 set aside)
    rlp_bank    control  19 of 20 caught (2 others proved equivalent, 1 set aside)
    ingham_rlp  all      26 of 30 caught (1 others proved equivalent)
    ingham_rlp  control  18 of 20 caught (0 others proved equivalent)

In this run mutant 14 was caught first by ``+test=claims``, and 27 and 93
by ``+test=backpressure``. Every own check passed: flat timing, the
forwarded clock's window, the scan shift simulation of both levels, the
four-state reset simulation, the bank's equivalence, the floorplan and scan
check, SLVT share, the PLL layout, pin timing and VDDA drop, and the
hand-off SDC check.

Repeat on a new build machine
-----------------------------

The build machine was replaced after the run above, with the same tool
versions (tools/README.rst). A fresh clone of ``c2ec53e``, which adds only
records and documents to ``27b10ed``, ran the same command with an empty
build folder in 78 minutes and exited with 0. Both levels said SIGNOFF PASS
with the same lines, the hand-off SDC check passed, every own check passed,
and the mutant counts, slacks, power, drop and forwarded-clock window equal
the figures below. Mutant 14 was caught first by ``+test=workload`` in this
run; the sign-off command names whichever run failed first. The GDS digests
of this run (SHA-256, first 16 digits) are ``10e45af9e3ecc471`` for the bank
and ``1983ba322ccab3ab`` for the top; the first run's files were not kept, so
they are not compared byte for byte.

Figures
-------

No RTL, constraint or flow file changed, and every figure equals release
1.1's second run (runs/2026-12-22-shift-constraints.rst). The bank's GDS is
the same file, byte for byte. The top's GDS differs in its bytes, and its
layout picture is the same.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
Bank setup, func, SS                +21.8 ps            +21.8 ps
Bank hold, FF                       +7.6 ps             +7.6 ps
Bank power, sustained workload, SS  11.62 mW            11.62 mW
Top setup, func, SS                 +43.6 ps            +43.6 ps
Top hold, FF                        +8.4 ps             +8.4 ps
Whole design power                  87.61 mW            87.61 mW
Flat setup, func, SS                +16.4 ps            +16.4 ps
Flat hold, func and shift, FF       +7.8 ps             +7.8 ps
``core_clk_out`` late, early, SS    21.7, 24.3 ps       21.7, 24.3 ps
``core_clk_out`` late, early, FF    26.9, 25.5 ps       26.9, 25.5 ps
Static drop, top VDD and VSS        0.54%, 0.48%        0.54%, 0.48%
Static drop, bank VDD and VSS       0.22%, 0.23%        0.22%, 0.23%
Mutants, top, all and control       24 and 17 of 30/20  26 and 18 of 30/20
==================================  ==================  ==================

What stays open
---------------

* Top survivor 12 (one gate's test enable held high) changes power only. Its
  gated clock is inside a bank, where a bench may not look, and sign-off's
  analysis that sets such a mutant aside does not finish on the whole top.
  Survivors 2, 8 and 16 and control 106 and 109 keep their reasons.
* The new checks' weaknesses are listed in doc/verification.rst.
* The fakeram and fakeregfile figures rest on typical-only views with a 10%
  derate, and the DRC deck ran on sampled windows (206 of 1,026 at the top).

Summary as first published
--------------------------

Release 1.2 was published with these figures beside the table above, from
release 1.1's second run (runs/2026-12-22-shift-constraints.rst) and this
release's run. The PLL pins need 100 ps of setup and 50 ps of hold to the
ring clock.

==========================================  ==========================================
Figure                                      Release 1.2
==========================================  ==========================================
Flat timing, func                           hold +24.3 ps at SS, setup +26.9 ps at FF
PLL pin timing, worst hold slack            80.8 ps at SS, 16.9 ps at FF
VDDA drop                                   0.79% at SS, 0.53% at FF (sign-off 0.25%)
Coverage, lines and branches                99.5% and 98.8% at the top, 99.4% and
                                            98.6% in a bank
Cells at synthesis                          16,808 in a bank, 17,666 at the top
Cells placed                                119,920 (23,936 at the top, 23,996 in
                                            each bank)
Bank utilization at the start               46.6% in the outline kept from release 1.0
SLVT share                                  0% at both levels
==========================================  ==========================================

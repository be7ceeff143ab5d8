Release closure of both levels
==============================

A release run (``signoff run --release``) ignores every ``[[extra_bench]]``
and allows no pending row. The first release run of each level was made on
layouts that make built from commit ``1f3ec6f``, whose DEFs equal those of
the run record "make signoff from a clean checkout", with the outline goals
of the locked limits copied in. Only the verification changed after that, so the layouts
and their timing, drop and deck results below carry over to release 1.0.

First release runs
------------------

The bank's run (``build/signoff/rlp_bank_release``) failed on one check::

    FAIL  mutants      1 of 2 items passed, 1580 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL rlp_bank (not signed off): 28 passed; failed: mutants

The top's run (``build/signoff/ingham_rlp_release``) failed only because it
read the bank's failed run::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rlp_bank: build/signoff/rlp_bank_release/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ingham_rlp (not signed off): 29 passed; failed: levels

Every timing, drop, deck and function check passed at both levels, and both
outlines meet their goals: 8,636.6 um2 against 8,650 for the bank and
100,448 um2 against 100,500 for the top.

Function: the bank's mutant bar
-------------------------------

Cause. The bank's main bench was the top-level bench at ``dut.u_bank0``, and
the bank bench ran only as an extra bench, which a release does not count.
The top-level bench cannot reach a limiter idle for more than 2^16 ticks
(survivor 12), and it caught 25 of 30 bank mutants and 16 of 20 in control
logic.

Fix. ``rlp_bank_tb`` became the bank's main bench, with eight runs that take
under 2 s together. Its ``+test=workload`` repeats what bank 0 receives in
the top-level workload, and ``+test=retry`` and the extended ``one_macro``
and ``free_list`` runs catch what only the top bench caught before (see the
verification document, section Mutation check). A release refuses ``--only``,
so the groups were run alone on the same bench, which is the only bench a
release judges at this level.

=======================  =================  ====================  ========
Figure                   Release run        Own bench             Bar
                         (top bench)        (``bankbench_3``)
=======================  =================  ====================  ========
Mutants, all             25 of 30           26 of 30              26
Mutants, control         16 of 20           20 of 20              14
Lines covered            not a failure      99.37%                90%
Branches covered         not a failure      98.54%                90%
Gate simulation          24 of 24           16 of 16              all
Bank power, SS           36.34 mW           36.16 mW              none
=======================  =================  ====================  ========

The bank's power now comes from its own workload, 0.245 queries and 0.065
rate updates per cycle after 64 claims (``bankpower_1``). With the full rate
of ``one_macro`` as the activity the bank draws 37.65 mW
(``bank_fullrate``), 4% above the figure that the top's drop analysis takes
for every bank. The top's drop with the bank's new figure is given by the
release run below.

Function: top mutant 97
-----------------------

Mutant 97 (the event unit frees an in-flight slot while an event is in its
map lookup) survived the top's draw. It shows only after a claim on QP 2n,
two rate updates on 2n and a claim on 2n+1, back to back, when the slot
frees during the second claim's lookup and that claim's result is lost.
``+test=back_to_back`` now ends with six such rounds, one for each of slots 0
to 5. The mutant survived in ``build/signoff/top97_before`` and fails
``back_to_back`` in ``build/signoff/top97_after``::

    verdict tag 48 qp 7209 ... got eligible 1 retry 0, expected eligible 0 retry 4837..5141

The top's draw went from 16 to 17 of 20 in control logic and stays at 27 of
30. Slots 6 and 7 are not reached by these rounds.

Timing: the forwarded clock's early side
----------------------------------------

Flat timing gives ``core_clk_out`` 9.6 ps on its late side and 3.3 ps on
its early side at SS. The window is 40 ps each way of the top registers' mean
arrival, less 24 ps of setup and 8 ps of hold uncertainty, and the 5%
derates on the forwarded edge and on the reference register's clock take
about 20 ps more off each side at SS. That leaves 12.9 ps in all at SS, so
a centred edge would keep about 6.4 ps on each side.

The clock tree stage centres the edge by timing each pairing of feed net and
buffer size at placement parasitics, and kept BUFx6f on the net above the
nearest leaf with 3.1 ps on the worse side. A build in a scratch folder
tried the leaves of the four registers nearest the port and the nets above
them, 42 pairings in all. None did better than the kept one; the other
leaves near the notch lie on branches 10 to 70 ps away, and a size step on
one feed moves the edge by 5 ps or more, which is coarser than the 3 ps that
the edge is early. The layout was therefore left as it is, and the early
margin stays at 3.3 ps at SS (30.8 ps at FF).

Release run
-----------

The release run from a fresh clone of commit ``30e8a77`` (run record
"Release 1.0") said SIGNOFF PASS at both levels. Every margin of the earlier
layouts was kept, since the layouts did not change:

=============================  =============  =============
Figure                         First release  Release 1.0
=============================  =============  =============
Bank setup, func, SS           +15.8 ps       +15.8 ps
Bank hold, FF                  +8.1 ps        +8.1 ps
Top setup, func, SS            +34.0 ps       +34.0 ps
Top hold, FF                   +9.3 ps        +9.3 ps
Flat timing setup, func, SS    +8.3 ps        +8.3 ps
Forwarded clock, early, SS     +3.3 ps        +3.3 ps
Bank power                     36.34 mW       36.16 mW
Top power                      195.63 mW      194.92 mW
Top drop, VDD and VSS          1.38%, 0.96%   1.38%, 0.95%
Bank mutants                   25/30, 16/20   26/30, 20/20
Top mutants                    27/30, 16/20   27/30, 17/20
Bank verdict                   FAIL           PASS
Top verdict                    FAIL           PASS
=============================  =============  =============

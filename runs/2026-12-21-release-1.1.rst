Release 1.1
===========

Release 1.1 adds clock gates to both levels (the Clock gating section of the
specification, with its review in the design review), keeps the bank's
outline at release 1.0's, and writes hand-off SDCs that read without the
sign-off command. The figures below come from the sign-off runs that
recorded them in ``runs/signoff.csv`` (``make`` at ``THREADS=6`` and
``signoff run --record`` at each level, commit ``5640fdd``), and from the
project's own checks on the same layouts. The release run itself is at the
end.

Power
-----

The power check ran each level's bench workload on the final netlist at SS in
the functional mode, release 1.0's workloads and activity unchanged (the
benches are locked for this release). Every figure that includes the
fakeram and fakeregfile macros rests on their typical-only views and on the
specification's fixed macro figures (8 mW a bank, 20 mW for the map macros
and 4 mW for the PLL, added by sign-off), so it is an estimate.

=================================  ==============  ==============
rlp_bank, its own workload, SS     Release 1.0     Release 1.1
=================================  ==============  ==============
Power (target 27.0 mW)             36.16 mW        11.62 mW
Macros, of which 8.00 mW fixed     25.21 mW        9.64 mW
Sequential                         7.32 mW         0.87 mW
Clock tree                         3.10 mW         0.69 mW
Combinational                      0.54 mW         0.42 mW
Leakage                            0.77 mW         0.76 mW
Full rate of ``one_macro``         37.65 mW        22.59 mW
=================================  ==============  ==============

=================================  ==============  ==============
ingham_rlp, whole design, SS       Release 1.0     Release 1.1
=================================  ==============  ==============
Power (target 156.0 mW)            194.9 mW        87.75 mW
Macros (banks, map, PLL)           186.6 mW        80.63 mW
of which the four banks            144.6 mW        46.49 mW
Sequential, top's own              4.85 mW         3.93 mW
Clock tree, top's own              2.53 mW         2.26 mW
Combinational, top's own           0.95 mW         0.93 mW
Leakage                            4.90 mW         4.90 mW
=================================  ==============  ==============

The bank's saving is mostly in the macro views, which charge a clock pin on
every edge: the token read ports now clock only while an op or a refresh
waits, the write ports and the free list only on an access. The queue entries
and pipeline stages take the registers' share. A bank that carries the whole
single-QP stream draws nearly twice its workload figure, because every cycle
is then busy. The top's drop analysis takes 11.62 mW for every bank.

Gating and layout
-----------------

Counts come from ``scripts/gating_figures.py`` on the final netlists and
DEFs, slacks from the sign-off reports, and the flat and forwarded clock
figures from ``make ingham_rlp-checks``.

================================  ===================  ===================
rlp_bank                          Release 1.0          Release 1.1
================================  ===================  ===================
Registers behind a gate           0 of 5,615           5,222 of 5,615 (93.0%)
Clock gates                       0                    75 (58 entries, 12 stages, 5 ports)
SRAM clock pins behind a gate     0 of 5               5 of 5
Gate to its group's centre        -                    2.3 um mean, 11.5 um most
Clock tree buffers                287                  467
Cells synthesized, placed         24,275, 29,088       16,808, 24,030
Starting utilization              54.0%                46.6% (outline kept)
Setup, func, SS                   +15.8 ps             +22.4 ps
Hold, FF                          +8.1 ps              +8.1 ps
Static drop, VDD                  0.61%                0.23%
================================  ===================  ===================

================================  ===================  ===================
ingham_rlp                        Release 1.0          Release 1.1
================================  ===================  ===================
Top registers behind a gate       0 of 3,977           832 of 3,977 (20.9%)
All registers behind a gate       0 of 26,437          21,720 of 26,437 (82.2%)
Top clock gates                   0                    68 (64 buffer entries, 4 map ports)
Map SRAM clock pins behind gate   0 of 4               4 of 4
Gate to its group's centre        -                    1.1 um mean, 2.0 um most
Top clock tree buffers            215                  291
Cells placed, top and all         25,781, 142,133      24,771, 120,891
Setup, func, SS                   +34.0 ps             +3.2 ps
Hold, FF                          +9.3 ps              +8.5 ps
Flat setup, func, SS              +8.3 ps              +6.3 ps
Flat hold, func, FF               +8.4 ps              +8.0 ps
``core_clk_out`` late, early, SS  9.6, 3.3 ps          33.1, 33.2 ps
``core_clk_out`` late, early, FF  30.5, 30.8 ps        28.2, 23.0 ps
Static drop, VDD and VSS          1.38%, 0.95%         0.45%, 0.45%
VDDA drop, SS and FF (own check)  0.79%, 0.53%         0.79%, 0.53%
================================  ===================  ===================

Sign-off times every gate's enable against the gate's own clock pin, in
both modes at SS and FF (``timing/MODE/CORNER/sta.tsv`` of each run). The
worst enable slacks are:

===========  ========  ===========  ==========
Level        Gates     Setup, SS    Hold, FF
===========  ========  ===========  ==========
rlp_bank     75        +224.3 ps    +89.1 ps
ingham_rlp   68        +145.2 ps    +61.4 ps
===========  ========  ===========  ==========

The same figures hold in the shift mode for hold, and its setup has the shift
period to spare.

Margins
-------

The bank's setup margin grew and its hold margin is unchanged. At the top
three margins are smaller than in release 1.0:

* Setup, +34.0 to +3.2 ps (flat timing +8.3 to +6.3 ps). The worst path is
  of the same kind as before, the event unit's decoded op into a credit
  register (``decode_hit[3]`` to ``credit_available[1]``). Its logic now
  takes 732 ps, against 694 ps for release 1.0's worst path (``decode_hit[2]``
  to the allocator's free count), while the clock skew after the common-path
  credit is the same (24 ps against 25 ps). The top's synthesis reads the
  bank's timing views, and on the gated bank's views it mapped the credit
  counts into deeper logic (17,668 cells against 18,692). The repair first
  stopped at -26.8 ps, where a 1% gain of the period was priced at 1.3% to
  1.8% of area; the top now lets it spend up to 20% (commit ``8ae054c``).
* Hold, +9.3 to +8.5 ps. Both are set by the flow's hold repair at FF with its
  8 ps margin.
* The forwarded clock's FF margins, 30.5 and 30.8 ps to 28.2 and 23.0 ps. The
  tap is chosen for the best worse side at SS, which went from 3.3 ps to
  33.1 ps, because the macro gates now meet the registers' mean latency and
  the top's tree no longer reaches 128 ps later than release 1.0's
  (runs/2026-12-21-clock-gating.rst).

Function
--------

The locked benches pass at both levels, with release 1.0's figures (12,787
cycles at the top, 14-cycle latency, 89.4% in the one-macro case). The bank's
mutant draws meet their bars, 26 of 30 and 19 of 20. The top's draw over all
modules catches 24 of 30 against a bar of 26, and its control draw 17 of 20.
The survivors are listed with their reasons in the verification notes
(Release 1.1 draw), and the miss stands in ``signoff/pending``. A run of the
top's function checks with every sign-off time-out tripled (``patience = 3``,
not committed) gave the same draw and the same survivors: the proof behind
survivor 12 still ended undecided. The scan
shift simulation passes through all 4 + 16 chains with every gate opened by
``scan_en`` (chain lengths unchanged, 1,650 to 1,652), the four-state reset
simulation passes, and the placed bank netlist is equivalent to the RTL.

Hand-off SDCs
-------------

``make handoff-sdc-check`` on these layouts timed every hand-off SDC in the
plain timer and the sign-off constraints beside it: every port slack agreed
within 0.001 ps at both levels, in both modes, at SS, TT and FF. Its first run
printed ``nan`` as the largest gap of the shift mode at TT and FF, where
unconstrained pins have infinite slack under both; the check now counts equal
slacks as a match and any other infinite gap as a miss (``49309bc``).

Release run
-----------

``make signoff CPUS=0-13 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``
ran on a fresh clone of ``49309bc`` with an empty build folder and ended
after 68 minutes 44 seconds with exit 2. It rebuilt both levels from
synthesis to GDS, built the hand-off set, ran ``signoff run --release`` at
each level and ran every own check::

    SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ingham_rlp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

A release allows no open row, so the top's pending mutant row does not turn
its FAIL into OPEN. Both record checks passed, so every recorded figure came
back within 2% (they came back equal). The own checks all passed: flat timing
(``flat_timing: PASS``, the same table as above), the floorplan and scan
check, SLVT share, the PLL layout and pin timing, the VDDA drop (0.79% at SS,
0.53% at FF), the scan shift simulation of both levels, the four-state reset
simulation, the bank's equivalence check (exit 0), and the hand-off SDC check
(``check_handoff_sdc: PASS, 12 hand-off SDCs within 1 ps of sign-off``). The
hand-off set holds 41 files and its manifest.

Release 1.1 is therefore signed off for the bank alone. The top misses the
mutant bar of the bench that this release had to keep unchanged, and every
other bar and target is met.

Second release run
------------------

Between the two runs the shift constraints changed
(runs/2026-12-22-shift-constraints.rst). They held ``scan_en`` at 1 at the
port, and a clock gate whose test pin is held high passes no rising edge in
a plain timer. The first run's hand-off shift SDCs, read in ``sta``, clocked
393 of the bank's 5,615 registers and counted the port budgets from those
alone. ``scan_en`` is now held at the scan flops only (design review CG-9),
the hand-off set carries the sign-off runs' own parasitics, and the hand-off
check compares with the registers that the sign-off run itself counts from.
Both levels were built again.

A fresh clone of ``7dcf078`` with an empty build folder then ran the same
command in 63 minutes and exited with 2. The bank says SIGNOFF PASS at
release. The top passes every check but the mutant draw (24 of 30), and so
says SIGNOFF FAIL. Every own check passed, and the hand-off SDC check found
every port and register slack within 0.001 ps of the sign-off run's, counted
from the same registers. Release 1.1 was published with this run's figures,
which release 1.2 keeps:

==================================  ==================  ==================
Figure                              First run           Second run
==================================  ==================  ==================
Bank setup, func, SS                +22.4 ps            +21.8 ps
Bank hold, FF                       +8.1 ps             +7.6 ps
Bank cells, synthesized and placed  16,808 and 24,030   16,808 and 23,996
Top setup, func, SS                 +3.2 ps             +43.6 ps
Top hold, FF                        +8.5 ps             +8.4 ps
Top cells, synthesized and placed   17,668 and 24,771   17,666 and 23,936
Whole design power                  87.75 mW            87.61 mW
==================================  ==================  ==================

The top's synthesis reads the bank's timing views, and each time they
changed it mapped the event unit's credit paths differently, so the top's
setup margin moves by some 40 ps with small changes of the bank (+34.0 ps in
release 1.0). The bank's hold margin, 0.5 ps under release 1.0's +8.1 ps, is
set by the flow's 8 ps hold repair margin.

Summary as first published
--------------------------

The gates are instances of ``rlp_clock_gate``, added to the frozen RTL by
commits ``3742f51``, ``a0defbe``, ``ddb61c8`` and ``3d70c12`` and the fixes
after them, with release 1.0's power report as the reason. The hand-off SDCs
carry the clock arrivals as numbers. Four banks at the full single-QP rate
(22.59 mW each) would still draw less than release 1.0's four (144.6 mW).
The top's Liberty model has no arcs on clk_core, which starts at the PLL
inside the block (doc/integration.rst).

Release 1.7
===========

Release 1.7 mends two faults of the RTL, a fused query's retry formed at the
old rate in the bank and a core register read that returned 0 across a core
reset at the top, and two that a review of the second mend found. It copies
the locked cell figures again (24,000 a bank, 14,000 for the top's own
logic), lays out and signs off both levels again, and takes the ECO stages,
whose patches were made for release 1.6's layout, out of the full sign-off.

Faults and their mends
----------------------

A fused query's retry at the old rate (``e8c0d93``). Since release 1.6 the
bank's arbiter fuses a rate update with the head query on its limiter
whatever their ticks and gives the op the later tick. When the update's tick
is the later one, the update takes effect first, so the query's retry must be
formed at the new rate, but the pipeline formed every retry from the stored
rate. At one bank, limiter 14 at rate 355 with 43,155 tokens at tick 126, a
query of 5,551 bytes at tick 135 fused with an update to 2,840 at tick 138
gave retry 118, the deficit after the update's refill divided by the old
rate, against 15 to 17. The arbiter now marks such an op and the pipeline
forms the reciprocal, its exponent and the zero-rate flag from the update's
rate. The new bank run ``+test=fused_order`` sends ten fused pairs (update
first, query first, equal ticks, lower and higher new rates), and the
backlog checks of ``+test=one_macro`` at both levels now follow the stated
order instead of accepting either rate:

.. code-block:: text

   before: ERROR [fused_order] cycle 459: limiter 14 length 5551 (tokens 47415
           rate 2840): got eligible 0 retry 118, expected eligible 0 retry 15..17
   after:  40 verdicts as the model gives, BENCH PASS

A core register read across a core reset (``cdb1537``). The core's crossing
reset cleared the held answer two core edges after ``core_rst_n`` fell,
while the ring side learns of the reset up to three ring cycles later and
took the cleared answer meanwhile: data 0 without the error status. The
Gray counters had the same cause, a clear of several bits at once while the
ring side still sampled them. The ring half's crossing reset is now
synchronized back into the core domain (X13 in doc/cdc.rst) and clears the
answer, and each Gray register follows its count only while that reset is
asserted. The top's ``+test=core_reset`` now ends with core resets swept in
1 ns steps across reads of LINE_RATE, SCRATCH_CORE and VERDICTS, and a read
without the error status must return the value from before the reset or
the reset value:

.. code-block:: text

   before: ERROR [core_reset] cycle 106620 ...: read of LINE_RATE (10) with 1
           earlier core register access, core_rst_n falling 30.0 ns after its
           request byte: no error and data 0000, expected the error status,
           16b9 or 5000
   after:  the error status up to a fall at 29 ns, 5,817 after it, BENCH PASS

Review of the mend (``8982259``). A review of both mends against the
documents (design review rows R17-4 and R17-5) found that a lock drop shorter
than a ring cycle reset the core but could pass unseen through the plain
synchronizer of lock into the ring domain, so a Gray register kept its old
code while its count restarted at 0. Lock now also asserts a reset
synchronizer in the ring domain (X14), and the core's request receiver is
also held while X13 is asserted. A drop of 13 ns or less can still end the
core reset before X13 begins, and the request receiver can take the ring's
last request again; the initialization refuses it. The new own check ``make
crossing-reset-sim`` sweeps resets and lock drops of 1 ns to 1.1 us across
register accesses:

.. code-block:: text

   release 1.6's RTL: crossing_reset: FAIL core_rst_n low 40.0 ns at +30.1 ns,
       read LINE_RATE ...: read of LINE_RATE returned 0 without error, a value
       it never held (held 5817, 20480)
   cdb1537:           crossing_reset: FAIL lock low 3.0 ns at -9.8 ns, read
       LINE_RATE ..., after it: CLAIMS Gray register steps 000d -> 0001 (2 bits)
       while the ring side samples it
   release 1.7:       none in 11,652 cases, PASS

Locked limits. The locked cell figures now follow the requirements, 24,000
for a bank and 14,000 for the top's own logic. The size check holds the
synthesized netlists to 1.5 times those: the bank's 16,595 cells and the
top's 17,744 pass.

ECO stage. The patches of ``eco/`` were made for release 1.6's layout. On the
rehearsal of this release the bank's patch still passed its groups, while
the top's met the new crossings of the mended reset control (its
configuration lists the old ones), missed hold in shift by 11 ps at FF
(``event_valid`` into ``u_event_unit.ready``) and broke slew on 5 pins. No
layout of release 1.7 needs either patch, so ``make signoff`` no longer runs
the ECO stage. The scripts, patches and configurations stay in the tree and
run at ``83a969a``.

Layout
------

Both levels were laid out on the mended RTL with the floorplan, outline,
pins and macro places of release 1.6. The bank's first build, on the RTL of
``e8c0d93``, signed off at once (SIGNOFF PASS, +32.8 / +11.5 ps) and is the
release's layout. The top was built first on ``cdb1537``, where the
crossings check found the new reset path unlisted, and again after the
review's mend (``8982259``). A full ``make signoff`` on that RTL (at
``ef1f1af``) passed every check but the top's record, which still held
release 1.6's figures, and the ECO stage above. Later comment-only changes
of the RTL gave byte for byte the same final DEF and netlist at both
levels, and so did the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
     - Bar
   * - Bank setup, func, SS
     - +35.5 ps
     - +32.8 ps
     - +20 ps
   * - Bank hold, FF, func and shift
     - +4.1 ps (``scan_in[3]``)
     - +11.5 ps
     - +8 ps
   * - Top setup, func, SS
     - +89.5 ps
     - +86.9 ps
     - +30 ps
   * - Top hold, FF, func and shift
     - +12.3 ps
     - +12.0 ps
     - +8 ps
   * - Flat, func: setup at SS, hold at FF
     - +29.1, +11.3 ps
     - +26.6, +12.5 ps
     - 0
   * - Flat, shift: hold at SS and FF
     - +29.5, +11.3 ps
     - +33.0, +12.5 ps
     - 0
   * - ``core_clk_out`` skew to the port registers, SS; derate
     - -9.7 to +2.0 ps; 29.2 ps
     - -10.0 to +5.8 ps; 31.9 ps
     - inside the port paths
   * - Nets rerouted on the extracted layout
     - 1,636 for 889 cells (1,634 on them)
     - 1,513 for 766 cells (1,511 on them)
     - twice the nets on changed cells
   * - Bank power, SS, its workload
     - 11.46 mW
     - 11.52 mW
     - 27.0 mW
   * - Whole design power, SS
     - 87.50 mW
     - 87.55 mW
     - 156.0 mW
   * - Static IR, bank and top (VDD)
     - 0.24%, 0.50% (VSS 0.56%)
     - 0.22%, 0.50% (bank VSS 0.23%, top VSS 0.45%)
     - 1%, 2%
   * - SLVT share, bank and top
     - 2.1%, 7.0%
     - 2.2%, 4.5%
     - 28%
   * - Spare reach, bank and top
     - 22.7, 36.3 um
     - 21.9, 38.2 um
     - 30, 40 um
   * - Cells at synthesis (bank, top)
     - 16,601, 18,127
     - 16,595, 17,744
     - 36,000, 21,000 (1.5 x locked)
   * - Cells as placed (bank, top)
     - 120,201 (23,276, 27,097)
     - 120,947 (23,536, 26,803)
     - about 110,000
   * - Mutants, bank and top (all, control)
     - 26/30 19/20, 26/30 18/20
     - 26/30 19/20, 26/30 20/20
     - 26/30, 14/20

The bank met the release's 8 ps hold bar again (+11.5 ps at FF), where
release 1.6 kept +4.1 ps on ``scan_in[3]``. The bank now holds 18 spare
clusters (306 cells) against 20, since the clusters are placed in the space
that the design repair leaves, and its worst reach is 21.9 um.

Release run
-----------

A fresh clone of ``4d4c742`` with an empty build folder ran::

    make signoff CPUS=0-9 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

from 06:13 to 06:56 UTC on 2026-12-24 and exited 0. Both layouts are byte
for byte those that recorded ``runs/signoff.csv`` (the same ``final.def``
and ``final.v`` at both levels), and both record checks passed.

.. code-block:: text

   SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in the same run all passed: the bank's
equivalence, the spare checks of both levels (21.9 and 38.2 um), the
floorplan and scan check (the bank starts at 46.1%), the SLVT share (2.2%
and 4.5%), the PLL keep-out and pin timing, the four-state reset
simulation, the new crossing reset simulation (11,652 and 11,642 cases on
its two seeds, no failure), the scan shift simulation through every chain of
both levels, flat timing in both modes at SS and FF with the banks' macros
at 10% and the scheduler and event groups equal to the banks-as-macros run,
the VDDA drop (0.79% at SS, 0.53% at FF), and the hand-off set (41 files)
and its SDC check (12 SDCs within 1 ps of sign-off). CI (``.ci/run``)
passed on a clean clone of ``4d4c742`` with an empty HOME, 11 passed and 0
failed, beside the release run on other cores.

What was not run or did not pass
--------------------------------

* The ECO stage was not run on release 1.7's layout (above).
* The bank starts at 46.1% utilization against the requirements' 54%.
* After a lock drop of 13 ns or less the core's request receiver can take
  the ring's last request again before the ring crossing reset reaches the
  core; the initialization refuses it (R17-5).
* No bench run shows a torn Gray count, since a simulated flop never goes
  metastable; the crossing reset simulation checks that a Gray register
  changes one bit at a time while the ring side samples it.
* A trial stream at the top lost its one refresh slot 59 ticks after the
  multiple of 256; the cause was not looked into (top survivor 16).
* Unchanged: a claim's map write up to 21 cycles late behind seven other
  words (R16-5), the ready outputs across a PLL stop (R15-3), the PLL
  model's zero-width pulse (R15-4), the shift mode's mean reference (R15-2),
  the verdict merge's register place (R15-7), typical-only fakeram views,
  DRC on sampled windows, no clk_core arcs in the top's Liberty, and the
  mutant survivors of doc/verification.rst.

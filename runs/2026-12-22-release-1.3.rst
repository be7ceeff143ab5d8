Release 1.3
===========

Release 1.3 adds spare cells to both levels, an ECO stage to each, and the
control-queue wait to the interface's ordering window. The RTL and the
constraints are release 1.2's.

What changed
------------

* Spare clusters of 17 cells are placed with the logic of both levels, 23 in
  the bank (391 cells, 1.56% of its 25,040 placed cells) and 31 at the top
  (527 cells, 2.08% of 25,327). Every logic cell has a whole cluster within
  22.7 um in the bank (bound 30 um) and within 39.9 um at the top (bound
  40 um). The mix, ties, clock and reach are in the specification's
  physical design part, and the runs that chose them in
  runs/2026-12-22-spare-cells.rst.
* The bank's hold is repaired to 14 ps on the global routes (8 ps before),
  because detailed routing took 8 ps of it on the port paths.
* Each level has an ECO stage (``flow/<level>/eco.tcl``, ``make
  <level>-eco``) that patches the RTL change of ``eco/<level>/`` onto free
  spares of the routed release, and a sign-off configuration of its own
  (``signoff/<level>_eco.toml``) with ``[frozen]`` started from the release
  DEF. ``make signoff`` builds and judges both ECOs beside the levels.
* The interface states the query and event window with the wait in the
  bank's control queue, at most ``C = 800`` cycles, and gives each control
  op's free-list time as the RTL has it (a release holds the free list for
  11 cycles, not 3 or 4). The bank bench has a new run,
  ``+test=control_wait``, and the top's ``+test=backpressure`` ends with the
  same case. Both failed against the old window (doc/verification.rst) and
  pass against the stated one. Design review row DR-10 records the case.

Release run
-----------

A fresh clone of ``8775415`` with an empty build folder ran::

    make signoff CPUS=0-11 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

from 22:26 to TOP_END, beside a CI run on three other cores. The layouts are
byte-identical to the ones that recorded the figures beforehand (the same
inputs at six threads).

.. code-block:: text

   SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TOP_VERDICT

TOP_CHECKS

Figures
-------

Sign-off's own figures, from the release run. Release 1.2's are from its
release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Bank setup, func, SS
     - +21.8 ps
     - +13.6 ps
   * - Bank hold, FF
     - +7.6 ps
     - +11.7 ps
   * - Bank power, SS, its workload
     - 11.62 mW
     - 11.67 mW
   * - Bank cell area
     - 3,945.2 um2
     - 4,054.7 um2
   * - Top setup, func, SS
     - +43.6 ps
     - +18.7 ps
   * - Top hold, FF
     - +8.4 ps
     - +5.8 ps (shift), +8.8 ps (func)
   * - Whole design power, SS
     - 87.61 mW
     - 88.02 mW
   * - Top cell area
     - 3,448.0 um2
     - 3,594.9 um2
   * - Placed cells, top and four banks
     - 119,920
     - 125,487 (123,396 without spares)
TOP_FIGURES

Power stays well inside release 1.1's goals (156.0 mW for the whole design
and 27.0 mW a bank). Three margins of release 1.2 are not held:

* Bank setup, +13.6 ps against +21.8 ps. The flow's worst path runs from
  ``g_pipe[0].u_pipe.s2_elapsed[11]`` to ``s3_product_high[20]`` through the
  product adders, with its launch clock 33 ps after its capture clock
  (228.5 against 195.4 ps at SS). The 23 clusters moved the logic around
  them, and the clock tree with it. At a cover radius of 21 um (17
  clusters) the same flow kept +21.5 ps in its own report, but one repair
  buffer then stood 28.9 um from a cluster, too close to the 30 um bound.
* Top setup, +18.7 ps against +43.6 ps, on the port path from
  ``event_valid`` into ``u_event_unit.used[3]``. The top's synthesis reads
  the bank's timing views, and release 1.2 already noted that this margin
  moves by some 40 ps with small changes of the bank. The bank's views
  changed with its spares, and the top's synthesis went from 17,666 to
  17,760 cells.
* Top hold, +5.8 ps against +8.4 ps, on ``ring_in_data[1]`` into
  ``u_ring_unit.command_data[9]`` in the shift mode at FF. The func mode
  keeps +8.8 ps.

ECOs
----

TOP_ECO

What failed in the run
----------------------

The release run's scan shift simulation of the bank stopped with
``rlp_bank: 23 scan flops on no chain, first spare_00_flop``, and the top's
the same way, because the script did not yet know that the spare flops stay
off the chains. Commit ``ef4e51e`` makes it name the spare flops, fail if
one sits on a chain, and still fail on any other unchained scan flop. The
shift simulations were then run again on the release run's own netlists,
at ``ef4e51e`` in the same clone, and passed:

SHIFT_RERUN

No other file that the run reads changed, so the layouts and every other
verdict stand. The whole run was not repeated at ``ef4e51e`` in the time
given.

Not run or not judged
---------------------

* The ECO layouts were judged by the groups logic, layout, decks and timing.
  The function group was not run on them, because the benches check the
  unpatched interface (the bank's ``+test=stale`` expects eligible verdicts
  after an error, which the patch denies), and the project group (record,
  goals, levels) belongs to the release configuration.
* DRC covers the windows that sign-off samples (bank 36 of 98, top 206 of
  1,026).
* Figures that rest on the typical-only fakeram and fakeregfile views are
  estimates.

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

in 86 minutes, beside a CI run on three other cores. The call exits 2 because of the three own checks below that failed in it. The layouts are
byte-identical to the ones that recorded the figures beforehand (the same
inputs at six threads).

.. code-block:: text

   SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ingham_rlp_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Both levels say SIGNOFF PASS at release. The mutant draws are release 1.2's:
26 of 30 and 19 of 20 in control logic in the bank, 26 of 30 and 18 of 20 at
the top. The project's own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bank equivalence of the placed netlist, spare checks of both levels,
       floorplan and scan check, SLVT share, PLL keep-out and pin timing,
       VDDA drop (0.79% SS, 0.53% FF), four-state reset simulation, both ECO
       benches
     - pass
   * - Scan shift simulation, bank and top
     - fail in the run, pass after ``ef4e51e`` (below)
   * - Flat timing across both levels
     - func passes at SS and FF, and shift at FF. Shift at SS misses hold
       by 1.8 and 1.1 ps on two paths (below)
   * - Forwarded clock window, flat
     - SS 31.3 ps late and 34.5 ps early, FF 29.7 and 28.8 ps
   * - Hand-off set and its SDC check
     - built, and its check passes (12 hand-off SDCs within 1 ps of sign-off)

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
   * - Flat timing, func, SS
     - setup +16.4 ps, hold +24.3 ps
     - setup +6.9 ps, hold +29.5 ps
   * - Static IR, bank and top (VDD)
     - 0.23%, 0.54%
     - 0.28%, 0.64%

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

Both ECO stages ran on the release's own databases and both patched layouts
passed every check of the logic, layout, decks and timing groups, the frozen
check with base layers, pins, ports and outline unchanged among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Nets rerouted
     - Setup, SS, before and after
     - Hold, FF, after
   * - rlp_bank
     - 8 of cluster 05
     - 16
     - +13.6 and +7.3 ps
     - +11.7 ps
   * - ingham_rlp
     - 12 of clusters 03, 00 and 29
     - 26
     - +18.7 and +1.2 ps
     - +5.7 ps

The records are runs/2026-12-22-eco-rlp_bank.rst and
runs/2026-12-22-eco-ingham_rlp.rst.

What failed in the run
----------------------

The release run's scan shift simulation of the bank stopped with
``rlp_bank: 23 scan flops on no chain, first spare_00_flop``, and the top's
the same way, because the script did not yet know that the spare flops stay
off the chains. Commit ``ef4e51e`` makes it name the spare flops, fail if
one sits on a chain, and still fail on any other unchained scan flop. The
shift simulations were then run again on the release run's own netlists,
at ``ef4e51e`` in the same clone, and passed:

.. code-block:: text

   scan_shift: rlp_bank: 23 spare flops kept off the chains, with D, SI and SE tied low: spare_00_flop, ...
   scan_shift: chain  3 length 1404 inverting 0,  113 bits checked, 0 wrong, 0 early
   scan_shift: rlp_bank PASS
   scan_shift: ingham_rlp: 31 spare flops kept off the chains, with D, SI and SE tied low: spare_00_flop, ...
   scan_shift: chain 15 length 1652 inverting 0,  161 bits checked, 0 wrong, 0 early
   scan_shift: ingham_rlp PASS

The netlists were the release run's (``final.v`` of both levels, the same
SHA-256 as the run's).

No other file that the run reads changed, so the layouts and every other
verdict stand. The whole run was not repeated at ``ef4e51e`` in the time
given.

Flat timing across both levels missed hold in the shift mode at SS:

.. code-block:: text

   shift  ss          357.9       -1.8        0        2  MISS
   Startpoint: ring_in_data[1] (input port clocked by clk_test)
   Endpoint: u_ring_unit.command_data[9]$_SDFFE_PN0P_
    465.9  465.9   clock network delay (propagated)
    553.3  553.3   clock network delay (propagated)
            -1.8   slack (VIOLATED)

The input delay counts from the mean clock arrival over every register of
both levels (465.9 ps), and the ring unit's registers take ``clk_test``
87 ps after it. The top's own sign-off, which counts from the top's
registers, passes the same path with +5.7 ps at FF. The top's flow repairs
hold to 8 ps on its global routes, and its final report read +4.0 ps of
shift hold at SS. It stands in ``signoff/pending`` as
``flat_timing``. A fix is hold repair of the ring inputs in the shift mode
against the flat mean, or a spare buffer ahead of the two ring unit
registers as a metal-only ECO. Release 1.3 is therefore not signed off in
full: both levels pass sign-off, and one own check misses.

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

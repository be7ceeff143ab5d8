Release 1.4
===========

Release 1.4 closes the flat shift hold that kept release 1.3 from a full
sign-off and wins back the setup and hold margins that release 1.3 gave up,
each at its cause. It also runs the bank's control queue at the worst case
that ``C`` is derived from, and cuts the README to a hand-off page.

What changed
------------

* RTL (``4981f53``). The event unit counted its held events in a register of
  its own, which took ``event_valid`` through an adder with the launch, so
  the event port's setup path was as deep as synthesis mapped that adder.
  The count is now the queue count plus the port register's valid, which
  equal the old count in every cycle (both start at 0 and take the same
  steps), and ``event_valid`` only selects between two compares for
  ``ready``. The ports behave the same cycle for cycle and no interface
  figure moved. The top bench passes and the top's mutant draw is the same
  (26 of 30 and 18 of 20, survivors 2, 8, 12, 16, 106 and 109). The top's
  ECO patch was rebased on the new lines (``83416c1``).
* Threshold flavours (``1130908``). From the clock tree on, setup repair
  may swap a cell to its SLVT twin. Synthesis, scan and placement still map
  to LVT alone.
* Bank clock tree (``ff68693``). Each pipeline's six stage gates hang on one
  buffer of their own. Setup is repaired to 20 ps after the tree and 15 ps
  on the global routes.
* Top flow (``5a8edf4``, ``0ff1561``). Setup is repaired to 35 ps. Hold is
  repaired after the tree only where it misses, on the global routes to
  8 ps, and once more on the extracted layout, after a setup repair that
  moves no cell, to 8 ps beyond the flat check's reference. The forwarded
  clock is tuned against the eight registers nearest the mean. The event
  port registers and the event queue count are held in a box beside the
  event pins during placement. Spare clusters go in at a cover radius of
  33 um. Port buffers that repair took out are put back.
* Flat check (``2fd758a``). It reports each port group's worst slack and
  the gap between its reference and the top's own.
* Bank bench (``ac30712``). ``+test=control_worst`` builds the case ``C`` is
  derived from.
* README. A hand-off page; the release history moved into the release
  records.

Flat hold in shift
------------------

Release 1.3 missed hold by 1.8 ps in the flat check, in shift at SS, on
``ring_in_data[1]`` into ``u_ring_unit.command_data[9]``. Read in the top's
final layout, the ring registers took ``test_clk`` at 553 ps (late edge), the
core registers at 537 ps on average, and the flat reference at 466 ps (early
edge). Three things made up the 87 ps:

* the derates on two clock paths that share only the root buffer. In shift
  the tree builder balances the ring's small tree against the core tree with
  a branch of 13 buffers (350 ps at SS) between the ``test_clk`` root and
  the ring mux, which no core register shares;
* 16 ps of real skew, ring registers late;
* the gap between the references, 5.4 ps at the early edge. The flat check
  counts from all registers of both levels, the top's run from the top's
  alone.

The miss arose between global and detailed routing. Relative to the core
registers' mean, the ring registers moved from 19 ps early on the global
routes to 16 ps late on the extracted layout, and the path's hold went from
41.2 ps to 3.6 ps in the top's own timing, while the repair on the global
routes had aimed at 8 ps. The fix is made there: the route stage now repairs
hold on the extracted layout, in both modes at both corners, with the
ports' min delays moved by the gap to the flat check's reference, which the
route script measures from each bank view's mean register latency. The
specification's port budget references part gives the derivation.

The flat check of the release layout, per port group, against release 1.3
(the same script run on release 1.3's layouts):

.. list-table:: Flat slack by port group, ps (setup / hold)
   :header-rows: 1

   * - Group
     - func SS, 1.3
     - func SS, 1.4
     - func FF, 1.3
     - func FF, 1.4
     - shift SS, 1.3
     - shift SS, 1.4
     - shift FF, 1.3
     - shift FF, 1.4
   * - scheduler
     - 27.9 / 82.1
     - 42.5 / 73.6
     - 217.3 / 40.1
     - 226.9 / 37.3
     - 408.4 / 75.3
     - 332.5 / 68.2
     - 670.0 / 36.6
     - 628.4 / 34.1
   * - events
     - 24.9 / 75.6
     - 88.0 / 57.7
     - 175.1 / 38.1
     - 214.6 / 20.5
     - 438.7 / 68.9
     - 397.6 / 52.4
     - 689.9 / 34.6
     - 658.9 / 17.3
   * - ring
     - 5002.1 / 57.7
     - 4988.7 / 163.1
     - 5225.7 / 25.9
     - 5218.3 / 80.5
     - 357.9 / -1.8
     - 452.2 / 95.0
     - 642.8 / 1.7
     - 689.0 / 48.3
   * - PLL pins
     - 9681.0 / 84.6
     - 9685.7 / 82.9
     - 9771.8 / 17.3
     - 9776.6 / 16.4
     - 9681.0 / 84.6
     - 9685.7 / 82.9
     - 9771.8 / 17.3
     - 9776.6 / 16.4
   * - test and resets
     - 107.4 / 118.0
     - 117.0 / 145.7
     - 368.7 / 65.8
     - 369.7 / 74.5
     - 357.9 / 9.2
     - 332.5 / 85.5
     - 642.8 / 11.0
     - 628.4 / 42.6

The gap between the references in the release layout is 0.8 ps (func SS),
-2.3 ps (func FF), 2.6 ps (shift SS) and -1.5 ps (shift FF) by the flat
check, and the route script measured 5.2, -0.5, 6.6 and 0.1 ps for the same
cases from the banks' views. The flat check's worst func slack at SS is the
forwarded clock's window, 15.7 ps late and 17.0 ps early.

The new port group report was seen to fail: run on release 1.3's logs,
which have no port lines, it reports every group of every mode and corner
as ``MISS  scheduler in func at ss: not reported`` and the check fails.

Setup and hold margins
----------------------

Bank setup
~~~~~~~~~~

Release 1.3's worst bank path, ``g_pipe[0].u_pipe.s2_elapsed[11]`` to
``s3_product_high[20]``, was launched 33 ps after its capture in the report,
but the two registers' late latencies differ by under 2 ps (229.8 and
230.6 ps as group means at SS). The 33 ps are the derates and the early
and late slews on the clock paths below their common point: the launch and
capture registers sit behind different stage gates, fed from leaves that
part at the second level of the tree, so about 140 ps of each path was not
shared and the reconvergence credit was 12 ps. The spare clusters had moved
the stage registers and gates apart.

Each pipeline's stage gates now hang on one buffer of their own at the
gates' centre, fed from the net above the nearest leaf. The reconvergence
credit on the pipelines' worst paths is 17.8 ps in the release bank. With nothing else changed (LVT alone, the
release 1.3 margins), the flow's own setup went from +6.9 to +15.5 ps. The
worst path then launched from an ungated stage flag (``s2_kind``), whose
leaf is not on that branch. The setup repair also may now swap cells to
SLVT, which it used on 597 cells (2.5%), and aims at 20 ps after the tree
and 15 ps on the global routes. The bank's spare reach stays at 22.3 um.

.. list-table:: Bank trials, flow's own figures after detailed routing, ps
   :header-rows: 1

   * - Trial
     - Setup, SS
     - Hold, FF
     - SLVT
   * - release 1.3
     - +6.9
     - +11.9
     - 0
   * - SLVT repair and margins, no branch
     - +36.3
     - +9.3
     - 4.5%
   * - stage gate branch alone
     - +15.5
     - +12.4
     - 0
   * - both (release 1.4)
     - +27.6
     - +11.0
     - 2.5%

Top setup
~~~~~~~~~

In release 1.3 the worst top path ran from ``event_valid`` through four
buffers (100 ps of wire from the west pins to the event unit at x = 108 um),
then through an AND3, two AND2, a NAND2 and a full adder into
``u_event_unit.used[3]``: synthesis had folded the late ``event_valid``
into the count's adder. The same RTL had given +43.6 ps of top setup in
release 1.2 and +18.7 ps in release 1.3. The count register is gone (above), so ``event_valid``
now meets only the accept gate and a select between two compares, and the
event port registers stand beside their pins. The setup repair aims at
35 ps after the tree, on the global routes and on the extracted layout,
with SLVT cells where they help (1,362 cells, 5.1%).

Stability. The top was built again with the same sources on release 1.2's
bank views, built from ``27b10ed`` (their Liberty is byte for byte the one
that release 1.2's views script wrote; the mean latencies were added by
this release's script). The event port path's setup:

.. list-table:: Event port path, top's own timing at SS, ps
   :header-rows: 1

   * - Bank views
     - Reference clock
     - Pin to ``ready``
     - Capture clock
     - Slack
   * - release 1.4
     - 494.0
     - 200.3
     - 423.6
     - +88.9
   * - release 1.2
     - 503.4
     - 202.3
     - 438.3
     - +93.3

The build on release 1.2's views used a checkout of ``27b10ed`` built with
``make rlp_bank-views THREADS=6``. This release's ``flow/rlp_bank/views.tcl``
was run on that bank's final database at SS and FF to write the mean
latencies, and the Liberty it wrote equals release 1.2's byte for byte. The
bank folder was then put under ``build/rlp_bank`` of a checkout of
``0ff1561``, and ``make ingham_rlp-finish THREADS=6`` built the top.

The path moved by 4.4 ps, 2.0 ps of it in the path itself and the rest in
the clocks of the reference and ``ready``. Both builds took the same route:
two buffers from the pin, an AND3, an inverter, an OR4, an AND3 and an AND2.
The top's worst port path in the build on release 1.2's views was
``query_valid`` at +34.4 ps in the flow's own timing (+43.3 ps on the
release views).

Earlier trials of this release show how much the path moved while the
event port registers were still placed with the rest of the event unit or
padded by hold repair: 58.0 against 95.1 ps (registers with the unit, long
wire), 63.0 against 79.4 ps (registers at the pins, the ring domain held
in the foot as well) and 72.8 against 50.1 ps (registers at the pins, five
and six hold buffers on the path into ``input_valid``).

Hold
~~~~

Hold is repaired on the global routes to 14 ps in the bank and 8 ps at the
top, and at the top again on the extracted layout. Between the global
routes and the extracted layout the bank lost 3.0 ps at FF (14.0 to
11.0 ps in the flow's own report), which its 14 ps margin covers. The top
lost its margin on the ring inputs in shift, as above; the repair on the
extracted layout ends at 12.6 ps at FF in both modes in the flow's report.
The repair after the tree no longer pads hold beyond what misses: in a
trial with its former 10 ps margin, three hold buffers on ``query_valid``
took 69 ps of setup, and the extracted layout then had 59 ps of hold to
spare on every path from that pin.

The forwarded clock's window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of ``core_clk_out`` counts from the one register nearest the
mean arrival, and the derates it pays depend on how much clock path that
register shares with ``core_clk_out``. Across the trials of this release
the flow's window ranged from about 2 ps between its two sides (a reference
in the north of the spine) to over 60 ps (one in the south), with no source
change that moved it predictably. The flow now tunes the edge against the
eight registers nearest the mean. The release layout keeps 27.4 and 26.7 ps
in the flow's report and 15.7 and 17.0 ps at SS in the flat check, which
picks another register. This margin is not a controlled figure: a later
change anywhere in the top can move it by tens of ps either way.

Control queue at its worst case
-------------------------------

``+test=control_worst`` holds the top's 29 control credits, claims every
limiter, and keeps the control queue full of releases (the op with the
longest head time) behind one query per cycle on the measured op's macro,
over many refresh periods. The longest wait was 621 cycles, for a release
with 28 ops ahead of it, against ``C = 800`` and the derived 767. The
derivation charges every refresh 18 cycles; the runs cost 0 to 17. The
run and its weaknesses are in doc/verification.rst.

Release run
-----------

A fresh clone of ``a745b65`` with an empty build folder ran::

    make signoff CPUS=0-14 THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

from 04:28 to 05:35 UTC. The call exits 2, because the top ECO's sign-off
failed (below). Both layouts are byte for byte the ones that recorded the
figures beforehand (the same inputs at six threads).

.. code-block:: text

   SIGNOFF PASS rlp_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingham_rlp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL ingham_rlp_eco (not signed off): 21 passed; failed: slack; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bank equivalence of the placed netlist, spare checks of both levels,
       floorplan and scan check, SLVT share (2.5% and 5.1%), PLL keep-out
       and pin timing, four-state reset simulation
     - pass
   * - Scan shift simulation through every chain, bank and top
     - pass
   * - Flat timing across both levels
     - pass in both modes at SS and FF (worst func setup +15.7 ps at SS, on
       the forwarded clock's window; worst hold +11.0 ps at FF)
   * - VDDA drop
     - 0.79% at SS and 0.53% at FF
   * - Hand-off set and its SDC check
     - built, and its check passes
   * - ECO benches on the patched netlists, and failing on the release ones
     - pass, both levels

Both levels say SIGNOFF PASS at release, every own check passed in the same
run, and ``signoff/pending`` is empty. The mutant draws are release 1.3's
(26 of 30 and 19 of 20 in the bank, 26 of 30 and 18 of 20 at the top). The
top's ECO configuration failed its timing group, below.

Margins against releases 1.2 and 1.3
------------------------------------

Sign-off's figures from the release runs of each release (release 1.4's
from the run above). Flat figures are the project's flat check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Bar
   * - Bank setup, func, SS
     - +21.8 ps
     - +13.6 ps
     - +33.6 ps
     - +20 ps
   * - Bank hold, FF, func and shift
     - +7.6 ps
     - +11.7 ps
     - +10.4 ps
     - +8 ps
   * - Top setup, func, SS
     - +43.6 ps
     - +18.7 ps
     - +44.4 ps
     - +30 ps
   * - Top hold, FF, func and shift
     - +8.4 ps
     - +8.8 and +5.8 ps
     - +12.2 and +12.2 ps
     - +8 ps
   * - Top hold, TT (sign-off's lowest in 1.3)
     -
     - +5.7 ps
     - +18.0 ps
     -
   * - Flat timing, func, SS
     - setup +16.4, hold +24.3 ps
     - setup +6.9, hold +29.5 ps
     - setup +15.7, hold +17.0 ps
     - 0
   * - Flat timing, shift, SS
     -
     - hold -1.8 ps
     - setup +332.5, hold +29.3 ps
     - 0
   * - Flat timing, hold at FF
     -
     - +9.3 (func), +1.7 (shift) ps
     - +11.0 ps in both modes
     - 0
   * - Bank power, SS, its workload
     - 11.62 mW
     - 11.67 mW
     - 11.68 mW
     - 27.0 mW
   * - Whole design power, SS
     - 87.61 mW
     - 88.02 mW
     - 88.41 mW
     - 156.0 mW
   * - Static IR, bank and top (VDD)
     - 0.23%, 0.54%
     - 0.28%, 0.64%
     - 0.23%, 0.45%
     - 1%, 2%
   * - Cell area, bank and top
     - 3,945.2, 3,448.0 um2
     - 4,054.7, 3,594.9 um2
     - 3,958.7, 3,664.9 um2
     -
   * - Placed cells, top and four banks
     - 119,920
     - 125,487
     - 121,309
     -
   * - SLVT share, bank and top
     - 0, 0
     - 0, 0
     - 2.5%, 5.1%
     - 28%

Every bar of this release is met. The bank's hold fell from +11.7 to
+10.4 ps, inside the flow's 8 ps bar. Power rose by 0.4 mW with the SLVT
cells and stays well inside release 1.1's goals.

ECOs
----

Both ECO stages ran again on the release's own databases in the release
run.

* Bank: 8 spares and 17 nets, with 0 cells added, removed, resized or moved.
  ``SIGNOFF PARTIAL rlp_bank_eco``, 22 passed. Setup after the patch is
  +6.7 ps (+33.6 ps before), on ``g_pipe[1].u_pipe.s6_verdict`` into
  ``vrd_retry[0]``: the patch takes ``s6_verdict`` as a leaf, and the spare
  inputs and the wire to cluster 5 load that register's output, which also
  starts the retry paths. Hold +10.5 ps.
* Top: 16 spares and 32 nets, frozen check passed, but ``SIGNOFF FAIL
  ingham_rlp_eco`` on slack: ``event_valid`` to ``u_event_unit.ready``
  misses setup by 46.6 ps at SS. The patched cone of ``ready`` now holds
  the event count's adder (26 gates on 13 leaves, 14 mapped cells), because
  the count is formed from ``queue_count`` and ``input_valid`` instead of
  its own register. The patch script took the spares in name order, and the
  port path ran from the pin's buffer through ``spare_13_nand2_1`` (69, 103
  um), ``spare_10_oai21`` (29, 75 um) and ``spare_03_nor2_1`` (104, 75 um)
  into ``ready`` beside the pins (x < 21 um).

The fix came after the release run started (``23be26e``): the cells that a
timed port drives now take the nearest spares first. The release run was
not repeated. Run on the release databases at that commit (``make
ingham_rlp-eco ingham_rlp-eco-signoff ingham_rlp-eco-sim`` in a build whose
layouts equal the release's byte for byte), the same 16 spares are used but
the event path's three cells sit in cluster 10, and the flow's report of
the patched top keeps +27.4 ps of setup (the forwarded clock's window;
the data paths keep more). Its sign-off (``signoff/ingham_rlp_eco.toml``, the same
groups) passed slack there: setup +44.5 ps at SS, on ``query_valid`` as in
the release top, and hold +10.1 ps at FF.
Its size, structure, equivalence, placement, crossings, RTL, frozen, grid,
power, LVS, electrical, parasitics, slack, corners, macros, IR, clocks,
exceptions, SDC and routing checks passed; its DRC check had not finished
when this record was written, and its bench (``make ingham_rlp-eco-sim``)
had not run, so the fixed top ECO has no verdict yet.

Spares
------

The bank keeps 23 clusters (391 cells, 1.65% of its 23,697 placed cells)
with every logic cell within 22.3 um of a whole cluster, against 30 um. The
top now has 37 clusters (629 cells, 2.37% of 26,521) at a cover radius of
33 um, and its worst reach is 39.6 um, from a hold buffer beside the event
pins (``hold6502``, at x = 18.8 um) to cluster 10. The top's reach has no
room left: both at 35 um and at 33 um the worst cell was a hold buffer that
a repair after the clusters went in placed near the west edge, where the
event port registers now stand, and the margin to 40 um was 0.4 um. A
further cut of the radius would raise the share above 2.4%.

Not closed or not checked
-------------------------

* The top ECO failed its timing group in the release run. Its fix
  (``23be26e``) was run on the release databases only, and not through a
  whole release run; that run's DRC and bench were still to finish.
* The forwarded clock's window is counted from one register and moves by
  tens of ps with any change of the top (above). The release keeps 15.7 ps
  in the flat check at SS.
* The top's spare reach is 39.6 um against 40 um, and its share 2.37%.
* The bank's stage gate branch covers the gated stage registers. The
  pipelines' ungated stage flags stay on their own leaves, and the bank's
  worst path now launches from one of them.
* The repair on the extracted layout rerouted 26,484 nets of the top for
  635 changed cells, where the same step without the port buffers rerouted
  1,239 nets. Once the five port buffers are inserted, the pin lists that
  the step compares differ for nearly every net, for a reason not found.
  The layout passes the routing and DRC checks, so the wider reroute costs
  run time alone, but the step does not show which nets it really changed.
* Weak points of the worst-case control run (doc/verification.rst): the
  refreshes settle into a rhythm with the releases and never cost the full
  18 cycles, odd refreshes never wait for a slot, and the other bank runs
  still hold 16 control credits, not the top's 29.
* Earlier items remain: the top mutant survivors (2, 8, 12, 16, control
  106 and 109) and the bank's (8, 22, 24, 25, control 110), typical-only
  fakeram views with a 10% derate, sampled DRC windows, no clk_core arcs in
  the top's Liberty, and the ECO layouts judged by the logic, layout, decks
  and timing groups alone.
* Limits that misstate the requirements are unchanged: the locked cell
  figures (48,000 a bank, 28,000 the top) are twice the requirements'
  estimates, and the top's ``[power]`` table has no ``rlp_bank`` entry.

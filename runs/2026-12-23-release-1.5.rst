Release 1.5
===========

Release 1.5 times the scheduler and event ports against the forwarded clock
``core_clk_out`` instead of against one register near the mean clock
arrival, signs off both ECO configurations, and makes the repair on the
extracted layout reroute only what it changed. The RTL and the bank are
unchanged: the bank's layout is byte for byte release 1.4's.

What changed
------------

* Extracted-layout repair (``2ce342e``). The loop that puts back port
  buffers reused the name of the snapshot of every net's pins for its own
  load list. After the first buffer the snapshot was a one-element list,
  ``dict exists`` read 0 for every net, and every net was rerouted. The two
  have names of their own, and the step reports the nets it reroutes and how
  many of them touch a changed or added cell.
* Forwarded clock (``dfa023a``). The func constraints put a generated clock
  of clk_core on ``core_clk_out``, with clk_core's uncertainty, and count
  every query, verdict and event budget from it (the locked limits'
  ``against = "pin"``). The 40 ps window on ``core_clk_out``, its port entry
  in both sign-off configurations, the tuning of its buffer after the tree
  and the delay buffers after routing are gone. The tap is a fixed BUFx4 on
  the net above the nearest register's leaf. The route stage moves the min
  delays by the reference gap only for the scan ports in func and for every
  port in shift. The flat check reports the tap and times the top with the
  banks as macros as well, and the two slacks of the scheduler and event
  groups must agree within 5 ps.
* Documents (``6ac5451``). The specification's forwarded clock part, the
  interface's load, duty cycle and PLL-stop rules, the integration notes'
  rules for the receivers, the design review's rows of releases 1.3 and 1.4
  and of the review of this change, and the flat check in the verification
  notes.
* Record (``ec78feb``). ``runs/signoff.csv`` holds the top's figures of a
  run with ``--record`` on the release layout. The spare tables and the
  layout picture are drawn from the same layouts; the bank's spare table
  had still been drawn from a bank before release 1.4's clock tree change.

The forwarded clock
-------------------

In release 1.4 the port budgets of both interfaces counted from the
register nearest the mean clock arrival, and ``core_clk_out`` was held
within 40 ps of that register by output delays on the pin. Which register
was nearest the mean changed with every small change of the tree, and the
derate that the window paid depended on how much clock path that one
register shared with the pin, so its two sides moved between 2 and 60 ps
apart between builds. Now every scheduler and event path is timed from the
edge at the pin to its own register, so the skew to that register and the
derate on the clock path that the two do not share are inside each path,
with the reconvergence credit of the shared part.

The tap hangs on a ninth-level net at the notch corner. The port registers
part from it at different levels: the query inputs at the notch late, the
verdict merge's output registers (160 to 190 um north of the notch, beside
the reorder buffer) at the third level, the event unit at the fifth. The
flat check's tap report on the release layout:

.. code-block:: text

   forwarded clock and its tap, skew of each port register to core_clk_out in ps
     ss: core_clk_out rises at 437.6 to 494.0 ps through clkbuf_forward/Y
     ff: core_clk_out rises at 254.5 to 287.0 ps through clkbuf_forward/Y
     corner group              registers            skew         shared to   pessimism
     ss     scheduler_inputs         125    -1.2     5.8    180.1    422.0        37.7
     ss     scheduler_outputs         29    -0.7     5.7    180.1    275.9        37.7
     ss     event_inputs              34    -3.6    -1.4    275.9    275.9        24.3
     ss     event_outputs              2    -1.7     1.9    275.9    275.9        24.5
     ff     scheduler_inputs         125     0.1     5.9    103.4    244.0        21.6
     ff     scheduler_outputs         29     1.2     5.9    103.4    157.7        21.6
     ff     event_inputs              34     0.2     2.4    157.7    157.7        14.3
     ff     event_outputs              2     1.6     1.7    157.7    157.7        14.1

One path of each group, read in the timer's report at SS on the release
layout (the worst setup path of each), carries the pin's arrival through
the tree as its outside clock edge: 494.0 ps late for the inputs' launch and
437.6 ps early for the outputs' capture.

.. code-block:: text

   query_valid -> u_query_unit.next_seq[2]
      0.0    0.0   clock core_clk_out (rise edge)
    494.0  494.0   clock network delay (propagated)
    320.0  814.0 v input external delay
           122.5   slack (MET)
   u_verdict_merge.verdict_tag[1] -> verdict_tag[1]
    800.0  800.0   clock core_clk_out (rise edge)
    437.6 1237.6   clock network delay (propagated)
   -320.0  916.3   output external delay
           136.8   slack (MET)
   event_qp[11] -> u_event_unit.input_qp[11]
      0.0    0.0   clock core_clk_out (rise edge)
    494.0  494.0   clock network delay (propagated)
    400.0  894.0 v input external delay
           108.7   slack (MET)
   u_reset_control.u_core_reset_sync.hold_stage[1] -> event_ready
    800.0  800.0   clock core_clk_out (rise edge)
    437.6 1237.6   clock network delay (propagated)
   -400.0  847.1   output external delay
           143.8   slack (MET)

The whole top moved with it. The window had been a timed path of its own,
from the PLL's output to the pin, and synthesis had reported it as the
top's latest path (``FLOW-046`` named ``u_pll/clk_out`` to ``core_clk_out``
in release 1.4's builds). Without it synthesis reports a register path, the
flow's setup after the tree and before repair went from -127.8 ps (release
1.4's top) to -31.7 ps, and sign-off's from +44.4 to +111.1 ps. The top's
worst setup path is now an event input, ``event_qp[0]`` into
``u_event_unit.input_qp[0]``. The setup repair used SLVT on 11.9% of the
top's cells (5.1% in release 1.4), against the 28% limit.

Flat against the top's own. The flat check's run with the banks as macros
gives the same slack to 0.1 ps on both groups at both corners. The top's
sign-off, on its own extraction, reads within 3.0 ps of the flat check:

.. list-table:: Scheduler and event groups, worst slack, ps
   :header-rows: 1

   * - Group, figure
     - Flat check
     - Top's sign-off
   * - scheduler, setup at SS
     - +122.5
     - +122.1
   * - scheduler, hold at FF
     - +59.9
     - +56.9
   * - events, setup at SS
     - +108.7
     - +111.1
   * - events, hold at FF
     - +49.5
     - +48.8

.. code-block:: text

   pin-timed groups, flat against the banks as macros, worst slack in ps
     group      mode   corner      setup        own       hold        own
     scheduler  func   ss          122.5      122.5      122.6      122.6  ok
     scheduler  func   ff          259.4      259.4       59.9       59.9  ok
     events     func   ss          108.7      108.7       92.6       92.6  ok
     events     func   ff          238.0      238.0       49.5       49.5  ok

Stability. The top was built again with the same sources on release 1.2's
bank views (the bank folder of release 1.4's stability build, made from
``27b10ed``), with ``make ingham_rlp-gds THREADS=6`` and the flat check on
that layout:

.. list-table:: Scheduler and event groups, flat check, ps
   :header-rows: 1

   * - Group, figure
     - Release 1.5 bank views
     - Release 1.2 bank views
     - Moved
   * - scheduler, setup at SS
     - +122.5
     - +113.5
     - 9.0
   * - scheduler, hold at FF
     - +59.9
     - +54.3
     - 5.6
   * - events, setup at SS
     - +108.7
     - +116.5
     - 7.8
   * - events, hold at FF
     - +49.5
     - +52.6
     - 3.1

Each moved by less than 10 ps. The worst scheduler setup path differs
between the two builds (``query_valid`` to ``next_seq[2]`` against
``verdict_ready`` to ``verdict_retry[6]``), because the top's synthesis reads
the bank's views and maps differently. The tap moved with the tree: on the
release 1.2 views the event unit parts from the pin at 312 ps instead of
276 ps at SS, and its skew is -10.2 to -4.1 ps.

The change was reviewed against the requirements by working cases through a
trial of it (doc/design_review.rst, R15-1 to R15-8). The block's own timing
held in every case. The findings were in what the documents told an
integrator (the pin's load, the receivers' hold, the PLL stop) and are fixed
there. Not changed in this release: the shift mode keeps its mean reference
(its hold is 12.8 to 29.1 ps below func on these inputs, so it sets their
hold buffers), the verdict merge's registers keep their place, and the
ready outputs' behaviour across a PLL stop is documented but not changed in
RTL.

The extracted-layout repair
---------------------------

.. code-block:: text

   route: repair on the extracted layout changed or added 791 cells, 732 of them new
   route: 1431 nets to route again, 1429 of them on changed or added cells

Release 1.4 rerouted 26,484 nets for 635 changed cells. The two extra nets
are the supplies, which have no signal wire to destroy. On release 1.4's own
databases the fixed step selected 1,249 nets for 635 cells (1,245 on them).

ECOs
----

Both patches are the ones of release 1.4. The bank's changes
``vrd_eligible`` and adds ``error_seen``, the top's changes the event
unit's ``ready`` and adds ``init_settled``. The top patch's 14 cells took
16 spares, the cells behind timed ports first and from the nearest
cluster, and 32 nets were routed again.

.. list-table:: ECO sign-off in the release run (``--only`` logic, layout, decks and timing groups)
   :header-rows: 1

   * - Patch
     - Release 1.4
     - Release 1.5
   * - bank: spares, nets routed again
     - 8, 17
     - 8, 17
   * - bank: setup, hold
     - +6.7 ps, +10.5 ps
     - +6.7 ps, +10.5 ps
   * - bank: verdict
     - PARTIAL, 22 passed
     - PARTIAL, 22 passed
   * - top: spares, nets routed again
     - 16, 32
     - 16, 32
   * - top: setup, hold
     - -46.6 ps, +12.2 ps
     - +65.9 ps, +7.1 ps
   * - top: verdict
     - FAIL on slack, 21 passed
     - PARTIAL, 22 passed

The bank patch keeps +6.7 ps of setup, on ``g_pipe[1].u_pipe.s6_verdict`` to
``vrd_retry[0]``: the patch's cone reads ``s6_verdict``, so its spare gates
add load and wire to that net. The bank's layout and patch are release
1.4's, so the figure is the same. The top patch's setup is +65.9 ps at SS.
Its hold at FF is +7.1 ps in shift, on ``core_rst_n`` into
``u_reset_control.u_core_reset_sync.release_stage[0]``, where the release
top's worst hold is +12.2 ps. The 8 ps hold bar binds the release layouts,
and the ECO groups pass. Both ECO benches pass on the patched netlists and fail on
the release ones (``eco_sim: ... the bench tells this netlist from the
patched one``).

Release run
-----------

A fresh clone of ``ec78feb`` with an empty build folder ran::

    make signoff CPUS=0-11 THREADS=6 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release

from 08:29 to 09:47 UTC and exited 0. Both layouts are byte for byte those
that recorded ``runs/signoff.csv`` and that gave the figures of this record
and of the documents (the same ``final.def`` and ``final.v`` at both
levels).

.. code-block:: text

   SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ingham_rlp_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bank equivalence of the placed netlist, spare checks of both levels
       (reach 22.3 and 35.4 um), floorplan and scan check, SLVT share (2.5%
       and 11.9%), PLL keep-out and pin timing, four-state reset simulation
     - pass
   * - Scan shift simulation through every chain, bank and top
     - pass
   * - Flat timing across both levels, with the banks as macros for the
       scheduler and event groups
     - pass in both modes at SS and FF, the two agreeing within 0.1 ps
   * - VDDA drop
     - 0.79% at SS and 0.53% at FF
   * - Hand-off set (41 files) and its SDC check
     - built, and its check passes (12 SDCs within 1 ps of sign-off)
   * - ECO benches on the patched netlists, and failing on the release ones
     - pass, both levels

``signoff/pending`` is empty. The mutant draws are release 1.4's (26 of 30
and 19 of 20 in the bank, 26 of 30 and 18 of 20 at the top), since no RTL
or bench changed.

Margins against release 1.4
---------------------------

Sign-off's figures from the release runs (release 1.5's from the run
above). Flat figures are the project's flat check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Bar
   * - Bank setup, func, SS
     - +33.6 ps
     - +33.6 ps
     - +20 ps
   * - Bank hold, FF, func and shift
     - +10.4 ps
     - +10.4 ps
     - +8 ps
   * - Top setup, func, SS
     - +44.4 ps
     - +111.1 ps
     - +30 ps
   * - Top hold, FF, func and shift
     - +12.2 and +12.2 ps
     - +12.2 and +12.2 ps
     - +8 ps
   * - Top hold, TT
     - +18.0 ps
     - +19.3 ps
     -
   * - Flat, func, SS: setup, hold
     - +15.7 (the window), +17.0 ps
     - +27.6 (inside a bank), +29.3 ps
     - 0
   * - Flat, shift, SS: setup, hold
     - +332.5, +29.3 ps
     - +433.2, +29.3 ps
     - 0
   * - Flat, hold at FF, both modes
     - +11.0 ps
     - +11.0 ps
     - 0
   * - Flat scheduler, func SS / FF (setup / hold)
     - 42.5 / 73.6, 226.9 / 37.3
     - 122.5 / 122.6, 259.4 / 59.9
     - 0
   * - Flat events, func SS / FF
     - 88.0 / 57.7, 214.6 / 20.5
     - 108.7 / 92.6, 238.0 / 49.5
     - 0
   * - Flat scheduler, shift SS / FF
     - 332.5 / 68.2, 628.4 / 34.1
     - 518.5 / 85.8, 726.7 / 39.0
     - 0
   * - Flat events, shift SS / FF
     - 397.6 / 52.4, 658.9 / 17.3
     - 532.7 / 79.4, 728.5 / 31.9
     - 0
   * - Flat ring, func SS / FF
     - 4988.7 / 163.1, 5218.3 / 80.5
     - 4987.0 / 158.5, 5217.9 / 77.7
     - 0
   * - Flat ring, shift SS / FF
     - 452.2 / 95.0, 689.0 / 48.3
     - 433.2 / 106.5, 681.4 / 52.5
     - 0
   * - Flat PLL pins, SS / FF
     - 9685.7 / 82.9, 9776.6 / 16.4
     - 9670.1 / 86.6, 9766.5 / 19.2
     - 0
   * - Flat test and resets, func SS / FF
     - 117.0 / 145.7, 369.7 / 74.5
     - 166.5 / 138.1, 405.9 / 79.4
     - 0
   * - Flat test and resets, shift SS / FF
     - 332.5 / 85.5, 628.4 / 42.6
     - 433.2 / 79.1, 681.4 / 40.1
     - 0
   * - ``core_clk_out`` window (flat, SS)
     - 15.7 late, 17.0 early
     - none, timed in every port path
     -
   * - Bank ECO setup, hold
     - +6.7, +10.5 ps
     - +6.7, +10.5 ps
     - groups pass
   * - Top ECO setup, hold
     - -46.6, +12.2 ps
     - +65.9, +7.1 ps
     - groups pass
   * - Nets rerouted on the extracted layout
     - 26,484 for 635 cells
     - 1,431 for 791 cells (1,429 on them)
     - twice the nets on changed cells
   * - Bank power, SS, its workload
     - 11.68 mW
     - 11.68 mW
     - 27.0 mW
   * - Whole design power, SS
     - 88.41 mW
     - 88.52 mW
     - 156.0 mW
   * - Static IR, bank and top (VDD)
     - 0.23%, 0.45%
     - 0.23%, 0.45% (VSS 0.50%)
     - 1%, 2%
   * - SLVT share, bank and top
     - 2.5%, 5.1%
     - 2.5%, 11.9%
     - 28%
   * - Spare reach, bank and top
     - 22.3, 39.6 um
     - 22.3, 35.4 um
     - 30, 40 um
   * - Cells as placed
     - 121,309
     - 121,177
     - about 110,000

What was not run or did not pass
--------------------------------

* The ready outputs across a PLL stop (R15-3) are documented, not changed,
  and no bench run stops the PLL in mid-traffic. The PLL model's
  zero-width pulse on a stop in a low phase (R15-4) is unchanged.
* The shift mode keeps the mean reference for the scheduler and event
  ports (R15-2), and the verdict merge's registers keep their place
  (R15-7).
* The top ECO's hold is +7.1 ps, under the release's 8 ps bar.
* As in release 1.4: typical-only fakeram views, DRC on sampled windows
  (bank 36 of 98, top 206 of 1,026), no clk_core arcs in the top's
  Liberty, the mutant survivors of doc/verification.rst.

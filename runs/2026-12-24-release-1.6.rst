Release 1.6
===========

Release 1.6 mends two faults of the RTL, one in the top's event unit and one
in the bank's refresh, and two that a review of the mend found in the
bank's arbiter. It times the banks' typical-only macros at 10% in the flat
check, bounds the bank's utilization at the start from below, and lays out
and signs off both levels again. The interface was also read point by point
against the RTL and corrected where it left a gap or was wrong.

Faults and their mends
----------------------

Map writes starved by the in-flight table (``56b6564``). The event unit
wrote the dirty words of its table lowest slot first, and a write can start
only once per event when the event port is saturated. Each claim and each
release needs one write, so the backlog never drained, and the low slots,
reused by every release, took every write. A claim result in a higher slot
stayed unwritten for as long as releases followed. The top bench's
``+test=claims`` now ends with 120 claims offered every cycle and 330
releases of other QPs behind them, and queries the last four claimed QPs a
widened window later, while the releases still run:

.. code-block:: text

   before: ERROR [claims] cycle 17694 ...: query on qp 116 claimed at rate 1500,
           874 cycles after its acceptance with releases still offered:
           got eligible 1 retry 0, expected eligible 0 retry 120..129
   after:  BENCH PASS

The table now writes its dirty words in turn from the slot after the one
written last, so each waits for at most seven other writes (21 cycles when
events arrive at their full rate).

Refresh taking query slots (``56b6564``). Refresh visited one limiter every
64 cycles and, without a borrowed read, took a query slot at every visit to
the stream's macro. A stream at one query per cycle over eight limiters of
one token macro gave 0.992 verdicts per cycle. Refresh now visits one
limiter each time the tick passes a multiple of 256, so each limiter once
every 2^16 ticks, and a visit whose borrowed read shows fewer than 2^15
ticks since the last refill is skipped. The new bank run
``+test=stream_refresh`` drives 24,000 cycles of that stream at the top's
tick rate and allows one lost slot per multiple of 256 that the tick
passes, plus one:

.. code-block:: text

   before: ERROR [stream_refresh] cycle 25078: 188 query slots lost in 1500
           ticks of a gapless stream, refresh may take one every 256 ticks (6)
   after:  3 slots lost, 0.9999 verdicts per cycle, BENCH PASS

Review of the mend (``d3f4260``). A review of the new refresh and write
order against the requirements and the specification alone (the design
review's R16 rows) found three major faults:

* A gapless stream on one limiter loses a slot to each refresh op of an
  idle limiter on its macro. Once the query queue's backlog spanned a tick
  boundary by more than 8 cycles, an update stamped after the head query
  was no longer fused and took a slot itself, and the bank settled near 14
  or 15 verdicts in 16. This was so from release 1.0. Every update on the
  head query's limiter is now fused, and the fused op refills at the old
  rate to the later of the two ticks, the update-first result that the
  query/event window allows. The bank run ``+test=one_macro`` now builds a
  backlog of 16 queries behind a stream on one limiter with its own updates:
  before the mend ``93.8% verdicts on limiter 4 with its own updates behind
  a backlog of 25 queries``, after it 1,500 verdicts in 1,500 cycles.
* A refresh op refilled to 64 ticks before the tick. At one tick a cycle, as
  most bank bench runs drive the tick, a control op can wait 605 cycles, so
  a refresh could overtake a queued update on its limiter. The slack is now
  4,096 ticks. The bank run ``+test=refresh_follow`` holds an update on
  limiter 20 past its refresh visit: before the mend ``got eligible 1 retry
  0, expected eligible 0 retry 65535..65535``, after it as the model gives.
* A claim's map write can wait up to 21 cycles behind seven other words and
  land past ``W``. No write order avoids it, since one word is written per
  event started, and the interface now widens the claim's map write by
  those 21 cycles.

Flat timing at 10% on the banks' macros (``a4cba36``). The flat check linked
each bank's own netlist but read only the top's constraints, which derate
only the map macros by 10%. It now sets 10% on the banks' fakeregfile and
fakeram macros and fails if it finds neither. On the first trial layout the
worst func slacks did not move (+35.4 ps at SS, on a path inside a bank
without a macro); on the release layout func at SS is +29.1 ps.

Utilization at the start (``576e009``). The floorplan check now sums the
synthesized netlist's cells and macros over the bank's core and fails
below 46.0%. The bank starts at 46.1%: the outline was frozen at 54% on
release 1.0's netlist and is handed off, and meeting the requirements' 54%
needs a smaller bank and a new top floorplan. The README lists it as a
miss. The check was seen to fail on a netlist cut short (33.4%) and on a
missing one.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL, bank hold margin at global route
     - Bank hold buffers at route, cells
     - Bank sign-off setup / hold
   * - 1
     - ``56b6564``, 14 ps
     - 882, 23,212
     - +41.4 / +7.6 ps (scan_in[1] into a chain's first flop)
   * - 2
     - ``56b6564``, 17 ps
     - 1,851, 24,181
     - not run to the end (RTL changed)
   * - 3
     - ``d3f4260``, 17 ps
     - 3,433, 25,943
     - +44.9 / +13.7 ps
   * - 4
     - ``d3f4260``, 15 ps
     - 2,203, 24,713
     - +45.2 / +13.1 ps
   * - 5
     - ``d3f4260``, 14 ps
     - 1,824, 24,334
     - +45.0 / +11.2 ps (recorded at ``822cf75``)
   * - 6 (release)
     - ``d3f4260``, 14 ps, spares after the design repair (``70f2455``)
     - 795, 23,276
     - +35.5 / +4.1 ps (``scan_in[3]``)

The first trial kept 0.4 ps less hold than the release's 8 ps bar, so the
route stage's margin was raised to 17 ps (``06f48ac``). On the mended RTL
14 ps already keeps +11.2 ps, and 15 or 17 ps only added hold buffers, so
the margin went back to 14 ps (``4e745b9``). The new RTL needs about 940
more hold buffers than the first trial at the same margin: the tree leaves
more register pairs near zero hold after it (7.1 ps against 9.8 ps at FF).
Trial 5 was recorded and its release run started from ``822cf75``, and its
bank said SIGNOFF PASS at release. CI on the same commit then failed the
bank's spare check on the placed DEF: a buffer of the design repair on
``scan_in[3]``, whose net runs from the pin at the south-east corner to its
chain's first flop about 144 um away, lay 37.1 um from the nearest whole
cluster. The clusters had been placed on the logic of the first global
placement, before that repair. The release run was stopped, and the bank
now places its clusters after the design repair (``70f2455``); its reach is
22.7 um. That layout, trial 6, is the release. Its bank keeps +4.1 ps of
hold at FF, on the same ``scan_in[3]`` port path into the chain's first
flop, which loses about 10 ps from the global routes to the extracted
layout. That is under the release's 8 ps bar and is listed below; sign-off
passes, and the flat check, which times the path through the top's chain,
keeps +11.3 ps.

The first trial of the top also showed the top flow stopping in detailed
routing with ``DRT-0073`` on the PLL's pins, because it had been built on
the provisional bank abstract (a die of 270.2 x 378.5 um, off the PLL's
track grid); built on the bank's own views, as ``make signoff`` orders it,
it routed.

Margins against release 1.5
---------------------------

Sign-off's figures from the runs with ``--record`` on the release layout,
which the release run compares within 2%. Flat figures are the project's
flat check on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Bar
   * - Bank setup, func, SS
     - +33.6 ps
     - +35.5 ps
     - +20 ps
   * - Bank hold, FF, func and shift
     - +10.4 ps
     - +4.1 ps (``scan_in[3]``)
     - +8 ps
   * - Top setup, func, SS
     - +111.1 ps
     - +89.5 ps
     - +30 ps
   * - Top hold, FF, func and shift
     - +12.2 ps
     - +12.3 ps
     - +8 ps
   * - Flat, func: setup at SS, hold at FF
     - +27.6, +11.0 ps
     - +29.1, +11.3 ps
     - 0
   * - Flat, shift: hold at SS and FF
     - +29.3, +11.0 ps
     - +29.5, +11.3 ps
     - 0
   * - Flat scheduler, func SS / FF (setup / hold)
     - 122.5 / 122.6, 259.4 / 59.9
     - 89.6 / 132.1, 240.9 / 63.8
     - 0
   * - Flat events, func SS / FF
     - 108.7 / 92.6, 238.0 / 49.5
     - 91.2 / 95.7, 225.0 / 49.4
     - 0
   * - ``core_clk_out`` skew to the port registers, SS; derate
     - -3.6 to +5.9 ps; 37.7 ps
     - -9.7 to +2.0 ps; 29.2 ps
     - inside the port paths
   * - Bank ECO setup, hold
     - +6.7, +10.5 ps
     - +11.1, +4.6 ps
     - groups pass
   * - Top ECO setup, hold
     - +65.9, +7.1 ps
     - +39.2, +3.4 ps; slew fails on 5 pins
     - groups pass
   * - Nets rerouted on the extracted layout
     - 1,431 for 791 cells
     - 1,636 for 889 cells (1,634 on them)
     - twice the nets on changed cells
   * - Bank power, SS, its workload
     - 11.68 mW
     - 11.46 mW
     - 27.0 mW
   * - Whole design power, SS
     - 88.52 mW
     - 87.50 mW
     - 156.0 mW
   * - Static IR, bank and top (VDD)
     - 0.23%, 0.45%
     - 0.24%, 0.50% (VSS 0.56%)
     - 1%, 2%
   * - SLVT share, bank and top
     - 2.5%, 11.9%
     - 2.1%, 7.0%
     - 28%
   * - Spare reach, bank and top
     - 22.3, 35.4 um
     - 22.7, 36.3 um
     - 30, 40 um
   * - Cells as placed (bank, top)
     - 121,177 (23,697, 26,389)
     - 120,201 (23,276, 27,097)
     - about 110,000

The top's setup fell from +111.1 to +89.5 ps and its repair used less SLVT
(7.0% of its cells against 11.9%), and the top's synthesis gave 18,127
cells against 17,900. Both ECO patches
are the ones of release 1.5; each took the same spares and rerouted the
same nets (bank 17 nets, top 32 nets). On trial 5 both ECO configurations
passed their groups (bank +35.4 / +11.3 ps, top +28.1 / +11.8 ps). On the
release layout the bank ECO passes, and the top ECO fails its electrical
group: 5 pins of the patched nets see up to 355 ps of slew at SS against
320 ps (``spare_10_nor2_1/A``, ``load_slew757/A``), since its spare gates
hang on long nets and the ECO stage does not repair slew. Its timing groups
pass (+39.2 ps setup, +3.4 ps hold).

Release run
-----------

A fresh clone of ``83a969a`` with an empty build folder ran::

    make signoff CPUS=0-9 THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

from 01:37 to 02:26 UTC on 2026-12-24 and exited 2, on the top ECO's
sign-off alone. Both layouts are byte for byte those that recorded
``runs/signoff.csv`` (the same ``final.def`` and ``final.v`` at both
levels), and both record checks passed.

.. code-block:: text

   SIGNOFF PASS rlp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingham_rlp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: ...
   SIGNOFF FAIL ingham_rlp_eco (not signed off): 21 passed; failed: electrical; not applicable: antenna; not run: ...

The project's own checks in the same run all passed: the bank's
equivalence, the spare checks of both levels (22.7 and 36.3 um), the
floorplan and scan check with the new lower bound on the bank's
utilization at the start, the SLVT share (2.1% and 7.0%), the PLL keep-out
and pin timing, the four-state reset simulation, the scan shift simulation
through every chain of both levels, flat timing in both modes at SS and FF
with the banks' macros at 10% and the scheduler and event groups agreeing
with the banks-as-macros run, the VDDA drop (0.79% at SS, 0.53% at FF), the
hand-off set (41 files) and its SDC check (12 SDCs within 1 ps of
sign-off), and both ECO benches on the patched netlists. The mutant draws
are bank 26 of 30 and 19 of 20, top 26 of 30 and 18 of 20. CI
(``.ci/run``) passed on a clean clone of ``65f91d2`` with an empty HOME,
10 passed and 0 failed; the commits after it change only documents and
records.

What was not run or did not pass
--------------------------------

* The bank's hold at FF is +4.1 ps on ``scan_in[3]`` into its chain's first
  flop in func mode, under the 8 ps bar. The bank's own view sessions, which
  leave out the pins' driving cell, read -4.2 ps on it.
* The bank starts at 46.1% utilization against the requirements' 54%.
* The top ECO fails slew on 5 pins (355 ps against 320 ps at SS).
* A core register read whose ``core_rst_n`` falls 7 to 26 ns after the core
  answered returns 0 without error (R16-10); documented, RTL unchanged.
* Unchanged: the ready outputs across a PLL stop (R15-3), the PLL model's
  zero-width pulse (R15-4), the shift mode's mean reference (R15-2), the
  verdict merge's register place (R15-7), typical-only fakeram views, DRC on
  sampled windows, no clk_core arcs in the top's Liberty, and the mutant
  survivors of doc/verification.rst.

Verification
============

Ingham-RLP is verified at its ports by two self-checking testbenches and a
reference model, all written from the interface specification
(``doc/interface.rst``). Each level is signed off on its own bench. The
top-level testbench ``ingham_rlp_tb`` checks every verdict and register read
of the whole pool. The bank testbench ``rlp_bank_tb`` drives ``rlp_bank``
alone, with the tick as an input, which also reaches the long idle periods
that the top cannot. Neither bench looks inside the design.

Top-level testbench
-------------------

The bench drives ``ref_clk`` at ``+period_ns`` (6.4 ns), ``ring_clk`` and
``test_clk`` at 10 ns, and works on ``core_clk_out``. Every run starts from
both resets, waits for ``query_ready``, and ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line. After every core reset ``query_ready`` must
stay 0 for the 2,053 cycles that the interface gives, counted from the first
edge after ``core_rst_n`` rises. A watchdog ends a run after 200 us of
simulated time (``+timeout_us``), and shorter ones catch a verdict that never
comes, an offer that is never accepted and a ring that stops answering.

In functional mode every run also checks ``core_clk_out`` against the rules
for the forwarded clock in the interface. A high phase longer than half a
``ref_clk`` period fails, and so does a clock that rests high. Once the core
is ready, each period must be a
``ref_clk`` period divided by 8 and each high phase half of that, within
1 ps, and the time from a rising edge of ``ref_clk`` to the next rising edge
of ``core_clk_out`` must stay as it was at the first ready edge. A gap of more
than a ``ref_clk`` period between rising edges is a stop of the PLL, after
which that time is taken again. The runs print it at each start, and it
differs between starts (0.008 to 0.6 ns in the gate-level runs), as the
interface allows.

The scoreboard (``tb/rlp_tb_pkg.sv``) predicts each verdict when its query is
accepted, from the contract's rules for refill, compare and debit, claims,
releases, updates, failed claims and ``LINE_RATE``. It then checks the verdict
tag, the order, the eligible bit and that the retry lies within the
contract's bound. Two things the contract leaves open are carried as sets of
hypotheses and narrowed by what the design does:

* the phase of the tick counter against the bench's cycle count (16
  hypotheses), because the contract counts ticks from the end of the core
  reset without fixing the synchronizer delay;
* the bank that the allocator's round-robin starts from after a reset (4
  hypotheses), checked against ``FREE_COUNT0-3``.

A run fails when no hypothesis is left. A query and an event on one QP inside
the window ``W`` are kept apart, except in four cases. In three of them every
outcome is accepted: rate updates that keep the rate (the one-QP phase of the
workload), queries with a claim in the window (unmapped, or mapped and not
eligible), and queries with a release in the window (a normal verdict on the
old limiter, or eligible with retry 0). In the fourth, rate updates of one QP
among its own queries, the scoreboard hands the QP to an order model, which
keeps a further set of hypotheses (see `Fused updates at the top`_). The bench keeps queries off a QP from the offer of an
event until 128 cycles after its acceptance, and sends no event on a QP
queried in the 40 cycles before.

Counters, free counts and ``BANK_ERROR`` are compared exactly once traffic has
stopped. A read of ``VERDICTS`` during traffic must return a count held in the
last 16 ring cycles.

Runs
~~~~

=========================  =====================================================  ===============================
Plusargs                   What it checks                                         Figures
=========================  =====================================================  ===============================
``+test=workload``         256 QPs in every bank at one query per cycle with a    ``sustained_verdict_pct`` (lower
                           rate update every 4 cycles, then one QP with its own   of the two phases),
                           updates at the same rates. Both must give one verdict  ``workload_latency_max_cycles``
                           per cycle.
``+test=latency``          One query at a time to two QPs of every bank and to    ``latency_max_cycles``
                           unmapped QPs. Every latency must be equal and at most
                           16. Then, with the tick phase calibrated, every free
                           limiter is claimed, so that both token macros of
                           every bank are used, and left idle for 512 to about
                           4,200 ticks at a rate that does not fill its bucket.
                           Each is drained, then queried for one byte more than
                           its tokens (not eligible) and for exactly its tokens
                           (eligible, retry 0).
``+test=claims``           256 claims, then 256 releases, on neighbouring QPs at  ``claim_verdict_pct``,
                           one event every 4 cycles, with queries at one per      ``claim_event_interval_cycles``
                           cycle on the same map half. Verdicts must stay at one
                           per cycle and events at one per 4 cycles. Then claims
                           and releases with queries in their window. Last, 120
                           claims and then 330 releases offered every cycle, and
                           queries on the last four claimed QPs one widened
                           window after their claims, while the releases go on
                           (see `Map writes behind a release stream`_).
``+test=exhaust``          64 claims, all released while the free lists are
                           deep, then 1,064 claims back to back (40 fail), and
                           every mapped QP queried past its tokens (see
                           `Pushes onto a deep free list`_). Then releases and
                           claims alternating at a full pool, queries on mapped
                           and failed QPs, register reads. A limiter is then
                           released with queries on its QP in flight and at
                           once claimed by another QP, whose tokens the late
                           queries must not touch. Then 16 release and claim
                           pairs in each bank in turn at a full pool, so that
                           the claims queue in one bank, and 80 claims in
                           groups of 2 to 7 separated by no-op events. Every
                           claimed QP is queried afterwards.
``+test=back_to_back``     Tick phase calibration, the directed case
                           ``tests/cases/back_to_back.hex``, and random lengths
                           at one query per cycle on one limiter. Last, six
                           rounds of a claim on one QP of a map word, two rate
                           updates on that QP and a claim on the other, back
                           to back behind 0 to 5 other claims. A query on
                           each QP for more than its tokens must find it
                           mapped, and the releases of both must count.
``+test=one_macro``        Queries on 16 limiters of one bank with updates on 16  ``one_macro_verdict_pct``
                           others of the same bank. At least 80% must pass.
                           Then 1,500 cycles of queries on one QP of each bank,
                           first with no events and then with a rate update of
                           that QP every 4 cycles that keeps its rate, which
                           must give one verdict per cycle. Then 4,200 cycles
                           of queries on 8 QPs of one token macro in each
                           bank, which may lose one slot to refresh every 256
                           ticks. Last, updates of one QP at alternating rates
                           behind a backlog of its own queries (see `Fused
                           updates at the top`_).
``+test=backpressure``     Random and held ``verdict_ready``. Exactly 32
                           verdicts must be outstanding when it is held at 0,
                           and none lost. Then, after a core reset, each bank
                           in turn gets queries at one per cycle on 16
                           limiters of one token macro and 104 back-to-back
                           rate updates on other limiters of that macro, each
                           claimed at rate 0 and given a rate of its own. At
                           least 29 updates (the queue's depth) must be taken
                           at the full control queue's pace, and a query on
                           each updated limiter must show its new rate. Last,
                           with every other bank full, four releases, two
                           claims and four releases in bank 0 back up its
                           control queue ahead of a rate update and a claim
                           (see `Control queue wait`_). Then, after another
                           core reset, a rate update waits 42 ticks behind 48
                           releases in bank 3 while refresh visits its
                           limiter, and two queries must show its exact
                           effect (see `Rate update against a refresh`_).
``+test=core_reset``       Core reset in mid-traffic with a core register write
                           in flight (error status), register reads during the
                           reset and the initialization, a query and a claim
                           offered in the first ready cycle, then a claim of all
                           1,024 limiters to check ownership. A second reset
                           is asserted while ``CLAIMS`` and ``VERDICTS`` are
                           read, which must give the old count, 0 or the
                           error status. Last, 142 core resets swept in 1 ns
                           steps across reads of ``LINE_RATE``,
                           ``SCRATCH_CORE`` and ``VERDICTS`` (see `Core reset
                           against a register read`_).
``+test=ring_reset``       Four ring resets in mid-traffic with accesses in
                           flight. Verdicts must continue without a gap, ring
                           registers reset, core registers and ``PLL_CTRL``
                           keep their values, and a read offered during the
                           reset must be answered normally. Last, a ring reset
                           pulse in test mode with the core held in reset must
                           drop ``ring_in_ready`` and clear ``SCRATCH_RING``.
``+test=ring``             The register map (every read, the RW writes, writes
                           to RO registers, unknown addresses) at ring clocks of
                           4, 6.5, 10, 15 and 23 ns with jitter, byte gaps and
                           ``ring_out_ready`` back-pressure, then ``LINE_RATE``
                           at 12,000, 65,535 and 20,480. Last, ``PLL_CTRL``
                           disables the PLL. Core registers must answer with
                           the error status until it relocks, and traffic must
                           resume after the initialization.
``+test=random +seed=N``   Random claims, updates, releases and no-ops, window
                           queries, back-pressure, a ``LINE_RATE`` change, and
                           back-to-back events on one QP and on both QPs of a
                           map word, and bursts of events on four map words,
                           each checked by queries.
=========================  =====================================================  ===============================

Latency is counted from the edge at which the query is accepted to the edge
at which its verdict is taken, with ``verdict_ready`` at 1.

Bank testbench
--------------

``rlp_bank_tb`` holds the queue credits as the top does and keeps each
limiter's state with unwrapped ticks. This is what refresh must reproduce,
because refresh credits exactly what a later op would have added. The runs
hold 16 credits for each queue, except ``+test=control_worst``, which holds all
29 control credits that the top holds for a bank, and the last part of
``+test=one_macro``, which holds all 29 query credits.

The bench drives ``clk`` at ``+period_ns`` (0.8 ns) and advances the tick once
per cycle, except in ``+test=workload``, ``+test=stream_refresh`` and the
last part of ``+test=one_macro``, which advance it once every 16 cycles as the
top does. A run that passes ends with
``BENCH PASS``. The first error prints ``BENCH FAIL`` and stops the run (the
``+max_errors=N``-th with that plusarg), and a watchdog stops it after 400 us
of simulated time
(``+timeout_us``). Outputs are judged from the release of
``rst_n`` on, because a netlist in gate simulation starts in a random state.
In ``+test=workload`` a limiter is not updated within 40 cycles of a query on
it, nor queried within 128 cycles of an update, so that the arbitration
cannot reorder the two.

========================  ============================================================  ===================================
Plusargs                  What it checks                                                Figures
========================  ============================================================  ===================================
``+test=workload``        Bank 0's share of the top-level workload, as described        ``workload_query_rate``,
                          under Arbitration in :doc:`specification`: 64 claims, one     ``workload_update_rate``,
                          every 12 cycles, then 3,200 cycles with 785 queries and 208   ``workload_latency_max_cycles``,
                          rate updates over those limiters, then idle until cycle       ``cycles``
                          11,904. No verdict may take longer than 9 cycles from the
                          drive of its query, the 7 bank cycles of the latency table
                          plus one edge each to drive and to sample.
``+test=basic``           Claims, back-to-back queries, updates, release and reuse
                          (new generation), a stale query, an overtaken tick, and the
                          sticky ``clm_error`` after a stale release.
``+test=refresh``         Idle periods of 2^16+2^6-1, 2^16+2^6, 2^16+2^6+1, 2^17-1,
                          2^17+100 and 2^17+2^16 ticks across the 18-bit wrap, each
                          followed by queries that pin the tokens to within one byte.
``+test=one_macro``       Queries on 16 even limiters with updates every 4 cycles on    ``bank_one_macro_verdict_pct``,
                          16 other even limiters (at least 80%), then on odd limiters   ``bank_other_macro_verdict_pct``,
                          (at least 99%, since a refresh of the queried macro can       ``bank_stream_verdict_pct``
                          take a query slot). Last, one query per
                          cycle on one limiter of each macro, with an update of that
                          limiter every 4 cycles that keeps its rate, which must give
                          one verdict per cycle. Then the same on one even limiter
                          with the tick every 16 cycles behind a backlog of 16
                          queries, at alternating rates and checked under every
                          order of its updates (see `Fused updates behind a query
                          backlog`_).
``+test=free_list``       16 claims and the release of every second one while the
                          list is deep, then claims until all 256 limiters are held,
                          each handed out once (see `Pushes onto a deep free
                          list`_). Then twice a release into the
                          empty free list and a claim that must get the released
                          limiter back. A release and a claim back to back must give
                          the claim the released limiter, and a rate update followed
                          1, 2 or 3 cycles later by a release on another limiter must
                          leave the release's owner check intact. A further claim on
                          the empty list must set ``clm_error`` and give no
                          ``clm_valid``.
``+test=refresh_follow``  16 limiters at rates 1 to 3 with the tick at one per cycle,
                          each queried for all its tokens in the cycle after the
                          refresh op that visits it, and then for one byte, which
                          must not be eligible. Last, a rate update to 0 that waits
                          past the refresh visit of its limiter (see `Rate update
                          held past a refresh visit`_).
``+test=stale``           A release repeated with the new generation (must set
                          ``clm_error``), a release of an odd limiter by a QP that
                          does not own it, after which a query must find the limiter
                          unchanged, stale queries on released limiters without
                          tokens (eligible), and a burst of 17 stale queries whose
                          reads the refresh check borrows.
``+test=retry``           17 limiters of each macro at rate 0 and at one rate of each
                          bit length from 1 to 16. Queries of random length with the
                          tick held, first on empty buckets and then after 40 ticks,
                          check the retry bound at every rate. The rates of 2^15 and
                          above then refill past the bucket size, once from a full
                          and once from an empty bucket, and queries pin the tokens.
``+test=control_wait``    Four releases, two claims and four releases, one every 4
                          cycles, ahead of a rate update and a claim, first alone and
                          then behind one query per cycle on the same token macro.
                          Each op's wait from drive to credit must stay within the
                          bound ``C``, and queries on the updated limiter and the
                          last claim's limiter one widened window after their ops
                          must show both (see `Control queue wait`_).
``+test=control_worst``   With all 29 control credits, 123 and then 126 releases on
                          the even macro, each driven as soon as a credit returns,
                          then a rate update and a claim, first behind one query per
                          cycle on four limiters and then on one limiter with every
                          limiter due for refresh. Each op's wait must stay within
                          ``C``, 28 ops must be ahead at a push, and a head time
                          longer than the specification's must contain a refresh
                          (see `Control queue wait`_).
``+test=stream_refresh``  One query per cycle for 24,000 cycles, in turn on 8           ``bank_refresh_stream_verdict_rate``
                          limiters of the even macro, with no control op and the tick
                          once every 16 cycles. Every cycle must give a verdict, less
                          the query slots that refresh may take (see `Refresh slots on
                          a gapless stream`_).
``+test=fused_order``     A query and a rate update of the same limiter driven in one
                          cycle with ticks of their own, so that the bank fuses them:
                          the update 3 and 1 ticks later, at the query's tick and 2
                          ticks earlier, to lower and higher rates, on both macros.
                          Each verdict and the state left behind are checked exactly
                          (see `Fused query and update`_).
========================  ============================================================  ===================================

Reference model
---------------

``model/rlp_model.py`` models verdicts, token state, claims, releases, failed
claims and the counters at the ports, with the same rules as the scoreboard.
Run ``python3 model/rlp_model.py --self-test`` to check it, and
``python3 model/rlp_model.py --write-cases tests/cases`` to write the directed
case again. The case lists each operation with its tick and cycle within the
tick, and each query with its expected verdict. The bench issues it after the
tick phase is known and checks every verdict against both the file and its own
scoreboard, so a difference between the two models fails the run.

Running
-------

Run the list with ``signoff run signoff/ingham_rlp.toml --only bench --out
build/signoff-bench-top``. The sign-off command builds the bench in Verilator
with a model of every kit cell that the wrappers instantiate, the ICGx2 clock
gate among them, which the kit's own Verilog lacks in the L flavour. Each run
leaves its command line in ``build/signoff-bench-top/bench/run.*.log.cmd``,
and ``bash -c "$(cat FILE) +seed=2"`` repeats it with other plusargs.

Built with the options of the sign-off bench check, the twelve runs
of the sign-off list took 20 seconds together in release 1.7's bench run. The
longest is ``+test=core_reset`` at about 8 seconds, most of it in the
initializations of its swept resets, then ``+test=latency`` and
``+test=ring`` at about 2.5 seconds each. Most others take about a second.

Add ``+trace_ring`` to print every register access, and ``+max_errors=N`` to
continue after a failure.

The bank bench is the bank level's sign-off bench, and
``signoff run signoff/rlp_bank.toml --only bench --out build/signoff-bench-bank``
runs the twelve entries of its list, with the same ``.cmd`` files in
``build/signoff-bench-bank/bench/``.

In the sign-off runs the twelve runs took 0.85 seconds together, more than
half of it in ``+test=refresh``. ``+test=control_wait`` takes about 0.01
seconds, ``+test=control_worst`` about 0.05 seconds and
``+test=stream_refresh`` about 0.13 seconds.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

* A read answered with an error still carries its two data bytes, both 0.
* An access accepted in the first cycle in which ``ring_in_ready`` is 1 after
  a ring reset gets a normal answer, not the error status.
* Within two core edges after ``core_rst_n`` falls, ``query_ready``,
  ``event_ready`` and ``verdict_valid`` are 0.
* A core register write in flight when the ring is reset may or may not take
  effect, but it is never repeated.
* In test mode each reset pin acts on its registers directly (see Scan access
  in :doc:`integration`), and the ring domain runs on ``test_clk``. The bench
  then drives ``ring_clk`` as a copy of ``test_clk`` so that its ring agent
  samples on the edges that the design uses.
* Bits of ``STATUS`` other than 0 and 1 read 0. ``PLL_CTRL`` is only written
  with its reset value, because another value would stop or retune the PLL.

Mutation check
--------------

The sign-off mutant check judges the bench of each level, ``ingham_rlp_tb``
at the top and ``rlp_bank_tb`` at the bank. Run it for each level with::

    signoff run signoff/ingham_rlp.toml --only mutants --out build/signoff/mut_top -j 3
    signoff run signoff/rlp_bank.toml --only mutants --out build/signoff/mut_bank -j 3

The top level's takes up to 22 minutes on three cores, and the bank level's
took 3 to 6 minutes on four. To repeat one mutant, run the ``.cmd`` file
beside its log in ``mutants/runs/``.

The counts below come from the runs before and after the tests of this
section were added. The top-level Before figures are from the earlier round,
in which the bank level did not build yet because its list of bank bench
files lacked ``tb/rlp_tb_pkg.sv``. The top-level After figures come from
``signoff run signoff/ingham_rlp.toml --only bench,coverage,mutants`` on
2026-12-21, after the claims behind updates were added to
``+test=back_to_back``. The mutant check just before that addition gave 27 of
30 and 16 of 20. The bank figures are those of ``rlp_bank_tb`` alone, from
``signoff run signoff/rlp_bank.toml --only design,bench,coverage,mutants`` on
2026-12-21, with ``+test=workload`` already in place
(``build/signoff/bankbench_1``) and with the bank tests below
(``build/signoff/bankbench_3``). The bank level has no other bench, so these
are the counts that bind at a release.

==========  =======  ===========  ===========  ========
Level       Draw     Before       After        Required
==========  =======  ===========  ===========  ========
ingham_rlp  all      24 of 30     27 of 30     26
ingham_rlp  control  16 of 20     17 of 20     14
rlp_bank    all      21 of 30     26 of 30     26
rlp_bank    control  18 of 20     20 of 20     14
==========  =======  ===========  ===========  ========

Both bank draws meet their bars on the bank bench alone, the draw over all
modules with no mutant to spare. Mutant 12 needs a limiter that has been idle
for more than 2^16 ticks, over a million core cycles at the top, which the
bank bench reaches because it drives the tick directly.

These tests were added for survivors:

* The release and claim pairs and the claim groups of ``+test=exhaust`` make
  every bank return claim results into every slot of the event unit's
  in-flight table. They catch a lost claim result for one slot and one bank.
* The single-QP streams of ``+test=one_macro`` catch a refresh due check that
  fires early, which costs a query slot every 128 cycles.
* The test-mode ring reset of ``+test=ring_reset`` catches a reset bypass that
  ignores the ring reset pin.
* ``+test=free_list`` of the bank bench catches a free list that pushes a
  limiter twice into an empty stack. Its release and claim sent back to back
  on the full pool catch a claim that starts while the release is still in
  the pipeline, finds the list empty and sets ``clm_error``. Its rate update
  followed by a release 2 cycles later catches an owner check that also
  starts for ops other than a release, because the release then takes the
  result read for the updated limiter.
* The single-limiter streams of the bank bench's ``+test=one_macro`` need
  every update fused into a query and every refresh check to borrow a query's
  read. They catch a fuse condition with its tick comparison inverted (89.9%
  verdicts, because each update waits 8 cycles and takes a query slot), and a
  borrow that is lost because the previous query's index or issue flag is
  wrong (99.2%, a refresh op taking a slot every 128 cycles).
* ``+test=retry`` of the bank bench catches a wrong exponent for the rates of
  one bit length on the even macro, because it checks retries at one rate of
  every bit length on both macros with the tokens known exactly. Its refill of
  an empty bucket past the bucket size catches a lost overflow flag in the odd
  pipeline.
* ``+test=refresh_follow`` of the bank bench claims 16 limiters at rates 1 to
  3, lets the tick run at one per cycle, and sends each limiter one query that
  issues in the cycle after its refresh op. The query asks for every token,
  which is more than the refresh alone credits, so it catches a pipeline that
  takes the refresh for an op that moves ``last`` to its own tick and then
  skips the refill past the refreshed ``last``. A query of one byte follows,
  which must not be eligible, so a refill counted twice fails as well. The
  bench places the query from the refresh schedule (visit *n* when the tick
  passes 256 (*n* + 1), with limiter *n*, the first at the end of the
  initialization), so you must derive ``REFRESH_FOLLOW_DELAY`` again if that
  schedule changes. The stale burst of ``+test=stale`` and the refresh
  matching of ``+test=control_worst`` take their refreshes from the same
  schedule. Until the refresh by tick these followed a visit every 64
  cycles.
* ``+test=stale`` of the bank bench releases one limiter twice back to back,
  the second time with its new generation, which must set ``clm_error``. This
  catches an owner check that starts before the first release has cleared the
  owner. Stale queries on released limiters without tokens must be eligible,
  which catches a lost stale flag in the odd pipeline. Last, a burst of stale
  queries on a released limiter lends its read to the refresh check of a
  limiter that holds the stale generation. The burst catches a borrowing
  query that trusts the lent word.
* The claims behind updates of ``+test=back_to_back`` catch top mutant 97,
  which lets slot 4 of the event unit's in-flight table free while an event
  in its map lookup hits that slot. The slot can free in that cycle only when
  the event ahead hit it, left it unchanged and decoded in the cycle before.
  A full table with an event waiting for a slot never shows the fault,
  because that event holds decode. The run therefore sends a claim on QP
  ``2n``, two rate updates on ``2n`` that wait for its result, and a claim
  on ``2n+1``. With the slot freed, the result of the second claim is lost,
  so ``2n+1`` stays unmapped and its query comes back eligible. The claims
  ahead of the word place it in slots 0 to 5 in turn, one round each. Before
  the rounds were added the mutant passed every run. With them,
  ``+test=back_to_back`` fails in the fifth round, where the query of QP 7209
  comes back eligible with retry 0 and the scoreboard expects a retry of
  4,837 to 5,141 ticks.

The survivors of both levels are listed below.

=======  =======  ==================================  ===================================================
Level    Number   Change                              Why it survives
=======  =======  ==================================  ===================================================
top      2        reset value of the ring's request   The core samples the address only when the
                  address                             synchronized toggle changes, and every change
                                                      follows the state that loads the address. Both
                                                      halves of the crossing are cleared together when
                                                      a reset pin is held for four cycles of the slower
                                                      clock, as the interface requires.
top      8        push onto an empty free list of     The limiter is pushed twice, so the stack holds one
                  bank 2 leaves the push pending      entry more than the top's free count. The allocator
                                                      never sends a bank more claims than that count, so
                                                      the extra entry is never popped. The bank bench
                                                      catches the same fault.
top      14       bit 5 of the tick copy of bank 3    A bank uses its tick only for refresh. An error of
                                                      32 ticks shows only near the refresh threshold,
                                                      after about 2^16 idle ticks (over a million core
                                                      cycles), which is too long for a sign-off run.
top      103      core reset synchronizer releases    The interface does not fix the delay from the
                  one edge early                      release of ``core_rst_n`` to the first tick. The
                                                      scoreboard keeps 16 tick phases for that reason.
top      105      ring repeats the request toggle     The core repeats the same read or write before the
                  while it waits for the core         ring sends the answer, and each core access starts
                                                      one ring cycle later. Neither shows at the ports.
top      109      bit 0 of the next generation of     Every claim and release still gives a generation
                  bank 2 stuck at 1                   that differs from the one before. The top compares
                                                      generations only for equality, so only a wrap
                                                      after 128 reuses of one limiter could show it.
bank     7        bit 28 of the owner macro's write   The bit is one of the 10 unused bits of the
                  data                                free-list word, and no read of it reaches a
                                                      decision.
bank     21       refresh pending dropped after a     The refresh stays required and is issued as an op
                  borrowed check shows it due         at the next timer wrap, 64 cycles later, for the
                                                      same limiter and with the same credit of 2^16
                                                      ticks. Only cycles move (when the refresh takes
                                                      its query slot, and the visits after it), and
                                                      the interface fixes none of them.
bank     23       reset value of a query-queue entry  Every entry is written before it is read, because
                                                      an empty queue passes its input straight to the
                                                      head.
bank     24       release decode with bit 1 of the    The compare then also matches op code 3, which the
                  op stuck at 0                       interface does not define.
=======  =======  ==================================  ===================================================

Release 1.1 draw
~~~~~~~~~~~~~~~~

Clock gating changed the RTL's expressions, so both draws changed, and the
benches were locked at their release 1.0 contents for release 1.1. The counts
below come from ``make signoff`` runs of the release 1.1 layouts
(runs/2026-12-21-release-1.1.rst). The second run of release 1.1
(runs/2026-12-22-shift-constraints.rst) changed no RTL and gave the same
draws, counts and survivors at both levels.

==========  =======  ===========  ========
Level       Draw     Caught       Required
==========  =======  ===========  ========
ingham_rlp  all      24 of 30     26
ingham_rlp  control  17 of 20     14
rlp_bank    all      26 of 30     26
rlp_bank    control  19 of 20     14
==========  =======  ===========  ========

The top's draw over all modules misses its bar by two. Sign-off proved or
set aside none of the three new survivors at the top, although each changes
no output that the interface defines. The bank's draws meet their bars, and
sign-off proved five mutants of the new gating and pipeline code equivalent
and set two aside. The survivors are listed below, with the test that a later
release adds where one can catch the mutant.

=======  =======  ==================================  ===================================================
Level    Number   Change                              Why it survives, and the later test
=======  =======  ==================================  ===================================================
top      12       ``scan_en`` stuck at 1 at the test  The gate in front of bank 1's even token read port
                  enable of one token read gate       stays open, which changes power only. It shows only
                                                      when a gate's test pin rises, but the analysis that
                                                      sets such a mutant aside did not finish on the
                                                      whole top. No functional test can catch it.
top      14       the PLL buffer's output inverted    clk_core is inverted as a whole, and every register,
                  at the clock mux                    macro and ``core_clk_out`` follow it, so the
                                                      simulation without delays shows nothing. A later
                                                      bench checks the phase of ``core_clk_out`` against
                                                      ``ref_clk``.
top      27       bit 2 of stage 3's high refill      The refill of a limiter on bank 3's even macro is
                  product in bank 3, even pipeline,   2,048 tokens (128 bytes) short when that bit of the
                  stuck at 0                          product is set, which needs 512 ticks or more since
                                                      its last refill and a rate that has not filled the
                                                      bucket by then. No verdict of the top bench changes
                                                      by it. A later top bench checks the tokens of a
                                                      limiter in every bank after such a gap.
top      2, 8,    as in release 1.0                   See the table above (top 2, 8 and 14 there).
         16
top      93       ``push_valid`` stuck at 1 in the    Entry 24 of bank 2's control queue loads whatever
         control  gate enable of one control queue    is at the bank's input while the write pointer
                  entry of bank 2                     rests on it. That entry is free unless the queue is
                                                      full, which the top's runs never make it. A later
                                                      bench fills one bank's control queue and checks
                                                      every op that leaves it.
top      106,     as in release 1.0                   See the table above (top 103 and 105 there).
         109
         control
bank     8        bit 28 of the owner macro's write   As bank 7 of release 1.0: an unused bit of the
                  data                                free-list word.
bank     22       refresh pending dropped after a     As bank 21 of release 1.0.
                  borrowed check shows it due
bank     24       release decode with bit 1 of the    As bank 24 of release 1.0.
                  op stuck at 0
bank     25       the need of a control op or         A need is compared and debited only for a query,
                  refresh on the odd pipeline is 2,   because stage 3 takes the need of any other kind
                  not 0                               as 0. No output changes.
bank     110      reset term of a control queue       The entry is not cleared by reset, but every entry
                  entry's gate stuck at 0             is written before it is read, as for bank 23 of
                                                      release 1.0.
=======  =======  ==================================  ===================================================

Release 1.2 draw
~~~~~~~~~~~~~~~~

Release 1.2 changes no RTL, so the draws are those of release 1.1. Three
checks were added to the top bench, each written from the interface, and the
top's counts below come from ``signoff run signoff/ingham_rlp.toml --only
bench,coverage,mutants,gatesim`` on the release 1.1 layouts with the new
bench (2026-12-22). The bank's bench did not change.

==========  =======  ===========  ===========  ========
Level       Draw     Release 1.1  Release 1.2  Required
==========  =======  ===========  ===========  ========
ingham_rlp  all      24 of 30     26 of 30     26
ingham_rlp  control  17 of 20     18 of 20     14
rlp_bank    all      26 of 30     26 of 30     26
rlp_bank    control  19 of 20     19 of 20     14
==========  =======  ===========  ===========  ========

Each new check was first seen to fail on its mutant by repeating the
mutant's run with the new bench. The lines below are from the sign-off run's
own logs (``mutants/runs/N.log``), which name the first run that failed.

* Top 14 (clk_core inverted at the clock mux) is caught by the forwarded
  clock check in every run. Before the PLL starts, the inverted clock rests
  high::

      ERROR [workload] cycle 0 time 4000: core_clk_out rests high for 4.000 ns in functional mode

  Once the PLL runs, an inverted clock differs from the true one only by its
  phase against ``ref_clk``, which the PLL does not fix, so no check after
  lock alone can see it.
* Top 27 (bit 2 of stage 3's high refill product in bank 3, even pipeline)
  is caught by ``+test=backpressure``, whose probes of bank 3 follow long idle
  gaps too::

      ERROR [backpressure] cycle 30528 time 24409000: verdict tag 297 qp 4112 length 760 accepted at cycle 30495: got eligible 0 retry 1, expected eligible 1 retry 0..0 (mapped 1 rate 4326 tokens 12282, tick phase 12)

  The idle-refill part of ``+test=latency``, written for it, also fails on
  its own when run with the mutant::

      ERROR [latency] cycle 29926 time 23927000: idle refill of qp 8148 in bank 3 (rate 877, 521 ticks idle, high product 877), query of length 12174 against 194789 tokens: got eligible 0 retry 3, expected eligible 1 retry 0..0

* Top control 93 (``push_valid`` stuck at 1 in the gate enable of bank 2's
  control queue entry 24) is caught by the control-queue fill of
  ``+test=backpressure``. The update held in entry 24 is lost while the queue
  is full, so its limiter keeps rate 0::

      ERROR [backpressure] cycle 28165 time 22518000: verdict tag 170 qp 7755 length 16383 accepted at cycle 28151: got eligible 0 retry 65535, expected eligible 0 retry 242..259 (mapped 1 rate 828 tokens 62100, tick phase 12)

The idle-refill part also catches top mutant 28 (``s5_address[5]`` stuck at
1 in bank 2), which the other runs already caught. The surviving mutants are
these:

=======  =======  ===================================================================
Level    Number   Why it survives
=======  =======  ===================================================================
top      12       The gate in front of bank 1's even token read port stays open
                  while the port is idle, which changes power only. Its gated
                  clock is inside the bank, and a bench may not look inside the
                  design, so no run can check that the clock stays low. Sign-off
                  sets such a mutant aside only when its analysis of a test pin
                  finishes, which it does not on the whole top.
top      2, 8,    As in release 1.1 (survivor 16 is bit 5 of bank 3's tick copy,
         16       which needs about 2^16 idle ticks).
top      106,     As in release 1.1.
         109
         control
bank     8, 22,   As in release 1.1.
         24, 25,
         110
=======  =======  ===================================================================

Weaknesses of the new checks:

* A limiter's index is never seen at the ports, so the idle-refill part
  relies on claiming every free limiter to use both token macros of each
  bank. Bits 13 and above of the high product are not set, because such a
  refill would pass the bucket size and saturate. Each limiter is probed
  after one idle gap only, so a wrong ``last`` written back is not seen
  there.
* The control-queue fill learns a limiter's macro from the order in which a
  bank pops its free list after a core reset, which the specification gives
  and the interface does not. If that order changed, the pace check would
  fail rather than pass. The retry of a probe is checked against the
  interface's bound, so an update applied a few ticks late, or swapped with
  one of a close rate, could pass.
* The pace of the full control queue measured 9.7 to 10 cycles an update,
  against the one in 9 that the interface gives for a queue with no refresh
  ops. The bench reports it and does not check it.

Draw after the refresh and map-write mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mends of `Refresh slots and map writes`_ changed the expressions of the
bank's arbiter and pipeline and of the event unit, so the sign-off command
drew both levels' mutants anew, with the usual seed. This draw was made on
the RTL of ``56b6564``, before the fused-update change, which drew them
again (see `Run times and mutants`_). The counts come from
``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants
-j 6``, first with the two new checks alone (``build/ci-bank`` and
``build/ci-top``) and then with the tests below (``build/ci-bank-2`` and
``build/ci-top-2``). The bank's runs took about 2 minutes and the top's
about 7.

==========  =======  =================  ==============  ========
Level       Draw     New checks alone   With the tests  Required
==========  =======  =================  ==============  ========
ingham_rlp  all      25 of 30           27 of 30        26
ingham_rlp  control  19 of 20           19 of 20        14
rlp_bank    all      26 of 30           26 of 30        26
rlp_bank    control  17 of 20           19 of 20        14
==========  =======  =================  ==============  ========

With the two new checks alone the top missed its bar over all modules by
one. Four survivors were answered with checks written from the interface.
Each check was seen to fail by repeating the mutant's run from its command
file (``mutants/runs/N.log.cmd``), and the lines below are from those runs.

* Bank 92 (control), the borrowed-read guard of stage 2 lost on the even
  pipeline, survived because the stale burst of ``+test=stale`` no longer met
  a refresh visit. With the bench's refreshes placed by the tick, the
  borrowing query takes the lent word of the holder limiter::

      ERROR [stale] cycle 1290: limiter 2 length 16286 (tokens -1 rate 0): got eligible 0 retry 65535, expected eligible 1 retry 0..0

* Bank 104 (control), stage 6's write flag stuck at 1 on the odd pipeline,
  forwards the state of an op that did not write. ``+test=stale`` now sends
  a release of an odd limiter by a QP that does not own it, which the
  interface ignores, and queries the limiter before another op passes the
  pipeline. The query takes the stale release's new generation::

      ERROR [stale] cycle 421: limiter 1 length 1 (tokens 0 rate 0): got eligible 1 retry 0, expected eligible 0 retry 65535..65535

* Top 7, bank 2's fuse condition inverted on ``query_valid``, never fuses an
  update into a query. Each update then waits 8 cycles and takes a query
  slot. The top workload's single QP lies in bank 1, so the single-QP
  streams of ``+test=one_macro`` now take a rate update every 4 cycles in
  every bank::

      ERROR [one_macro] cycle 23023 time 18406000: verdict rate 89.0% on one QP with its own updates

* Top 16, bit 5 of bank 3's tick copy inverted, is caught by the update
  against a refresh (see `Rate update against a refresh`_). Before the
  refresh by tick, a bank used its tick only to decide that a limiter was due.

The survivors are these:

=======  =======  ==================================  ===================================================
Level    Number   Change                              Why it survives
=======  =======  ==================================  ===================================================
top      2        reset value of the ring's request   As top 2 of release 1.0.
                  address
top      8        push onto an empty free list of     As top 8 of release 1.0. The bank bench catches the
                  bank 2 leaves the push pending      same fault.
top      12       ``scan_en`` stuck at 1 at the test  As top 12 of release 1.2. It changes power only.
                  enable of bank 1's even token read
                  gate
top      106      core reset synchronizer releases    As top 103 of release 1.0.
control           one edge early
bank     8        bit 28 of the owner macro's write   An unused bit of the free-list word, as bank 7 of
                  data                                release 1.0.
bank     20       refresh pending dropped after a     The refresh stays required, and the limiter is
                  borrowed check shows it due         visited again when the tick passes the next multiple
                                                      of 256, by an op that refills it to 64 ticks before
                                                      that tick. The visits after it move by 256 ticks,
                                                      which the interface does not fix, and no slot bound
                                                      is broken. A limiter's last refill could pass 2^17
                                                      ticks only if a borrowed read found its limiter due
                                                      at every visit of a round. That needs a stream on
                                                      one limiter that changes macro with the visits, and
                                                      a delayed visit no longer lines up with it.
bank     22       release decode with bit 1 of the    As bank 24 of release 1.0. The interface defines no
                  op stuck at 0                       op code 3.
bank     23       the need of a control op or         As bank 25 of release 1.1. Stage 3 takes the need
                  refresh on the odd pipeline is not  of any kind but a query as 0.
                  0
bank     109      reset term of a control queue       As bank 110 of release 1.1. Every entry is written
control           entry's gate stuck at 0             before it is read.
=======  =======  ==================================  ===================================================

Control queue wait
------------------

The interface lets a query and an event on one QP take effect in either order
only within ``W = 32`` cycles, widened by the event's wait in the top's event
queue and by its op's wait in the bank's control queue, which is at most
``C = 800`` cycles. A claim's map write is bounded the same way. Until release
1.2 the interface left out the control queue's wait, and the checks below
show that the RTL needs it. Both are written from the interface.

Checks
~~~~~~

``+test=control_wait`` of the bank testbench claims eight limiters to release
and one at rate 0, then drives four releases, two claims, four releases, a
rate update of the rate-0 limiter to 20,000 and a claim at rate 0, one op every
4 cycles. Each release holds the free list for 11 cycles, so the update and the
last claim wait in the control queue. A query of 64 bytes on the updated
limiter ``W + C`` cycles after the update's drive must be eligible with retry
0, as the reference model gives it. By ``W + C`` cycles after the last claim's
drive its result must be back, it must hold the limiter of the eighth release
(the top of the free list), and a query of 64 bytes on it must give eligible 0
and retry 65,535, which is exact at rate 0. The round is then repeated behind
one query per cycle on four other limiters of the even macro, with every op of
the round on that macro. Each op's wait in the queue, from its drive to its
credit less the 3 cycles of the path, must stay within ``C``. The run reports
each op's wait, the number of ops ahead of it at its drive, the longest wait
and the credit spacing by kind. These rounds build at most 9 ops ahead.

``+test=control_worst`` builds the case from which the specification derives
``C``. The bench holds the top's 29 control credits, claims all 256 limiters
and then releases every limiter of the even macro that it owns, except the
queried ones and one kept for a rate update. It drives a new op as soon as a
credit returns, so every op after the first 29 has 28 ops ahead of it, which
the run checks. The update to rate 20,000 and a claim follow the last
release. Releases fill the queue because they hold its head longest (19 cycles
behind queries, against 16 for a claim after a release and 9 for an update).
There are two rounds:

* The queries go to four limiters in turn. No refresh can borrow a query's
  read, so each refresh is issued as an op, and one on the even macro waits
  for a slot of its own.
* The tick is first advanced by 2^16 + 2^6, so that every limiter is due, and
  the queries go to one limiter. Each refresh on the even macro then borrows a
  read, finds its limiter due and waits for a slot of its own, which restarts
  the wait of the op at the head.

The verdict count shows a query at the head in every cycle that no op or
refresh took (2,296 verdicts in the 2,424 cycles of the first round, in which
125 ops and 3 refreshes took a slot on the even macro). Each round spans 9 or
10 refresh visits. The bench takes each visit from the tick that it drives,
when the tick passes a multiple of 256, and matches it to the op at the head
at that time. A head time longer than the specification's with no refresh in
it fails the run, and so does a round in which no refresh lengthened an op.

=============================================  ===========  ==========  ============  ==================================
Run and round                                  Update wait  Claim wait  Longest wait  Longest spacing (claim, release,
                                                                                      update)
=============================================  ===========  ==========  ============  ==================================
``+test=control_wait``, alone                  49           52          52            8, 11, 1
``+test=control_wait``, behind a query stream  141          146         146           16, 23, 9
``+test=control_worst``, four limiters         556          546         575           9, 28, 9
``+test=control_worst``, one limiter           574          546         584           9, 37, 9
=============================================  ===========  ==========  ============  ==================================

The spacings of 28 and 37 cycles are releases that met a refresh. The credit
spacing of the other ops in the log gives the remaining head times of the
interface's table (4 and 12 cycles for a claim behind a claim, 19 for a
release behind a release). The figures are those of the RTL with the refresh
by tick. With a visit every 64 cycles, as before, the same runs gave 157 and
163 cycles behind the query stream and up to 621 cycles in
``+test=control_worst``.

The longest wait, 584 cycles, was a release with 28 ops ahead in the round on
one limiter, so ``C`` held with 216 cycles to spare, and 21 below the 605
cycles of the derivation at one tick a cycle. The head times without a
refresh never exceeded the specification's. The derivation charges 18 cycles
for every refresh. In the first round the refreshes lengthened all 9 ops that
they met, 8 of them by 9 cycles (the most that a refresh without a borrowed
check can cost) and one by 3. In the second they lengthened 5 of 10, four by
the full 18 cycles and one by 17. The other five were visits to odd
limiters, which issue at once on the other macro, while the release at the
head is still in its owner check, and cost nothing.

The last part of the top bench's ``+test=backpressure`` repeats
``+test=control_wait`` at the ports. After the control-queue fills, 68 claims
at rate 0 fill the pool, so that every claim goes to bank 0 once releases
there free its limiters. Twelve
events, one every 4 cycles, then release four QPs of bank 0, claim two QPs,
release four more, update a QP of bank 0 that was claimed at rate 0 to rate
20,000, and claim one more QP at rate 0. A query of 64 bytes on the updated QP
and one on the last claimed QP are offered ``W + C`` = 832 cycles after their
events. Each is checked exactly against its own expectation (eligible with
retry 0, and eligible 0 with retry 65,535) and by the scoreboard. The event
queue stays empty, because the events come 4 cycles apart, bank 0 receives 12
ops against its 29 credits and the in-flight table holds at most three claims
waiting for bank 0.

Failure with the old window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+old_window`` each check queries 32 cycles after the event instead, as
the interface promised before, and both fail. Build the benches with the
sign-off runs, then repeat each run from its command file with the plusargs
added::

    signoff run signoff/rlp_bank.toml --only bench -j 4 --out build/signoff-bench-bank
    signoff run signoff/ingham_rlp.toml --only bench -j 4 --out build/signoff-bench-top
    bash -c "$(cat 'build/signoff-bench-bank/bench/run.test=control_wait.log.cmd') +old_window +max_errors=2"
    bash -c "$(cat 'build/signoff-bench-top/bench/run.test=backpressure.log.cmd') +old_window +max_errors=4"

The bank run fails on both queries. The updated limiter still has rate 0, and
the claim's limiter still has the generation of its release::

    ERROR [control_wait] cycle 426: limiter 8 length 64 (tokens 640000 rate 20000): got eligible 0 retry 65535, expected eligible 1 retry 0..0
    ERROR [control_wait] cycle 430: limiter 7 length 64 (tokens 0 rate 0): got eligible 1 retry 0, expected eligible 0 retry 65535..65535

The top run fails the same way on both QPs, each in its own check and in the
scoreboard::

    ERROR [backpressure] cycle 33354 time 26700000: query on qp 8086 32 cycles after its update from rate 0 to 20000 behind 8 releases and 2 claims in bank 0: got eligible 0 retry 65535, expected eligible 1 retry 0..0
    ERROR [backpressure] cycle 33354 time 26700000: verdict tag 34 qp 8086 length 64 accepted at cycle 33340: got eligible 0 retry 65535, expected eligible 1 retry 0..0 (mapped 1 rate 20000 tokens 40000, tick phase 12)
    ERROR [backpressure] cycle 33358 time 26703000: query on qp 8006 32 cycles after its claim at rate 0 behind the same ops: got eligible 1 retry 0, expected eligible 0 retry 65535..65535
    ERROR [backpressure] cycle 33358 time 26703000: verdict tag 35 qp 8006 length 64 accepted at cycle 33344: got eligible 1 retry 0, expected eligible 0 retry 65535..65535 (mapped 1 rate 0 tokens 0, tick phase 12)

``+window=N`` sets the top's query offset to any value. With 48 cycles both
queries fail, with 56 and 64 only the claim's, and with 72 the run passes, so
in this case the update takes effect 49 to 56 cycles after its acceptance and
the claim's map write lands 65 to 72 cycles after. No listed run sets
``+old_window`` or ``+window``, and without them both runs pass.

Failure of the wait check
~~~~~~~~~~~~~~~~~~~~~~~~~

``+wait_bound=N`` sets the bound of the bank bench's wait check in place of
``C``. With 583 cycles, one below the longest measured wait,
``+test=control_worst`` fails on the releases that waited 584 cycles::

    bash -c "$(cat 'build/signoff-bench-bank/bench/run.test=control_worst.log.cmd') +wait_bound=583 +max_errors=2"

    ERROR [control_worst] cycle 6972: release of qp 3325 waited 584 cycles in the control queue, the bound is 583
    ERROR [control_worst] cycle 6972: release of qp 3326 waited 584 cycles in the control queue, the bound is 583

The refresh check fails on a copy of the bench whose refresh schedule is
moved by half a period (``REFRESH_CREDIT_DELAY`` of 133 instead of 5). The
refreshes then fall outside the head times that they lengthened::

    ERROR [control_worst] cycle 3850: release of qp 3028 took 22 cycles at the head with no refresh, 3 over plain

With delays from -8 to 13 cycles the run passes, because each refresh falls
well inside the head time that it lengthens. No listed run sets
``+wait_bound``.

Run times
~~~~~~~~~

The times are the simulator's own wall times in the sign-off bench runs on
one machine, before and after the checks were added.

===============================  ==============  ===============  =========
Run                              Before          After            Limit
===============================  ==============  ===============  =========
bank ``+test=control_wait``      (new)           0.014 s          2 s
bank ``+test=control_worst``     (new)           0.081 s          2 s
bank, all runs together          1.9 s (eight)   2.1 s (nine)
top ``+test=backpressure``       1.5 s, 27 us    1.4 to 2.0 s,    40 s
                                 simulated       29 us simulated
===============================  ==============  ===============  =========

The top run's time varied between 1.4 and 2.0 seconds over four runs with the
machine's load, against 1.3 to 1.5 seconds before. With ``+test=control_worst``
the ten bank runs took 2.3 seconds together, against 1.9 seconds for the nine
in a run just before on the same machine. Most of that difference is load,
because ``+test=refresh`` alone went from 1.22 to 1.32 seconds.

Weaknesses
~~~~~~~~~~

* Both window checks query at ``W + C``, far beyond the waits that they build
  (about 50 to 160 cycles). They show that the widened window holds in these
  cases, but they would not catch a wait that grew up to ``C``. The bank runs
  check every op's wait against ``C`` directly, while the top cannot see a
  bank's queue, and ``+test=control_worst`` checks no query at ``W + C``.
* In ``+test=control_worst`` a refresh with a borrowed check costs the full
  18 cycles in four of the ten visits of the second round, as the derivation
  allows. The queries stay on the even macro, so a refresh of an odd limiter
  never waits for a slot. A stream that moved to the odd macro while such a
  refresh waits could make it cost as much as an even one, which the
  derivation allows for but no run builds. ``C`` therefore rests on the
  derivation, and the run shows that the head times and refresh costs that it
  assumes are not exceeded.
* The refresh check takes each refresh's start from the tick that the bench
  drives, because the bench cannot see the arbiter. It would not notice a
  refresh that started a few cycles off.
* The top's event-queue wait is taken as zero in this case, which the bench
  cannot see. The stream of claims and releases in ``+test=claims`` covers a
  claim that waits in a full event queue, with the wait bounded at the port
  (see `Map writes behind a release stream`_).
* The bank run names the last claim's limiter from the free list's stack
  order, which the specification gives. In the ``+old_window`` variant that
  query's verdict is fixed from the interface, because the reference model
  learns a claimed limiter only from the claim's result.
* The other runs of the top bench keep queries off a QP for 128 cycles after
  an event, which is less than ``W + C``. They pass because their control
  queues stay short when a QP is queried again. A run that backs up a bank's
  control queue with releases and queries the updated QP 128 cycles later
  could report a failure that the interface allows.
* The checks use releases and claims ahead of the update. An update behind
  other updates waits only 1 or 9 cycles each, so it is covered by the bound
  but not built.

``signoff run signoff/rlp_bank.toml --only mutants`` with the new run still
catches 26 of 30 in the draw over all modules and 19 of 20 in control logic,
with the survivors of release 1.1 (bank 8, 22, 24, 25 and 110), so the draw
neither grew nor shrank. Whether the new run alone catches any drawn mutant
was not checked, and the top's mutant check was not run again.

With ``+test=control_worst`` added, the bank's function groups of CI (lock,
design, bench, coverage and mutants, 3 minutes with ``-j 6``) pass with the
same 26 of 30 and 19 of 20 and the same survivors. Survivor 110, a lost
reset of a control-queue entry's enable, still survives although the run
fills every entry, because an entry is always written before it is read.

Refresh slots and map writes
----------------------------

Two faults of release 1.5's RTL were mended together. Refresh visited a
limiter every 64 cycles and took a query slot at each visit to a streamed
macro, and the event unit's in-flight table wrote its dirty slots lowest
index first, so a stream of releases could hold back a claim's map write.
The two checks below are written from the interface as it now stands. Each
failed before the mend, on release 1.5's RTL, and passes after it.

Refresh slots on a gapless stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=stream_refresh`` of the bank testbench claims 32 limiters at rates of
2,000 to 8,000 and then sends one query per cycle for 24,000 cycles, in turn to
8 limiters of the even macro, with no control op. The tick advances once every
16 cycles, as at the top. No query takes its state from the query ahead of
it, so no refresh check can borrow a read, and every visit to the even macro
waits for a query slot of its own. The lengths ask on average for a third
more than the refill, so about one verdict in six is not eligible, and the
reference model checks every verdict.

The interface lets refresh take at most one query slot in a bank every 256
ticks on a gapless stream. The run counts the cycles without a verdict while
the stream runs and allows one for each multiple of 256 that the tick passes
in that time, and one more for a visit that was already pending when the
count started. The bench holds 16 query credits, more than the stream needs,
so the query queue never runs dry, and the run reports the cycles in which
the credits ran out. It prints the verdict rate as
``bank_refresh_stream_verdict_rate``.

======================  =========================  =======  ==========  =======  ===================
RTL                     Verdicts in 24,000 cycles  Rate     Slots lost  Allowed  Credits ran out
======================  =========================  =======  ==========  =======  ===================
before the mend         23,812                     0.9922   188         6        in 22,535 cycles
after the mend          23,997                     0.9999   3           6        never
======================  =========================  =======  ==========  =======  ===================

Before the mend, on release 1.5's RTL, the run fails::

    [stream_refresh] cycle 25078 tick 1568: 23812 verdicts in 24000 cycles (0.9922 per cycle) over ticks 34 to 1534: 188 slots lost, refresh may take 6
    ERROR [stream_refresh] cycle 25078: 188 query slots lost in 1500 ticks of a gapless stream, refresh may take one every 256 ticks (6)

After the mend the three lost slots are the visits to limiters 0, 2 and 4.
The visits to limiters 1 and 3 issue at once on the odd macro.

Map writes behind a release stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``+test=claims`` of the top testbench settles 340 QPs (4096
up) at rate 2,000. It then offers 120 claims at rate 1,500 on QPs 0 to 119,
followed by releases of 330 of the settled QPs, each event in the cycle after
the one before was accepted. The event port takes the first 11 at once and
then one every 3 cycles, so the claims are accepted over 337 cycles and the
releases over the next 990. Each release writes its cleared entry into the
in-flight table at once and each claim writes its entry when its result
returns, so the claims' results and the releases compete for the map writes.

The last four claimed QPs, one in each bank, are then queried for 16,383
bytes one widened window after their claims, while the releases go on. The
interface widens ``W`` by the event's wait in the event queue and by its op's
wait in the control queue (at most ``C``), and it gives no depth for the
event queue, so the bench bounds that wait at the port. The port refuses an
event only with its queue full, so the queue holds no more than the events
accepted before the first refusal (11 here). Events leave the queue in
order, so the last claim has left it once that many later events have been
accepted, and its map write follows within ``W + C`` of that acceptance.
The queries are offered then (874 to 877 cycles after the claims), and the
run fails if the releases end before them. Each query must find its QP
mapped, so it must not be eligible, and its retry must lie within the bound
that the model gives for the QP's tokens over the tick phases still open
(120 to 129 ticks). The scoreboard checks it as well. The run prints the pace of the claims and the
releases.

This extends the widened-window check of ``+test=backpressure`` (see
`Control queue wait`_), whose events come 4 cycles apart with the event
queue empty, to a claim that waits in a full event queue.

Before the mend, on release 1.5's RTL, the first query fails in its own check
and in the scoreboard::

    ERROR [claims] cycle 17694 time 14172000: query on qp 116 claimed at rate 1500, 874 cycles after its acceptance with releases still offered: got eligible 1 retry 0, expected eligible 0 retry 120..129
    ERROR [claims] cycle 17694 time 14172000: verdict tag 123 qp 116 length 16383 accepted at cycle 17680: got eligible 1 retry 0, expected eligible 0 retry 120..129 (mapped 1 rate 1500 tokens 82500, tick phase 12)

The releases kept taking the lowest slots of the table, so the claim's result
in a higher slot stayed unwritten for as long as the stream lasted. After the
mend the run passes. With the benches at the end of this round, the other
top runs pass on both RTLs. At the bank, ``+test=control_worst`` also fails
on release 1.5's RTL, because its refresh matching now follows the tick and
that RTL refreshed every 64 cycles.

To repeat a failure, check out release 1.5's RTL in a scratch worktree with a
``build`` link of its own, copy ``tb/`` and the designs' plusargs lists of
this branch into it, and run ``signoff run signoff/rlp_bank.toml --only
design,bench`` (or ``signoff/ingham_rlp.toml``) there.

Rate update against a refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refresh op refills its limiter only up to some ticks before the tick (64
before the mend of `Refresh slack and fused updates`_, 4,096 after it), so
that an op that still waits with an older tick refills the rest itself. The last
part of the top's ``+test=backpressure`` builds an update that waits long
enough for this to matter. A core reset restarts each bank's visits at
limiter 0 and its free list in index order. One claim then gives the tick
phase and the allocator's next bank, and claims in round-robin order give
bank 3's limiter 1, which the bank visits when the tick passes 512, to a QP
at rate 0, and 16 and 48 even limiters of bank 3 to a query stream and to
releases. With the stream running, the 48 releases, the update of the QP to
rate 2,000 and 16 no-op events are offered back to back, so that the update
is accepted 574 cycles before the visit. Each release holds the head of the
control queue for 19 cycles behind the stream. In a scratch copy of the RTL
that printed each issue, the update issued 42 ticks after its acceptance and
5 ticks after the visit.

Once the update has taken effect, by the bound of `Map writes behind a
release stream`_ with the no-op events as the later acceptances, the QP is
queried for one byte more than its tokens and then for all of them. The
model gives both verdicts, because refresh changes none. The alignment of
the update with the visit follows the specification's schedule and pop
order. On another schedule the check still holds but proves less.

A refresh that refilled past the update's tick would credit the ticks between
at rate 0. Top mutant 16 of the new draw, bit 5 of bank 3's tick copy
inverted, does that, because the refresh then refills to 32 ticks before the
tick. The first query fails::

    ERROR [backpressure] cycle 44346 time 35463000: query of 8251 bytes on qp 5006, one byte over its 132000 tokens after its update: got eligible 0 retry 6, expected eligible 0 retry 1..3

Run times
~~~~~~~~~

The times are the simulator's own wall times in ``signoff run ... --only
bench`` with ``-j 6``, before this round and at its end, with the tests for
the new draw's survivors (see `Draw after the refresh and map-write
mends`_). The machine carried layout runs at the same time, and the top's
runs varied by up to 0.5 seconds each between two runs.

====================================  =============  ================
Run                                   Before         After
====================================  =============  ================
bank ``+test=stream_refresh``         (new)          0.13 s
bank ``+test=refresh_follow``         0.32 s         0.03 s
bank, all eleven runs together        1.47 s (ten)   1.06 to 1.16 s
top ``+test=claims``                  0.47 s, 13 us  0.61 to 0.70 s,
                                                     16 us
top ``+test=one_macro``               0.36 s, 14 us  0.62 to 1.06 s,
                                                     21 us
top ``+test=backpressure``            0.70 s, 29 us  1.19 to 1.66 s,
                                                     37 us
top, all twelve runs together         10.5 s         11.9 s
====================================  =============  ================

``+test=refresh_follow`` became shorter because each limiter is now visited
within the first 4,400 ticks. The bench check itself, which also builds the
bench, reported 18 seconds at the bank and 47 seconds at the top at a load
of 13 to 16 on 15 cores. Most of the top's figure is the build, and the same
check reported 42 seconds before this round, so the top's check already took
more than 40 seconds with its build.

Weaknesses
~~~~~~~~~~

* The bank run allows a slot for every multiple of 256, although only the
  visits to the even macro take one. A refresh that visited twice as often
  would lose about 6 slots in this run and still pass, because the interface
  bounds the slots and not the visits.
* The bound on the event queue's wait rests on the port refusing events only
  when the queue is full. The interface states no depth for that queue, so a
  bench cannot bound the wait from the documents alone.
* The top queries come ``W + C`` after the bound on the event queue's wait,
  about 860 cycles after the claims, because the interface allows no less. A table that wrote a claim
  result late but within that time would pass. Only the last four claims are
  queried.

Refresh slack and fused updates
-------------------------------

A review found two counterexamples in the bank's arbiter as it stood after
the mends of `Refresh slots and map writes`_ (commit 56b6564), and both were
mended in ``rtl/rlp_bank_arbiter.sv``. A refresh op refilled its
limiter up to 64 ticks before the tick, which an update that waits longer
than that in the control queue can overtake at one tick per cycle. A rate
update was fused into the head query only when its tick was not later than
the query's, so behind a backed-up query queue the updates stamped in a later
tick each waited 8 cycles and took a query slot. The two checks below are
added to existing bank runs and print no figure. Each fails before the mend
and passes after it.

Rate update held past a refresh visit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``+test=refresh_follow`` claims 40 more limiters at rate
100, with the tick at one per cycle. It takes the even limiter whose refresh
visit comes first at least 600 ticks ahead (limiter 20, visited when the tick
passes 5,376), four other even limiters for a query stream and 12 more for
releases. The limiter is emptied by queries 300 ticks before the visit. The
stream then sends one query per cycle over the four limiters in turn, so no
visit can borrow a read. Ninety-two ticks before the visit the 12 releases are
driven back to back, followed by an update of the limiter to rate 0, which is
stamped 79 ticks before the visit. Each release holds the free list for 11
cycles, so the update issues after the visit has started, and the run fails
if its credit returns earlier.

The limiter then holds the tokens of 221 ticks at rate 100 (22,100), and a
query asks for one byte more (1,382 bytes). The model gives not eligible with
a retry of exactly 65,535. A refresh that refilled to 64 ticks before the
visit would credit 15 more ticks at the old rate (23,600 tokens), and the
query would be eligible.

Before the mend, on commit 56b6564, the run fails::

    [refresh_follow] cycle 5584 tick 5584: update stamped at tick 5297, 79 ticks before the visit; visit from cycle 5381, update credit at cycle 5520
    [refresh_follow] cycle 5584 tick 5584: query of 1382 bytes on limiter 20, which holds 22100 tokens at rate 0 (23600 with a refill to 64 ticks before the visit)
    ERROR [refresh_follow] cycle 5594: limiter 20 length 1382 (tokens 22100 rate 0): got eligible 1 retry 0, expected eligible 0 retry 65535..65535

After the mend the query is not eligible with a retry of 65,535 and the run
passes.

Fused updates behind a query backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``+test=one_macro`` runs one query per cycle on one even
limiter (limiter 4) with an update of that limiter every 4 cycles, and the
tick once every 16 cycles. The bench holds all 29 query credits for this
part. The limiter is first set to rate 1,024 and emptied. After 60 updates,
updates of 16 other limiters of the even macro follow, and each waits 8
cycles and takes one query slot, so the query queue is left with a backlog of
16. Sixty more updates keep the rate, because some of them wait behind the
other limiters' ops and can take effect after later queries. The updates after
them alternate between rates 1,024 and 1,536.

The run then measures 1,500 cycles. Every cycle must give a verdict, so no
update may take a slot. The backlog is taken from the verdict latency, which
must be at least 12 cycles over the latency measured before the backlog
(9 cycles). Both eligible and not eligible verdicts must occur.

An update fused into a query with an earlier tick takes effect first, and the
queries between the head and the update's drive are also served after it. A
query may therefore see the tokens of up to 4 ticks more at the higher rate
than the model, which applies the ops in drive order, and its retry may be
computed at either rate. The run chooses each length so that the verdict is
the same either way (at most the tokens left by the queries ahead, or more
than the tokens plus 5 ticks at 1,536) and widens the retry bound to cover
both rates and the extra ticks. The model fails a query whose length falls
inside that band.

==================  ==================  ========  ================  =======
RTL                 Verdicts in 1,500   Eligible  Latency (cycles)  Backlog
                    cycles
==================  ==================  ========  ================  =======
before the mend     1,407               467       34 to 35          25
after the mend      1,500               455       25                16
==================  ==================  ========  ================  =======

Before the mend, on commit 56b6564, the run fails::

    [one_macro] cycle 17170 tick 15060: limiter 4: 1407 verdicts (467 eligible) in 1500 cycles with 375 own updates, latency 34 to 35 cycles against 9 alone
    ERROR [one_macro] cycle 17170: 93.8% verdicts on limiter 4 with its own updates behind a backlog of 25 queries

The updates that took slots grew the backlog from 16 to 25 queries. No
verdict differed from the model on either RTL. The widened bound accepted a
retry formed at either rate, which let the fault mended in release 1.7 pass.
That bound is gone (see `Fused updates behind a backlog, checked exactly`_).

Run times and mutants
~~~~~~~~~~~~~~~~~~~~~

The simulator's wall times in ``signoff run signoff/rlp_bank.toml --only
lock,design,bench,coverage,mutants -j 6`` (``build/ci-bank``) are below, with
those of a bench run on this branch's base on the same machine. The load
varied between the runs, so the totals show little more than that the new
parts add no measurable time. The bench check, which also builds the bench,
reported 37 seconds in that run and 19 to 33 seconds in bench-only runs.

=================================  ===========  ===========
Run                                Base         New checks
=================================  ===========  ===========
bank ``+test=refresh_follow``      0.028 s      0.021 s
bank ``+test=one_macro``           0.087 s      0.085 s
bank, all eleven runs together     1.20 s       0.81 s
=================================  ===========  ===========

``+test=refresh_follow`` now ends at cycle 5,674 instead of 4,404, and
``+test=one_macro`` at cycle 17,276 instead of 14,960.

The fused-update change of the arbiter came before these checks, so the
draw is no longer the one of `Draw after the refresh and map-write mends`_,
which was made on the RTL of ``56b6564``. On the release RTL the same run
catches 26 of 30 over all modules (2 more proved equivalent, 1 set aside)
and 19 of 20 in control logic, against bars of 26 and 14. The survivors are
bank 8 (bit 28 of the owner macro's write data, unused), 19 (the refresh's
pending flag inverted where it becomes required, which only delays a visit
by 256 ticks), 21 (release decode with bit 1 of the op stuck at 0, as
bank 24 of release 1.0) and 22 (the need of a non-query op on the odd
pipeline, which stage 3 ignores) over all modules, and bank 109 (a control
queue entry's reset, as bank 110 of release 1.1) in control logic. Whether
the new checks alone catch any drawn mutant was not checked.

The top's draw on the release RTL, with the benches before these two bank
checks (``--only lock,design,bench,coverage,mutants -j 7``), catches 26 of
30 over all modules and 18 of 20 in control logic. The survivors are top 2,
8 and 12 with the causes above, top 16 (bit 5 of bank 3's tick copy), which
the update against a refresh caught only while the refresh slack was 64
ticks, top 106 (as above), and top 109 (bank 2's arbiter enable stuck at 0
in the refresh phase register, which makes refresh visit often while tick
bit 8 is 1 and changes no verdict).

Weaknesses
~~~~~~~~~~

* The refresh check builds a lead of 79 ticks. It catches a slack below that,
  but not one between 79 and the longest wait ``C`` plus ``W``, which would
  also be wrong at one tick per cycle.
* The refresh check takes the visit of its limiter from the specification's
  schedule and the limiter from the free list's order. If either changes the
  update may issue before the visit, and the run then fails rather than
  passing without a check.
* The backlog check avoids the lengths whose verdict depends on the order of
  a query and a nearby update, and widens the retry bound. A fused op that
  refilled to the query's tick instead of the later one would shift the
  tokens by the rate step of 512 for each tick between the two, and could
  pass.
* The backlog is read from the latency at the ports, because the bench cannot
  see the query queue.
* The earlier part of ``+test=refresh_follow`` places its queries for a slack
  of 64 ticks. With 4,096 its limiters were refilled less than 4,096 ticks
  before their visits, so those refresh ops credit nothing, and that part no
  longer checks a refresh that refills. It was not changed in this round.

Fused order and core reset reads
--------------------------------

Release 1.7's RTL mends two faults of release 1.6 (commits ``e8c0d93`` and
``cdb1537``). The checks below are written from the interface. Each failed
before the mend, on release 1.6's RTL (``0f49d64``), and passes after it.

Fused query and update
~~~~~~~~~~~~~~~~~~~~~~

A rate update that reaches the head of the control queue together with a
query on its limiter is fused into the query. The fused op refills at the old
rate to the later of the two ticks, compares and debits, and writes back the
new rate. The query therefore takes effect first when its tick is not earlier
than the update's, and after the update otherwise, with its retry formed at
the rate in force when it takes effect. Release 1.6 formed every retry at the
old rate.

``+test=fused_order`` of the bank testbench claims limiters 0 to 19 at rate
959 with tick 81 and sets each to rate 355 at tick 126, which leaves 43,155
tokens. For each case a query and a rate update of one limiter are driven in
the same cycle with empty queues, so that both reach the heads together. The
ticks are op ticks from the past of the bank's tick, which the bank only
takes differences of. In this run the bench's model applies a pair driven
together in the fused op's order, so every verdict is checked exactly against
it. Three queries at tick 150 then read back the rate and the tokens that the
fused op left.

=======  ======  ==========  ===========  ========  ============  =====================
Limiter  Length  Query tick  Update tick  New rate  Order         Expected verdict
=======  ======  ==========  ===========  ========  ============  =====================
14       5,551   135         138          2,840     update first  retry 15 to 17
16       5,551   135         136          2,840     update first  retry 15 to 17
18       5,551   135         138          90        update first  retry 461 to 491
10       5,551   135         138          12,000    update first  retry 4 to 6
12       5,551   135         135          2,840     query first   retry 120 to 129
8        5,551   135         133          2,840     query first   retry 120 to 129
6        2,900   135         138          2,840     update first  eligible (47,415 tokens)
15       5,551   135         138          2,840     update first  retry 15 to 17
17       5,551   135         138          90        update first  retry 461 to 491
13       5,551   135         135          90        query first   retry 120 to 129
=======  ======  ==========  ===========  ========  ============  =====================

With the update first the query sees 47,415 tokens (46,705 with the update
one tick later) and needs 88,816. With the query first it sees 46,350 at rate
355. The query of 2,900 bytes is eligible only on the update's refill.

Before the mend, on release 1.6's RTL (``0f49d64``), the run fails on the
first case with the retry of the deficit after the update's refill at the
old rate::

    ERROR [fused_order] cycle 459: limiter 14 length 5551 (tokens 47415 rate 2840): got eligible 0 retry 118, expected eligible 0 retry 15..17

With ``+max_errors=20`` it fails every case with the update first and a
query that is not eligible (limiters 14, 16, 18, 10, 15 and 17), on both
macros. The cases with the query first, and the eligible one, pass there too.

Fused updates behind a backlog, checked exactly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until this release the backlog part of the bank's ``+test=one_macro`` (see
`Fused updates behind a query backlog`_) widened the retry bound to cover
either rate, which is why it passed on release 1.6. An update meets the query
at the head of the query queue, and in a steady stream that query was driven a
fixed number of cycles from the update, the offset. The package
``tb/rlp_tb_pkg.sv`` now holds an order model (``rlp_order_model``) for one
limiter. It keeps one hypothesis for each offset from -56 to +24 cycles and
each tick phase still open, each with its own state. For each update and each
query in drive order, a hypothesis applies the update ahead of the query when
the update's drive plus the offset comes earlier, or at the same cycle with a
later tick, and checks the verdict exactly. A verdict that a hypothesis does
not give ends it, and the run fails when none is left. Hypotheses that would
need an update driven after the verdict are dropped.

The offset is steady only while no update waits behind other ops. The part now
sends 60 updates of its limiter that keep the rate, then the 16 updates of
other limiters that build the backlog, and hands the limiter to the order model
only once every control credit has returned. After 64 more cycles, 450 updates
alternate between rates 384 and 2,816, with lengths that leave about half of
the verdicts eligible. The run still needs a verdict in every cycle and a
backlog of at least 12, and now also 100 queries or more that took effect
behind an update with a later tick.

After the mend the run finds the offset of -16 cycles alone, the backlog of
16 queries, with 395 queries behind a later update and 336 of 1,500 verdicts
eligible. Before the mend the first such query fails::

    ERROR [one_macro] cycle 15488: limiter 4 length 1062 sent at cycle 15463 tick 14953: got eligible 0 retry 16, which no order of its updates gives; expected eligible 0 retry 42..46 (tokens 1039 rate 384, shift -16, behind an update with a later tick) or eligible 0 retry 17..20 (tokens 15 rate 1024, shift -15)

The retry of 16 is the deficit after the update's refill at the old rate of
1,024.

Fused updates at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard can hand one QP to the same order model, with every tick phase
that is still open. The last part of the top's ``+test=one_macro`` takes a QP
whose limiter is even in its bank, lowers its rate to 600 and streams queries
of 500 to 2,000 bytes at one per cycle, which keeps its bucket nearly empty.
Forty updates of 16 other QPs of the same bank and macro, one every 4 cycles
and each keeping its rate, take a query slot each and leave a backlog. After
``W + C`` cycles the QP goes to the order model, and 300 updates of it follow,
one every 4 cycles, at rates of 300 to 400 and 2,600 to 3,000 in turn. The
run needs a latency at least 12 cycles over the stream's own (14 cycles) and
50 queries or more behind an update with a later tick.

After the mend one offset is left (-12 cycles), the latency is 29 cycles, and
225 queries took effect behind a later update. Before the mend the scoreboard
fails::

    ERROR [one_macro] cycle 45840 time 36689000: verdict tag 52 qp 77 length 1284 accepted at cycle 45811: got eligible 0 retry 29, which no order of its updates gives; expected eligible 0 retry 45..49 (tokens 3607 rate 377, shift -12, behind an update with a later tick) or eligible 0 retry 30..33 (tokens 3007 rate 600, shift -11)

The retry of 29 is the deficit after the update's refill at the old rate of
600.

Refresh slots at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The same run also streams one query per cycle for 4,200 cycles over 8 QPs of
one token macro in each bank in turn, with no event. It allows one lost slot
for each multiple of 256 ticks that the tick passes, and one more, as the
interface's bound for refresh on a gapless stream gives. No slot is lost on
either RTL. The check was added for top mutant 109 (see `Release 1.7 draw`_).

Core reset against a register read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read that the core has answered is completed by the ring side. If
``core_rst_n`` fell 7 to 26 ns after the core's answer, release 1.6 cleared
the held answer before the ring side took it, and the read returned 0 without
the error status. ``LINE_RATE`` never holds 0. Data read must be a value that
the register held, so a read without the error status must return the value
from before the reset or the reset value. Note that the interface's `Reset
and initialization` still says that such a read returns 0 (see
`Weaknesses of the release 1.7 checks`_).

The last part of the top's ``+test=core_reset`` places the fall of
``core_rst_n`` against the ring edge that takes the request byte and sweeps
it in 1 ns steps. The bench cannot see the core's answer, so the window runs
from before the request reaches the core to after the response has started
(60 ns after the request byte when no reset comes). Each point waits for the
core to be ready, polls ``STATUS``, writes the register, reads it back for an
even number of earlier core accesses, and then reads it with the reset placed.
The reset is held for 40, 50 or 60 ns, and the next point waits for the
initialization. The ring clock is moved by 0.2 ns at every point, so the
request edge meets clk_core at four phases (0.1, 0.3, 0.5 and 0.7 ns after a
rising edge).

============  ===============  =========  =====================  =========================
Register      Value written    Accesses   Offsets (ns)           Accepted answers
============  ===============  =========  =====================  =========================
LINE_RATE     5,817            1          -2 to 62               error, 5,817 or 20,480
LINE_RATE     5,817            2          -2 to 26               error, 5,817 or 20,480
SCRATCH_CORE  0x3A5C           1 and 2    20 to 40               error, 0x3A5C or 0
VERDICTS      5 (5 queries)    0          -24 to 2               error, 5 or 0
============  ===============  =========  =====================  =========================

After the mend every ``LINE_RATE`` read whose reset fell 29 ns or less after
the request byte is answered with the error status, and every later one
returns 5,817. The same holds for ``SCRATCH_CORE``. ``VERDICTS`` is read from
its copy in the ring domain, so it returns 5 unless the reset fell 11 ns or
more before the request byte.

Before the mend, on release 1.6's RTL (``0f49d64``), the run fails at the first
point past the core's answer::

    ERROR [core_reset] cycle 106620 time 85313000: read of LINE_RATE (10) with 1 earlier core register access, core_rst_n falling 30.0 ns after its request byte: no error and data 0000, expected the error status, 16b9 or 5000

With ``+max_errors=1000`` the reads with one earlier access fail at every
offset from 30 to 47 ns, and ``SCRATCH_CORE`` returns 0 (its reset value) at
the same offsets. No read with the reset before the answer returned data
without the error status on either RTL, at either parity.

Run times
~~~~~~~~~

The times are the simulator's wall times in ``signoff run ... --only
design,bench`` with ``-j 6`` on this branch, against those of its base on the
same machine. The load varied between the runs.

=====================================  ===========  ===========
Run                                    Base         Release 1.7
=====================================  ===========  ===========
bank ``+test=one_macro``               0.050 s      0.078 s
bank ``+test=fused_order``             (new)        0.004 s
bank, all runs together                1.19 s       0.85 s
top ``+test=one_macro``                0.93 s       1.29 s
top ``+test=core_reset``               0.63 s       7.78 s
top, all twelve runs together          13.2 s       20.2 s
=====================================  ===========  ===========

``+test=core_reset`` now simulates 304 us instead of 23 us, most of it in the
142 initializations of 2,053 cycles, and its watchdog is 500 us. The bench
check reported 30 seconds at the bank and 50 seconds at the top, both with
their builds.

Release 1.7 draw
~~~~~~~~~~~~~~~~

The mends changed the expressions of the bank's arbiter and pipeline and of
the top's reset control, core registers and Gray counters, so the sign-off
command drew both levels' mutants anew for release 1.7's RTL, with the usual
seed. The counts below come from ``signoff run signoff/rlp_bank.toml --only
lock,design,bench,coverage,mutants -j 4`` (``build/ci-bank``) and then the
same for ``signoff/ingham_rlp.toml`` with ``-j 6`` (``build/ci-top``), with
the benches of this round. The first column gives the same draws judged by
the benches of release 1.6, run beforehand on a copy of this branch's base.
The bank's run took 5 minutes and the top's 9.

==========  =======  ===================  ===================  ========
Level       Draw     Release 1.6 benches  Release 1.7 benches  Required
==========  =======  ===================  ===================  ========
ingham_rlp  all      26 of 30             26 of 30             26
ingham_rlp  control  18 of 20             20 of 20             14
rlp_bank    all      26 of 30             26 of 30             26
rlp_bank    control  19 of 20             19 of 20             14
==========  =======  ===================  ===================  ========

The bank's draw over all modules proved 2 mutants equivalent and set 1 aside,
as did its control draw. The top's draw over all modules proved 1
equivalent. The new checks of the two faults catch no drawn mutant that the
other runs miss. Two checks were added for the top's control survivors, and
each was seen to fail by repeating the mutant's run with the new bench. The
lines below are from the sign-off run's own logs (``mutants/runs/N.log``).

* Top 106 (control), the core reset synchronizer's first stage stuck at 1,
  releases the core one edge early. The interface now gives the delay to
  ``query_ready`` (2,053 or 2,054 cycles after ``core_rst_n`` rises), and
  every run counts it against 2,054 edges from the last edge that samples
  the reset low, which is that delay and the edge that samples ready. Every
  reset of the runs gives 2,054 or 2,055 with the PLL locked. The mutant fails
  at the first core reset of ``+test=ring_reset``::

      ERROR [ring_reset] cycle 14150 time 11739000: ready after 2053 cycles, initialization takes 2054

* Top 109 (control), bank 2's arbiter enable stuck at 0 in the logic of the
  refresh phase register, keeps a visit pending all through each half period
  in which tick bit 8 is 1. The streams of `Refresh slots at the top`_ catch
  it in bank 2::

      ERROR [one_macro] cycle 39173 time 31326000: 31 query slots lost in 262 ticks of a gapless stream from qp 151, refresh may take one every 256 ticks (2)

The survivors are these:

=======  =======  ==================================  ===================================================
Level    Number   Change                              Why it survives
=======  =======  ==================================  ===================================================
top      2        reset value of the ring's request   As top 2 of release 1.0. Both halves of the
                  address                             crossing are cleared before a request is sent.
top      8        push onto an empty free list of     As top 8 of release 1.0. The allocator never sends
                  bank 2 leaves the push pending      a bank more claims than its free count, and the
                                                      bank bench catches the same fault.
top      12       ``scan_en`` stuck at 1 at the test  As top 12 of release 1.2. It changes power only.
                  enable of bank 1's even token read
                  gate
top      16       bit 5 of bank 3's tick copy         Refresh refills to 4,096 ticks before the tick, so
                  inverted                            an error of 32 ticks changes no verdict. It moves
                                                      bank 3's visits by 32 ticks (512 cycles). A trial
                                                      stream over 8 QPs in turn, which lends no read,
                                                      lost its one slot on the mended RTL at tick
                                                      1,851, 59 ticks after the multiple of 256, so
                                                      the cycle of a lost slot does not place a visit
                                                      closely enough to see the mutant.
bank     8        bit 28 of the owner macro's write   An unused bit of the free-list word, as bank 7 of
                  data                                release 1.0.
bank     19       refresh pending inverted where a    A due visit waits for the next multiple of 256 and
                  borrowed check makes the refresh    then issues. The refill it gives changes no verdict
                  required                            and the slot bound holds.
bank     21       release decode with bit 1 of the    As bank 24 of release 1.0. The interface defines no
                  op stuck at 0                       op code 3.
bank     22       the need of a control op on the     As bank 25 of release 1.1. Stage 3 takes the need
                  odd pipeline                        of any kind but a query as 0.
bank     109      reset term of a control queue       As bank 110 of release 1.1. Every entry is written
control           entry's gate stuck at 0             before it is read.
=======  =======  ==================================  ===================================================

Weaknesses of the release 1.7 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The order model needs one offset between an update and the query it meets
  for the whole stream. Where updates wait behind other ops, as during the
  build-up of a backlog, the offset moves and the ports do not show it, so the
  runs send no update of the streamed limiter then. The earlier keep-rate
  updates of the bank's backlog part come with no backlog, where drive order
  is exact.
* At the top the order model assumes that the event path to the bank takes a
  fixed time. An event queue that held an update for a varying time would
  end every hypothesis and fail, not pass.
* ``+test=fused_order`` takes its limiters from the free list's order after a
  reset (index order), which the specification gives. If that order changed,
  the run would fail rather than check less.
* The sweep places the reset against the request byte, not against the core's
  answer, which the bench cannot see. The reads with two earlier core accesses
  are swept only to 26 ns, before the answer that the one-access sweep places
  at about 30 ns. ``SCRATCH_CORE`` and ``VERDICTS`` are swept over 21 and 27
  points only, because each point costs a full initialization (about 50 ms of
  simulation). In a simulation without delays the Gray code of a counter
  steps to 0 at one edge, so no sweep can show a torn count.
* The interface's `Reset and initialization` still says that a read returns 0
  when ``core_rst_n`` fell within 26 ns of the core's answer. The bench takes
  the requirements' rule instead, which the mended RTL meets, and the
  interface should be brought into line with it.
* The ready delay is checked as a minimum of 2,054 sampled edges. The maximum
  of the interface (2,054 cycles) is not checked, because a PLL relock
  lengthens it.

Pushes onto a deep free list
----------------------------

A release pushes its limiter onto the bank's free list in four cycles: read
and clear the owner word of the limiter, then read and write the stack slot
(`Free list` in :doc:`specification`). Word *i* holds both stack slot *i* and
the owner of limiter *i*, so the clear of the owner must keep bits 7:0, which
are stack slot *i*. A clear that loses them shows only when slot *i* is in
use, that is when the limiter is released onto a list deeper than its index,
and only once the claims reach that slot. Releases at a full or nearly full
pool, or in rising index order, never meet that case. Two runs release
limiters with low indices onto a deep list and then claim the list empty:

* ``+test=free_list`` of the bank bench claims 16 limiters, releases every
  second one (8 releases onto a list of 240 to 247 entries), and then claims
  until all 256 limiters are held. The claim monitor fails a claim that gets a
  limiter that another QP holds, and the run fails if any limiter was never
  handed out. The 8 limiters kept are then queried.
* ``+test=exhaust`` at the top claims 64 QPs and releases them all before the
  1,064 claims of the fill, so that each bank's fill takes every entry of its
  list. After the fill every mapped QP gets queries of length 16,383 back to
  back, two more than its tokens refilled to the first of them cover
  (16,775 queries over 1,024 QPs). The run fails if the model ends the drain
  of a QP with tokens for another such query, that is with no refusal
  expected. With three queries fewer for each QP that check failed in the
  simulator (``drain of qp 4885 ends with 268836 tokens, no refusal
  expected``). A QP whose limiter was claimed again
  for another QP is answered as stale (eligible, no debit) and fails at its
  first expected refusal.

Both runs fail when the owner clear of the push writes 0 to the whole word
(the owner write of ``PUSH_CLEAR_OWNER`` in ``rtl/rlp_bank_freelist.sv``
emptied), and pass on the RTL as it is. The lines are from ``signoff run
signoff/<level>.toml --only design,bench -j 3`` on a copy of the tree with
that one line emptied; every other run of both benches passes on that copy,
and so do all 15 bank and 17 top items with the benches of release 1.7::

    ERROR [free_list] cycle 1398: claim for qp 2232 got limiter 0, which belongs to qp 1000
    ERROR [exhaust] cycle 11649 time 9336000: verdict tag 362 qp 2221 length 16383 accepted at cycle 11635: got eligible 1 retry 0, expected eligible 0 retry 18..21 (mapped 1 rate 14300 tokens 14555, tick phase 12)

With the fault the slots of the released limiters hold limiter 0, so
limiter 0 is handed to several QPs of a bank at the end of the fill, and the
limiters that those slots held are never handed out. The free counts stay
right, so the register reads alone do not show it; a later release of such a
QP is refused with ``clm_error``, which the register reads of the later parts
also catch.

The landing checks (``bash .ci/run``) passed on a clean clone of commit
``40dec0f``, which holds these benches: 11 passed, 0 failed, among them
``signoff run ... --only lock,design,bench,coverage,mutants`` at both levels
with ``-j 10``. The
mutant draws are those of `Release 1.7 draw`_, with the same counts (bank 26
of 30 and 19 of 20, top 26 of 30 and 20 of 20) and the same survivors. The
bench figures of both levels are those of release 1.7. In that run
``+test=exhaust`` simulated 40 us in 1.3 s of wall time in Verilator, and
``+test=free_list`` 2 us in 0.017 s.

Weaknesses:

* Both runs rely on the order of the free list after a reset, which hands out
  limiters 0, 1, 2 and so on, so that the limiters released early have indices
  below the depth of the list. A free list that handed out high indices
  first would make the releases address slots that are not in use, and the
  runs would check less without failing.
* After the drain every bucket of the fill is nearly empty, so the queries of
  the later parts of ``+test=exhaust`` meet few tokens until the buckets have
  refilled.

Scan shift simulation
---------------------

Every register except the reset synchronizers sits on a scan chain, 4 chains
in a bank and 16 at the top. Each top chain runs from its ``scan_in`` port
through about 248 top registers into one bank chain and leaves on
``scan_out``. The scan flops have QN only, so every stage inverts.

``scripts/scan_shift.py`` reads the routed netlist of a level (and the bank's
netlist for the top) and walks each chain back from ``scan_out`` to
``scan_in`` through buffers, inverters, scan flops and the bank's own chains.
The walk fails at a break, a loop or a scan flop that is on no chain. It then
simulates the netlist on the kit's cell models from an unknown state, with
``test_mode`` and ``scan_en`` at 1 and the test clock at 100 MHz, and shifts
a walking one, a walking zero and 96 random bits through every chain at once.
Every bit must leave after exactly the traced length, inverted when the chain
holds an odd number of inversions, and the output must stay unknown until the
first bit can arrive.

Run it with::

    make rlp_bank-shift-sim ingham_rlp-shift-sim CPUS=12-14 THREADS=3

The simulator command comes from ``SIM_CHECK`` in ``tools/tools.mk``, and the
work files go to ``build/scan_shift/<level>/``. The last run passed at both
levels, every checked bit correct:

==========  ======  ============  =================  ==============
Level       Chains  Scan flops    Chain length       Shift cycles
==========  ======  ============  =================  ==============
rlp_bank    4       5,615         1,403 to 1,404     1,516
ingham_rlp  16      3,961 + bank  1,650 to 1,652     1,812
==========  ======  ============  =================  ==============

A bank netlist with the SI pin of one flop tied to 0 fails at the walk, and
one with the SE pin of one flop tied to 0 fails in simulation with 59 wrong
bits on chain 0.

Reset simulation
----------------

``scripts/reset_x_check.py`` runs ``tb/reset_x_tb.sv``, which holds the RTL
top level and a separate ``rlp_bank`` with the macro models. Every register
starts unknown. The bench asserts ``core_rst_n``, ``ring_rst_n`` and the bank's
``rst_n`` at 1 ns, releases the top resets after 6 ring cycles and the bank's
after 8 core cycles, and waits for ``query_ready`` and ``event_ready`` after
PLL lock and initialization. It then pulses the ring reset and the core reset
for 6 ring cycles each, waits for the core to become ready again, and runs 400
more core cycles.

Each control output is checked for X or Z between every two rising edges of
its clock, from the edge count below on (counted after the fall of its reset or
of PLL lock).

================  ========  =====
Output            Clock     Edges
================  ========  =====
query_ready       clk_core  2
event_ready       clk_core  2
verdict_valid     clk_core  3
ring_in_ready     clk_ring  2
ring_out_valid    clk_ring  3
clm_valid         bank clk  3
clm_error         bank clk  3
vrd_valid         bank clk  3
qry_credit        bank clk  3
ctl_credit        bank clk  3
================  ========  =====

``core_clk_out`` is checked at every change once the PLL holds lock.
``ring_out_valid`` is a register behind the synchronized reset, so it is
checked from the third ring edge, like ``verdict_valid``. ``scan_out`` is left
out because the scan flops have no reset, so in the netlist it carries state
that no reset defines.

Run it with::

    make reset-x-sim CPUS=12-14 THREADS=3

The last run passed with 68,362 samples and none unknown. A copy of the RTL
without the reset of ``ring_out_valid`` fails with 8 unknown samples, and one
without the reset of the bank pipeline's verdict flag fails on ``vrd_valid``.

Crossing reset simulation
-------------------------

The top-level bench cannot reach inside the block, and the PLL model holds
lock low for at least 1 us, so two cases of the register crossing are tested
in a bench of their own: a lock drop shorter than a ring cycle, and the Gray
counters' steps around a reset. ``tb/crossing_reset_tb.sv`` holds the RTL's
``rlp_reset_control``, ``rlp_core_registers``, ``rlp_ring_unit`` and two
``rlp_gray_counter`` instances (CLAIMS and VERDICTS), wired as the top wires
them. RELEASES and CLAIM_FAILS are tied to 0. The bench drives clk_core
(0.8 ns) and clk_ring (10 ns) as free-running clocks of its own, together with
``lock``, ``core_rst_n`` and ``ring_rst_n``, and keeps ``test_mode`` at 0. The
test muxes in ``rlp_reset_sync`` run on the kit's own models of
INVx2_ASAP7_75t_R and AO22x2_ASAP7_75t_R, read from the platform folder. No
clock gate or clock mux is instantiated.

The rest of the core is replaced by stand-ins:

* ``init_done`` rises 128 core cycles after the core reset ends, in place of
  the 2,048 cycles of the real initialization.
* Every free count is 256 and no bank reports an error.
* Counter increments pass a register that the core reset clears, and start
  only once ``init_done`` is 1. CLAIMS steps when the bench asks. VERDICTS
  steps on a pseudo-random pattern, often in consecutive cycles, from the start
  of each case until the checks after its reset.

Stimulus
~~~~~~~~

Each case prepares the registers, sends one access as a ring frame, pulls one
reset pin or ``lock`` low at an offset from the frame's first byte, waits
until STATUS shows a ready core again, and then reads the registers back.
Before each access the bench writes LINE_RATE to 5,817 (its reset value is
20,480) and SCRATCH_CORE to a new value, steps CLAIMS 3 to 13 times, and
sends one more read when needed so that the request toggle is at the wanted
parity. Four accesses are swept, each after an even and an odd number of
earlier core accesses: reads of LINE_RATE (0x10), SCRATCH_CORE (0x11) and
CLAIMS (0x20), and a write of SCRATCH_CORE. The offsets run in steps of
0.7 ns from 12 ns before the first byte to 12 ns after the response's first
byte, which comes 60 ns after the first byte for a core register read, 80 ns
for a write and 20 ns for CLAIMS.

==========  ==========================  ===========  =====================
Sweep       Pulse                       Step         Cases at one phase
==========  ==========================  ===========  =====================
core reset  ``core_rst_n`` low 40,      0.7 ns       about 900
            47 or 54 ns
ring reset  ``ring_rst_n`` low 40,      0.7 ns       about 900
            47 or 54 ns
short lock  ``lock`` low 1 to 30 ns,    0.7 ns       about 900
            12 widths in turn
long lock   ``lock`` low 1.0 or 1.1 us  3.1 ns       about 200
==========  ==========================  ===========  =====================

The four sweeps run at four phases of clk_ring against clk_core, 0.1 ns
apart. Ten ring periods are 12.5 core periods, so each phase also gives the
one 0.4 ns away. The seed sets the first phase, and the script runs seeds 1
and 2.

Checks
~~~~~~

The bench keeps its own model of LINE_RATE, SCRATCH_CORE and the two counts.
It records each request that the ring sends (a change of the request toggle
while the ring's crossing reset is off) and each request that the core takes
(``request_pending`` and the held request inside ``u_core_registers``). A
write changes the model only when the core performs it after initialization,
and a core reset restores the reset values.

=====================  ====================================================
Rule                   A failure is
=====================  ====================================================
value held             a read answered without the error status that
                       returns a value which its register did not hold
                       from the start of the access to its response
counts after a reset   once STATUS shows a ready core after a core reset or
                       a lock drop, a read of CLAIMS that is not 0, or any
                       read of LINE_RATE, SCRATCH_CORE, CLAIMS or VERDICTS
                       that differs from the model (before and after three
                       more claims)
Gray step              a change of more than one bit of either Gray
                       register at a core edge at which
                       ``ring_crossing_reset_n`` is 1
no lost access         a core access answered without the error status that
                       the core did not perform exactly once
no hung access         no response 40 ring cycles after the request, or
                       ``ring_in_ready`` low for 600 cycles
no repeated access     the core performing a request that the ring did not
                       send, that the ring's crossing reset has withdrawn,
                       that it already performed, or with another address,
                       flag or data
answers                the error status with no reset before the response,
                       read data other than 0 with the error status, a
                       dropped frame without a ring reset, a response byte
                       that no access waits for, or a wrong address in the
                       response
=====================  ====================================================

A request that the core takes during its initialization is refused. It is
answered with the error status and changes no register, so the bench counts
it but does not fail on it. On the current RTL a lock drop of 13 ns or less
can end the core reset before the ring crossing reset reaches the core (X13).
In that gap the request receiver is out of reset and takes the ring's toggle,
which the ring has not yet cleared, a second time. The log gives the count
for each sweep (about 275 in each short lock sweep, with widths of 1 to
13 ns). Such a take is harmless only because the initialization outlasts the
gap.

Running
~~~~~~~

Run it with::

    make crossing-reset-sim CPUS=12-14 THREADS=3

Both seeds together take about 17 s and simulate 11.7 ms each. The script
prints the bench's progress, keeps a log for each seed in
``build/crossing_reset/``, and fails on any failing line, a missing pass
line, a simulator error or a run of more than five minutes.

Results
~~~~~~~

=====================  ==============================================  ========
RTL                    Failures with seed 1                            Result
=====================  ==============================================  ========
0f49d64 (release 1.6)  15,030: 14,618 Gray steps, 412 reads of         fails
                       LINE_RATE that return 0 without error
cdb1537 (first mend)   3,802, all in the short lock sweeps: 2,456      fails
                       Gray steps, 1,346 reads of CLAIMS that return
                       the count from before the reset
ef1f1af (current)      none, in 11,652 cases                           passes
=====================  ==============================================  ========

Before the mend (release 1.6's RTL, 0f49d64), the core reset clears the
answer and the Gray registers while the ring side still samples them::

    crossing_reset: FAIL core_rst_n low 40.0 ns at +30.1 ns, read LINE_RATE
    after an even number of core accesses (ring edges 0.227 ns after
    clk_core): read of LINE_RATE returned 0 without error, a value it never
    held (held 5817, 20480)

On the first form of the mend (cdb1537), a plain synchronizer misses a short
lock drop, so the ring side keeps its count while the core's is cleared::

    crossing_reset: FAIL lock low 3.0 ns at -9.8 ns, read LINE_RATE after an
    even number of core accesses (ring edges 0.227 ns after clk_core), after
    it: CLAIMS Gray register steps 000d -> 0001 (2 bits) while the ring side
    samples it

The same case also reads CLAIMS as 9 instead of 0 once the core is ready.

Weaknesses
~~~~~~~~~~

* clk_core keeps running through every lock drop. A PLL that stops its
  clock while unlocked is not modelled here.
* The initialization is 128 cycles long, not 2,048. The refused takes above
  depend on it outlasting the gap before X13, which both lengths do.
* A simulated flop never goes metastable and every bit of a bus changes at
  one instant, so a Gray step is judged from the register's bits at each core
  edge, not from what the ring side captured.
* The ring takes every response byte at once and receives request bytes back
  to back. Only SCRATCH_CORE is written during a reset, and PLL_CTRL, the
  ring registers and test mode are not covered.
* The bench reads ``request_pending`` and the held request inside
  ``rlp_core_registers`` by name, and a renamed register breaks the build.
* The register model follows the requests that the core performs, so a fault
  that drops a write and also reports it as not performed is found only when
  the write was answered without the error status.

Flat timing
-----------

``scripts/flat_timing.py`` times the routed top with each bank's own netlist
and parasitics (``make ingham_rlp-flat``), in both modes at SS and FF. It
fails on any setup or hold miss, on a port group or a PLL pin that is not
reported, and on a run that does not reach its end. It reports each port
group's worst slack (scheduler, events, ring, PLL pins, test and resets) and
the gap between the flat mean reference and the top's own.

The scheduler and event groups count from ``core_clk_out`` in func. For them
the script also times the top with the banks as macros of their timing
views, as the top's sign-off does, and fails when either slack differs from
the flat one by more than 5 ps. It also reports the tap of ``core_clk_out``:
for each port register group, the skew to the pin, the latency where the two
clock paths part and the derate that each check pays (the specification's
forwarded clock part).

Run it with::

    make ingham_rlp-flat CPUS=12-14 THREADS=3

The port group report fails on the logs of release 1.3, whose flat check did
not yet report the groups. The agreement check fails when the run with the
banks as macros is given an event input budget of 420 ps in place of 400 ps
(``--own-sdc``): on a release 1.5 trial built on release 1.2's bank views
the event setup at SS then read 96.5 ps with the banks as macros against
116.5 ps flat.

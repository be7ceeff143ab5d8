Design review
=============

The plan of Ingham-RLP was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its budgets.
The outline (270 x 378 um from 54% bank utilization), the field widths, line
rate 20,480, the 16 SRAMs, the 1% + 2% IR split, the 14-cycle latency sum and
the credit loop (about 7 cycles from send to return, so QUEUE_DEPTH 8 is the
least that works) were recomputed and held. The faults found are listed below with the test or run that covers
each. The rows marked R2 come from a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - One QP queried every cycle and updated every fourth cycle needs 1.25
       bank ops per cycle. With one issue slot the verdict rate drops to 75%
       and the latency grows to about 35 cycles once the queue fills.
     - serious
     - Fixed. Two issue lanes. A rate update on the queried limiter is fused
       into the query, and other control ops issue beside a query on the
       other macro (see R2-1). The remaining case is stated with its
       throughput.
     - ``+test=workload`` (one-QP phase), ``+test=one_macro``,
       bank_pipeline.m
   * - DR-2
     - In a claim burst of one event every four cycles, each map write takes
       a query-copy read, so only 75% of queries (87.5% with random QPs) are
       accepted.
     - serious
     - Fixed. The event copy is written first and the query copy a cycle
       later, when a query on that macro reads the event copy and the event
       unit leaves the cycle free.
     - ``+test=claim_burst`` (verdict rate), protocol.m
   * - DR-3
     - A control op taking a query slot, or a route stage for the northern
       banks only, brings two verdicts to the merge in one cycle. Order is
       lost, and every lost slot adds a cycle of latency for good.
     - serious
     - Fixed. Reorder buffer written at each query's sequence number with a
       port per source. Equal route stages for every bank.
     - ``+test=latency``, order check in every run
   * - DR-4
     - In shift, a 0 shifted through the lock synchronizer resets the core
       and clears every core chain. A tester without ``ref_clk`` holds lock
       low.
     - serious
     - Fixed. In ``test_mode`` each reset comes from its pin through a mux
       after the synchronizer, with lock forced to 1.
     - scan shift simulation at each level, signoff crossings check in shift
   * - DR-5
     - A ring reset alone after a write leaves the two toggles unequal, so the
       core repeats the access. A core reset alone moves a Gray count from 4
       to 0, two bits at once, and the ring can read 7 or 3.
     - serious
     - Fixed. Each reset is synchronized into the other domain and clears both
       halves of every crossing. An access that meets a reset gets the error
       status.
     - ``+test=core_reset``, ``+test=ring_reset`` with accesses in flight
       and in the first cycle after each reset
   * - DR-6
     - A core reset alone, or power-up, leaves stale map and free-list
       contents while the allocator counts 256 free, so one limiter can be
       given to two QPs.
     - serious
     - Fixed. After release the top clears the map (2,048 cycles) and each
       bank rewrites its free list (256 cycles), with ``query_ready`` and
       ``event_ready`` held at 0.
     - ``+test=core_reset`` with claims held, then a claim burst checking
       ownership. Gate-level runs from random starts.
   * - DR-7
     - With ``cfg_div`` and ``cfg_enable`` reset by the ring reset, a ring
       reset alone can relock the PLL and so reset the core.
     - minor
     - Fixed. They are reset by ``core_rst_n`` synchronized into the ring
       domain.
     - ``+test=ring_reset`` (verdicts continue without a gap)
   * - DR-8
     - A claim in flight holds its map word for about 11 cycles, and events on
       that word and behind it wait, so a burst on neighbouring QPs runs at
       one event per 6.5 cycles.
     - minor
     - Fixed. The in-flight table holds the word's current value and applies
       later events on it. Events on other words pass.
     - ``+test=claim_burst`` (one event accepted every four cycles)
   * - DR-9
     - Refresh at elapsed 2^17 with visits every 2^16 ticks lets an op see
       196,607 ticks, which reads as negative in 18 bits and gives a false
       not-eligible verdict.
     - minor
     - Fixed. Refresh at 2^16 + 2^6 credits exactly 2^16 ticks, and every
       limiter is visited within 2^15 ticks.
     - bank bench refresh runs (2^16 + 2^6 and just below 2^17)
   * - R2-1
     - A control op issued beside a forwarded query on the same macro meets
       it at the macro's single write port a few cycles later. Forwarding
       frees only the read port.
     - serious
     - Fixed. A control op never issues beside a query on its own macro. It
       issues beside a query on the other macro, fuses into a query on the
       same limiter, or takes the query slot after 8 cycles.
     - bank_pipeline.m (a write-port conflict is an error),
       ``+test=one_macro``
   * - R2-2
     - The top's IR analysis has no figure for the banks' current. Each bank's
       1% counts from its M6 pins, so both levels can pass while the total
       exceeds 3%.
     - serious
     - Fixed. The top's analysis applies each bank's power from the bank's
       own sign-off run (36.3 mW) at its M6 pins. With it the first grid
       dropped 2.77% of VDD and 3.34% of VSS. An M7 pair over each bank's
       middle, M8 pairs every 5.4 um and M9 pairs placed between the bank
       columns' middles bring it to 1.38% and 0.96% against the 2% share.
     - the top's ir check with the banks' power (runs/2026-12-21-top-grid.rst)
   * - R2-3
     - Asynchronously asserted resets reach synchronous-reset registers at
       different edges. A write strobe and its data that see the reset at
       different edges can corrupt ``cfg_div`` or ``cfg_enable``, which the
       ring reset does not reset.
     - serious
     - Fixed. Two plain flops follow each reset synchronizer and only their
       output is distributed, timed as a synchronous path on both edges. The
       test-mode mux after them is a kit AND-OR cell, because a synthesized
       mux kept a path from the raw pin that test_mode = 0 did not block
       (found by the crossings check of the top).
     - signoff crossings check, timing of the reset paths,
       ``+test=core_reset``, ``+test=ring_reset``
   * - R2-4
     - Disabling or relocking the PLL leaves no core edge to answer a register
       access, and lock loss resets only the core half of the handshake, so
       the ring hangs or loses step.
     - serious
     - Fixed. Synchronized lock low acts as a core reset in the ring domain.
       Core register accesses get the error status and the ring half is
       cleared. The core half is cleared by the core reset, which lock low
       holds.
     - ``+test=core_reset`` with the PLL disabled and enabled again through
       PLL_CTRL
   * - R2-5
     - ``core_clk_out`` has no defined phase relative to the port delays.
     - serious
     - Fixed. From release 1.0 to 1.4 the budgets counted from the mean
       clock arrival at the top's registers, and the forwarded edge was held
       within 40 ps of it. Since release 1.5 (R14-1) the scheduler and event
       budgets count from a generated clock on ``core_clk_out`` itself.
     - the scheduler and event port groups and the tap report of
       ``make ingham_rlp-flat``
   * - DR-10
     - Found after release 1.2, in simulation of the bank's control path. A
       query and an event on one QP were to take effect in acceptance order
       outside ``W = 32`` cycles, widened only by a wait in the top's event
       queue. A release holds the bank's free list for 11 cycles, not the 3 or
       4 that the interface gave, so eight releases sent to bank 0 one every 4
       cycles hold a later rate update about 50 cycles in its control queue,
       which the query lane does not look into. A query 32 cycles after the
       update refills at the old rate 0 and gives eligible 0 and retry 65,535
       where the update promised an eligible verdict. A claim held back the
       same way leaves later queries on its QP unmapped.
     - moderate
     - Fixed in the interface, RTL unchanged. The window is widened by the
       op's wait in the bank's control queue, at most ``C = 800`` cycles
       (derived in the specification), and a claim's map write is bounded the
       same way. Each op's free-list and head time is stated. Keeping ``W``
       would mean matching every query against every older control op on its
       limiter, hundreds of cells a bank beside the one-cycle refill loop,
       while an update or claim a few hundred nanoseconds late only moves the
       QP's change of pace by that much, which a congestion-control loop
       closed over a network round trip tolerates.
     - bank ``+test=control_wait``, top ``+test=backpressure`` (its last
       part). Both fail with ``+old_window``.

Clock gating
------------

The clock gating plan of release 1.1 (the Clock gating section of the
specification) was reviewed the same way, from the requirements and the
clocking section alone, before the gates went into the layout. The cases
worked were a queue entry written in the first cycle after reset,
back-to-back verdicts on one limiter through the forwarding loop, an SRAM
read whose gate opens one cycle late or on a wider enable, the change from
shift to capture, the enable's timing at SS against the gate's earlier clock,
and the reset of each domain alone. The first cycle after reset, the
forwarding loop, the late and the wider SRAM enable, the shift-to-capture
change and each reset alone passed. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - CG-1
     - A macro gate's clock input is joined to the net above the leaf of
       the nearest register. When that register sits behind a queue gate,
       the macro clock also waits for that entry's push, and reads and
       writes of the macro are lost.
     - serious
     - Fixed. The flow joins a macro gate only to a net that traces back to
       the clock port through buffers alone, and the netlist count requires
       exactly one gate on every gated clock path.
     - the clock tree log of each level, ``scripts/gating_figures.py`` on
       the final netlists, the gate-level sign-off runs of both benches
   * - CG-2
     - The tree builder takes a gate's clock input as a sink, so the
       registers behind it would see the clock one gate and one buffer level
       later than their ungated neighbours. Paths from queue entries to the
       arbiter lose that much setup, and paths into the entries lose hold.
     - moderate
     - Fixed. The tree builder balances the branches behind gates against
       the rest of the tree, so each gate is clocked earlier and its
       registers meet the same latency. The gate's enable budget is the
       period less that earlier arrival.
     - per-gate latencies in the bank's tree report, sign-off slack and
       clocks checks, flat timing (runs/2026-12-21-release-1.1.rst)
   * - CG-3
     - The token read enable is the arbiter's issue decision, which reached
       ``ren_in`` 15 ps before the macro's setup at SS in release 1.0. With
       the gate's earlier clock and 45 to 55 ps of latch setup, a gate on
       that enable misses setup.
     - moderate
     - Fixed. The read gates take an early superset: any op at the head of
       either queue, or a refresh waiting. The exact enable still drives
       ``ren_in``. The write and free-list gates take their macro enables,
       which settle over 200 ps earlier.
     - sign-off slack at the gate enable pins, SS and FF
   * - CG-4
     - An enable stuck at 1 is not always power only. A queue entry whose
       gate never closes takes every push and loses its unread op. A dropped
       reset term leaves a register at its power-up value.
     - moderate
     - Noted. Stuck-open queue and buffer gates are caught by the benches.
       Sign-off proves a mutant equivalent only where no output changes, and
       the proof starts from zeros, so a dropped reset term on a register
       that is written before it is read is replaced as proved. Every
       survivor is listed in the verification notes.
     - the mutant check at both levels
   * - CG-5
     - Most of the bank's saving comes from the SRAM views, which charge
       every clock edge at a typical-only view. Quoted as one figure at SS it
       reads as measured.
     - minor
     - Fixed. The run record gives power by group before and after, with
       the macro figures marked as estimates. The drop analysis keeps the
       specification's fixed macro figures on top of the views' power.
     - runs/2026-12-21-release-1.1.rst
   * - CG-6
     - A queue entry enabled by any push would load a stalled push into the
       head of a full queue.
     - minor
     - None needed. The top holds one credit for each entry and never pushes
       into a full queue, and release 1.0 stored a push into a full queue the
       same way. Nothing can stall a push at the bank's input register.
     - ``+test=backpressure`` and the bank bench's queue runs
   * - CG-7
     - ``scan_en`` is held constant in both modes, so its change at the
       gates' test enables is never timed.
     - minor
     - Fixed in the integration notes. ``scan_en`` changes with
       ``test_clk`` low and at least one shift period before the next edge.
       Since CG-9 the shift mode holds ``scan_en`` only at the scan flops,
       and times the port to the gates' test pins with the tester's budget.
     - sign-off slack in the shift mode at the gates' ``SE`` pins
   * - CG-8
     - ``core_clk_out`` could drift from the port registers' mean arrival
       once gated groups change the tree.
     - minor
     - None needed. The scheduler and event port registers are not gated.
       Since release 1.5 their skew to ``core_clk_out`` is inside every port
       path.
     - the tap report of ``make ingham_rlp-flat`` at SS and FF
   * - CG-9
     - Found after the plan review, by a timing probe of the hand-off
       constraints. The shift mode held ``scan_en`` at 1 at the port, so
       every gate's test pin was held high, and a gate whose test pin is
       held high passes no rising edge in the plain timer. Read in ``sta``,
       the shift constraints clocked 393 of the bank's 5,615 registers and
       3,145 of the top's 3,977 on the rising edge, and counted the port
       budgets from the mean over those alone. The sign-off run clocks
       every register, so its reference register had no rising arrival in
       the hand-off files' timing.
     - moderate
     - Fixed. The shift constraints hold ``scan_en`` at the scan flops'
       ``SE`` pins and leave the gates' test pins free, so every gate is
       timed as open. The hand-off check compares each clock's arrival at
       the sign-off run's own reference register, and it failed on the
       earlier constraints.
     - ``make handoff-sdc-check``, runs/2026-12-22-shift-constraints.rst

Releases 1.3 and 1.4
--------------------

The release 1.3 and 1.4 records, the README, the ECO scripts and patches,
the ordering sections of the interface and specification, the top's route
stage, its func constraints and ECO configuration, and the layout picture
were read. No flow was run for these readings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R13-1
     - Flat timing in shift at SS: ``ring_in_data[1]`` into
       ``u_ring_unit.command_data[9]`` missed hold by 1.8 ps. The top's
       sign-off counts the ring budget from the top's registers, the flat
       check from both levels', and the ring registers take ``test_clk`` late
       through a branch that shares only the root with the core.
     - serious
     - Fixed in release 1.4. The route stage repairs hold once more on the
       extracted layout with the ports' min delays moved by the measured gap
       between the references (the specification's port budget references).
     - flat timing of every port group in both modes at SS and FF, in the
       release 1.4 and 1.5 runs
   * - R13-2
     - No single run at one commit passed every own check. The scan shift
       simulation failed on the spare flops in the release run and passed
       only after a later script fix.
     - serious
     - Fixed. A release is one run from a fresh clone at one commit, and is
       repeated whenever a script changes after it starts.
     - the release 1.4 and 1.5 runs
   * - R13-3
     - The top's setup margin on ``event_valid`` into the event unit's
       credit counter moved by tens of ps in three releases whenever the
       bank's views changed, and the top ECO that taps the event port kept
       +1.2 ps.
     - moderate
     - Fixed in release 1.4. The count is the queue count plus the port
       register's valid (RTL, no interface change), and the event port
       registers are placed beside the event pins.
     - the top built on release 1.2's bank views in release 1.4 (path
       within 4.4 ps) and again in release 1.5
   * - R13-4
     - ``C = 800`` cycles is derived from 29 control ops, but the longest wait
       that any run built was 163 cycles.
     - moderate
     - Fixed. The bank bench builds the derived case.
     - ``+test=control_worst``: longest wait 621 cycles, and its bound check
       fails with ``+wait_bound=620``
   * - R13-5
     - The README was about 20,600 characters of release history with
       targets of two releases.
     - minor
     - Fixed. A short hand-off page with one release's figures, the history
       in the release records.
     - README
   * - R14-1
     - The scheduler and event budgets counted from the register nearest the
       mean arrival, and ``core_clk_out`` was held to it by a window counted
       from one register, whose two sides moved between 2 and 60 ps apart
       across builds of release 1.4.
     - serious
     - Fixed in release 1.5. A generated clock on ``core_clk_out`` is the
       reference of every scheduler and event budget, so the skew to each
       port register is inside its paths. The window, its check and the
       delay buffers are gone, and the tap is a fixed buffer (the
       specification's forwarded clock part).
     - the top built on release 1.2's and release 1.5's bank views, the
       scheduler and event groups' worst setup and hold within 9.0 ps; the
       flat check's agreement within 5 ps and its tap report, in the release
       1.5 run
   * - R14-2
     - The top ECO failed its timing group in the release 1.4 run (-46.6 ps,
       ``event_valid`` to ``u_event_unit.ready``) with its spares in three
       clusters up to 59 um apart.
     - serious
     - Fixed. Cells behind timed ports take the nearest spares first
       (``23be26e``).
     - both ECO configurations and both ECO benches in the release 1.5 run
   * - R14-3
     - The repair on the extracted layout rerouted 26,484 nets for 635
       changed cells once port buffers were put back.
     - moderate
     - Fixed. The put-back loop overwrote the snapshot of every net's pins
       with its own load list, so every net compared as new. The two have
       names of their own.
     - the top's route log in the release 1.5 run: 1,431 nets rerouted,
       1,429 of them on the 791 changed or added cells
   * - R14-4
     - doc/integration.rst gave release 1.1 figures beside release 1.4's.
     - minor
     - Fixed. Every figure is release 1.5's or names its source release and
       why it holds.
     - doc/integration.rst

Forwarded clock at release 1.5
------------------------------

The change that counts the scheduler and event budgets from
``core_clk_out`` was reviewed against the requirements before the release,
by working cases through a trial layout of it: hold at FF on every
scheduler and event input with the tree's skew, the outputs' setup at SS,
the shift mode, the PLL's stop and restart, each reset, and what the
documents tell an integrator. The reading covered the constraints, the
clock tree and route scripts, the flat check, the reset, port and PLL-model
RTL, and own timing sessions on the trial layout at SS and FF in both modes,
with a load sweep on the pin. Hold at FF held on all 71 inputs (worst
``event_qp[12]``, +53.0 ps, with 19.1 ps of reconvergence credit), output
setup at SS held (worst ``verdict_tag[1]``, +136.8 ps, the data valid 319 ps
after the pin's edge), and the shift constraints left nothing untimed or
counted twice. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R15-1
     - Every budget counts from the pin's edge, which moves with the load on
       the tap (BUFx4). The pin is timed at 4 fF, and no document said so.
       20 fF delays the edge by 21.8 ps at SS, and 100 fF fails input setup
       at SS and output hold at FF. One net to both receivers, about 290 um
       apart, would carry far more.
     - serious
     - Fixed in the documents. The interface and integration notes give the
       4 fF load and ask for the receiver's first buffer at the pin, and
       the specification gives the cost of a heavier load.
     - the load sweep of this review (own timing at 4, 20, 50 and 100 fF,
       SS and FF)
   * - R15-2
     - Shift times the same inputs from the mean register arrival, which
       gets no reconvergence credit, so shift hold is 12.8 to 29.1 ps below
       func on every scheduler and event input and sets their hold buffers.
     - moderate
     - None in release 1.5. Shift keeps the tester's references, as every
       port in that mode does. The cost is hold buffers on paths with
       4.5 ns of budget. The specification states it.
     - flat timing, scheduler and event groups in shift at FF
   * - R15-3
     - Lock low asserts the core reset synchronizer at once, but its hold
       stages pass it only on clock edges. After a PLL stop the two ready
       outputs keep their last value through the stop and at the first two
       edges after the restart, and a transfer there is dropped without a
       verdict. The interface said that lock low resets the core without an
       edge, and the bench stops the PLL only after quiescing.
     - moderate
     - Fixed in the interface, RTL unchanged. The interface states the
       behaviour and asks the scheduler and engine to hold valid at 0 from
       before a stop or relock until both ready outputs have fallen and
       risen again. A bench run with a transfer at the first edge after a
       restart is not written.
     - none; listed as open in the README
   * - R15-4
     - The PLL model gives one zero-width high pulse when a stop falls in a
       low phase, and the pin's duty cycle is 55% at SS, not the half that
       the interface gave.
     - minor
     - The duty cycle at the pin is in the interface. The model is
       unchanged and the pulse is listed as open.
     - own timing of the pin's edges at SS and FF
   * - R15-5
     - The last stage of the core reset synchronizer gates both ready
       outputs and starts the worst setup path of ``event_ready``, and the
       specification said that no reset changes the port timing.
     - minor
     - Fixed in the specification and the interface.
     - flat timing, scheduler and event groups
   * - R15-6
     - The integrator's rule left out the pin's place, the engine's clock
       wire of about 290 um from the notch corner to the event pins, and
       that the receivers pay all of their own clock delay in hold, and it
       gave the block's 8 ps of hold uncertainty as a promise.
     - moderate
     - Fixed in the integration notes. *L* is defined once from the block's
       pin, both pins' places are given, the block promises no change
       before the edge, and its uncertainties are spent on its own side.
     - doc/integration.rst
   * - R15-7
     - The verdict merge's 54 output and skid registers stand 158 to 193 um
       north of the notch, so their clocks part from ``core_clk_out`` at
       the third level and pay 37.7 ps of pessimism at SS, while the
       specification placed every port register at the notch.
     - moderate
     - Corrected in the specification. A placement region for them would
       move the parting point to the ninth level but moves the reorder
       buffer's logic too, and is not done in release 1.5. Setup on these
       paths keeps over 100 ps.
     - the tap report of ``make ingham_rlp-flat``
   * - R15-8
     - The specification called BUFx4 the leaf buffers' size (the leaves are
       mostly BUFx8), gave the scheduler's 456 ps of setup for events too,
       and gave the first trial's FF tap figures. The port table gave
       clk_core as the scheduler and event ports' clock with no pointer to
       the pin.
     - minor
     - Fixed.
     - doc/specification.rst, doc/interface.rst

Refresh, fused updates and the in-flight table at release 1.6
-------------------------------------------------------------

Release 1.6 mends two faults of the RTL that runs at both levels showed:
dirty words of the event unit's table written lowest slot first, which
starved a claim's map write behind a release stream, and a refresh that took
a query slot at every visit on a gapless stream over several limiters. The
new refresh and write order were reviewed against the requirements and the
specification alone, by working ranges of elapsed ticks, ops in flight
across a refresh, the throughput rules and the table's write-back through
them and recomputing the derived figures (the control-queue bound *C* at both
tick rates, 569 and 605 cycles, the refresh cost, the 24-cycle write-back).
The interface was also read point by point against the RTL, with short
simulations of the top level for every cycle count it gives at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R16-1
     - 120 claims offered every cycle, then 250 releases of other QPs every
       cycle: the table wrote its dirty words lowest slot first, the
       releases reused the low slots, and a claim result in a higher slot
       stayed unwritten for over 430 cycles. Queries on the claimed QPs 509
       cycles after the claim were eligible with retry 0.
     - serious
     - Fixed. Dirty words are written in turn from the slot after the one
       written last, so each waits for at most seven other writes.
     - ``+test=claims`` of the top bench (claim burst, release stream, queries on the last four claimed QPs)
   * - R16-2
     - Queries at one per cycle over eight limiters of one token macro: no
       refresh could borrow a read, so every visit to that macro (one in
       128 cycles) took a query slot, 0.992 verdicts per cycle.
     - moderate
     - Fixed. Refresh visits one limiter each time the tick passes a
       multiple of 256, so each limiter once every 2^16 ticks, and a
       refresh op refills to a fixed slack before the tick.
     - ``+test=stream_refresh`` of the bank bench (24,000 cycles over eight even limiters)
   * - R16-3
     - The flat check read only the top's constraints, so the banks'
       typical-only macros kept the global 5% derate against the bank's
       own 10%.
     - moderate
     - Fixed. The flat script sets 10% on both bank macros and fails when
       it finds neither.
     - ``make ingham_rlp-flat``
   * - R16-4
     - The bank starts at 46.1% utilization in its frozen outline against
       the requirements' 54%, and the floorplan check bounded utilization
       only from above.
     - minor
     - Listed as a miss in the README: the outline is handed off, and
       meeting 54% needs a smaller bank and a new top floorplan. The check
       now fails below 46.0% at the start.
     - ``scripts/check_floorplan.py`` in CI
   * - R16-5
     - Seven claim results from backed-up banks arrive just before the
       result of a claim K that waited in no queue, while events keep the
       port saturated. K's word is written after the other seven, about 35
       cycles after its acceptance, past ``W``.
     - major
     - No write order avoids it, since one word is written per event
       started. The interface widens the claim's map write by up to 21
       cycles for the other words written first.
     - none at its worst case. ``+test=claims`` checks the window with the event queue full
   * - R16-6
     - At one tick a cycle a control op can wait 605 cycles, so a refresh
       that refilled to 64 ticks before the tick could overtake a queued
       rate update on its limiter and change a later verdict.
     - major
     - Fixed. The slack is 4,096 ticks, which covers any wait at one tick a
       cycle and at the top's rate.
     - ``+test=refresh_follow`` of the bank bench (an update held past its limiter's visit at one tick a cycle)
   * - R16-7
     - A gapless stream on one limiter loses a slot at each refresh op of an
       idle limiter on its macro (about one in 8,256 cycles). Once the
       query queue's backlog spans a tick boundary by more than 8 cycles,
       an update stamped after the head query was no longer fused and took
       a slot itself, and the bank settled near 14 or 15 verdicts in 16.
       This was so from release 1.0.
     - major
     - Fixed. Every update on the head query's limiter is fused, and the
       fused op refills to the later of the two ticks, which is the
       update-first result that the window allows. The refresh cost stays
       within the interface's once per 2^16 ticks per limiter.
     - ``+test=one_macro`` of the bank bench (a stream on one limiter with its own updates behind a backlog of 16 queries)
   * - R16-8
     - A query accepted one cycle before a release of its QP reaches the
       bank first and is served normally, while the interface said that
       queries in flight against a release are eligible with no debit.
     - minor
     - Fixed in the interface.
     - doc/interface.rst
   * - R16-9
     - The interface bounded ``last`` by 2^15 + 2^16 ticks, leaving out the
       visit's wait, and the two documents named different borrowed reads.
     - minor
     - Fixed in both documents.
     - doc/interface.rst, doc/specification.rst
   * - R16-10
     - A core register read whose ``core_rst_n`` falls 7 to 26 ns after the
       core answered completes without error and returns 0, because the
       reset clears the answer before the ring side takes it. The
       interface said that such an access is answered with the error
       status.
     - moderate
     - Stated in the interface at release 1.6. Mended at release 1.7 (see
       R17-2).
     - own simulation of the top level at three ring phases; the bench run
       of R17-2

Fused retries and core-to-ring resets at release 1.7
----------------------------------------------------

Release 1.7 mends two faults of the RTL. Each mend was checked for the same
cause elsewhere: every path of the bank pipeline that forms a refill, a
compare, a debit or a retry, and every value that the ring side takes from
the core domain.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R17-1
     - A query fused with a rate update stamped after it takes effect after
       the update, but its retry was formed at the old rate. Limiter 14 at
       rate 355 with 43,155 tokens at tick 126, a query of 5,551 bytes at
       tick 135 and an update to 2,840 at tick 138 gave retry 118, against
       15 to 17. This came with release 1.6's fusing of later updates.
     - major
     - Fixed. The arbiter marks an op whose update goes first, and the
       pipeline forms the reciprocal, its exponent and the zero-rate flag
       from the update's rate for it. The refill, the compare and the debit
       never depend on the new rate, and ops behind the fused op read it
       through the forwarding paths.
     - ``+test=fused_order`` of the bank bench (ten fused pairs: update
       first, query first, equal ticks), ``+test=one_macro`` of both benches
       (own updates behind a query backlog, checked against the stated
       order)
   * - R17-2
     - A core register read whose ``core_rst_n`` falls 7 to 26 ns after the
       core answered completes without error and returns 0 (R16-10). The
       clearing of the answer toggle can also look like an answer to the
       ring side.
     - moderate
     - Fixed. The core's answer is cleared by the ring half's crossing
       reset synchronized back into the core domain, so it changes only
       once the ring side is held. A request is taken only outside the core
       reset, so the answer holds through it.
     - ``+test=core_reset`` of the top bench (core resets swept in 1 ns
       steps across reads of LINE_RATE, SCRATCH_CORE and VERDICTS), ``make
       crossing-reset-sim`` (core reset, ring reset and lock drops swept
       across reads and writes)
   * - R17-3
     - A core reset cleared each Gray counter in one step of several bits
       while the ring side still sampled it, so a counter read near a core
       reset could decode a value that the counter never held.
     - moderate
     - Fixed with R17-2. Each Gray register follows its count only while
       the ring half's crossing reset is asserted in the core domain.
     - ``make crossing-reset-sim`` (Gray steps while the ring side samples)
   * - R17-4
     - On the first form of R17-2, a lock drop shorter than a ring cycle
       reset the core but could pass unseen through the plain synchronizer
       of lock into the ring domain. The ring crossing reset then never came
       back into the core, a Gray register kept its old code while its
       count restarted at 0, CLAIMS read the count from before the reset,
       and its next step changed two bits.
     - moderate
     - Fixed. Lock also asserts a reset synchronizer in the ring domain,
       which stretches any pulse, and the core's request receiver is also
       held while the ring crossing reset is asserted in the core domain.
     - ``make crossing-reset-sim`` (lock low 1 to 30 ns)
   * - R17-5
     - After a lock drop of 13 ns or less the core reset can end before the
       ring crossing reset reaches the core, and the request receiver can
       take the ring's last request a second time.
     - minor
     - None. The request meets the initialization, which refuses it with the
       error status and changes no register, and the ring crossing reset
       then clears the answer. Stated in doc/cdc.rst.
     - ``make crossing-reset-sim`` counts such takes and fails on any after
       the initialization


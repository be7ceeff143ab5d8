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
     - Fixed. ``core_clk_out`` is tapped at the level of the query and
       verdict registers, and the budgets count from the mean clock arrival at
       the top's registers. The forwarded edge is held within 40 ps of that
       mean by output delays on the port, which the flow tunes after the
       tree and after routing. Flat timing times the port against the same
       reference and reports the skew at SS and FF.
     - the window of ``core_clk_out`` in the top's own timing and in flat
       timing (runs/2026-12-21-top-grid.rst)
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
     - None needed. The notch's port registers are not gated, and the
       forwarded clock's window is timed as before.
     - the window of ``core_clk_out`` in flat timing at SS and FF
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

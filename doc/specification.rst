Ingham-RLP specification
========================

Ingham-RLP is the rate-limiter pool of the 800G RDMA NIC, one per chip. It
paces 8,192 queue pairs (QPs) with a common pool of 1,024 token-bucket
limiters, held in four banks of 256. A QP at line rate owns no limiter. When
the congestion-control engine sends it a rate below line rate it claims one,
keeps it while further events change its rate, and releases it when an event
brings it back to line rate. Before each packet the transmit scheduler asks
for a verdict and gets either eligible, or not eligible with a retry time.

The block runs at 1.25 GHz in ASAP7. It accepts one query per cycle and gives
one verdict per cycle, 14 cycles after the query, while a rate update arrives
every fourth cycle. What you see at the ports and registers, including the
outcome wherever requests meet, is specified in :doc:`interface`. This page
describes how the block is built to meet it.

Units and encodings
-------------------

Line rate is 80 bytes per core cycle (800 Gb/s at 1.25 GHz). A minimum frame
takes 84 bytes on the wire, or 0.84 ns at 800 Gb/s, which is longer than the
0.8 ns cycle, so one verdict per cycle covers line rate at every frame size.

Refill time is counted in ticks of 16 core cycles (12.8 ns) by one 18-bit tick
counter in the top. Rates are in 1/16 byte per tick (39.0625 Mb/s), so line
rate is 20,480. Tokens are counted in 1/16 byte, which makes a query's need
exactly 16 times its length. The units, the refill rule and the retry bound
are given in :doc:`interface` and are not repeated here.

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Layout
   * - query
     - 36
     - qp 13, length 14 (bytes), tag 9
   * - verdict
     - 26
     - tag 9, eligible 1, retry 16 (ticks, saturating)
   * - event
     - 32
     - qp 13, rate 19
   * - map entry
     - 19
     - valid 1, bank 2, limiter index 8, generation 8. Two entries fill a
       39-bit word, whose bit 38 is written 0 and never read.
   * - token state
     - 64
     - rate 16, tokens 22, last refill 18 (ticks), generation 8
   * - free-list word
     - 32
     - stack entry 8, owner QP 13, owner valid 1, 10 bits unused

The widths follow from the units. A 16-bit rate reaches 3.2 times line rate,
and a rate below LINE_RATE, itself a 16-bit register, always fits. A 22-bit
bucket is 256 KiB, or 16 packets of the largest length. A 16-bit retry
reaches 839 us. The 18-bit last-refill field, read as a signed difference,
spans 1.68 ms either way, which refresh keeps every limiter within.

Top level: ingham_rlp
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - query unit
     - Registers the query at the notch, gives it a sequence number, reads the
       query copy of the map and sends a mapped query to its bank. An unmapped
       query is delayed so that every verdict has the same latency.
   * - event unit
     - Queues events, reads the event copy of the map, turns each event into a
       claim, rate update, release or no-op, and writes both map copies.
   * - allocator
     - Keeps a free count for each bank and sends each claim to the next bank
       in round-robin order that has a free limiter.
   * - verdict merge
     - A 32-entry reorder buffer with a write port for each bank and one for
       the unmapped path, read in acceptance order.
   * - ring unit
     - Ring receive and transmit, the register file, the toggle handshakes
       into the core domain and the Gray-coded counter receivers.
   * - clock and reset
     - The PLL, the test clock muxes, the reset synchronizers and the tick
       counter.

Query unit
~~~~~~~~~~

Every accepted query takes the next of 32 sequence numbers, which is also its
entry in the reorder buffer. The entry is reserved at acceptance and freed
when the verdict is taken, so back-pressure on verdicts stops queries at the
port and never stalls a bank. The map read takes two cycles. The query unit
then knows the bank and sends the query through one repeater stage. It holds
QUEUE_DEPTH query credits for each bank. Because the bank of a query is known
only after its map read, a query is accepted only while every bank has a
credit left over for the queries still in the read.

Every op sent to a bank carries the tick at which it was accepted at the
top-level port. The bank refills a limiter to the later of its last refill and
that tick, so a verdict does not depend on how long the op queued.

Event unit
~~~~~~~~~~

An event reads the event copy of the map and is decoded as the table in
:doc:`interface` shows. A table of eight words in flight holds each word's
current value, so a later event on the other QP of that word is applied there
while events on other words pass it. A claim holds its entry pending in the
table until the bank's result returns, about 11 cycles with an empty control
queue and up to the control queue's wait longer. A release gets no result
from the bank and writes its cleared entry into the table at once. A later
event on the same QP as a claim in flight waits at the head of the queue,
because it needs the limiter index that only the claim's result gives.

A table entry that is newer than the map is written back to it in turn with
the others, starting after the entry written last. A write starts in an
event's map-read cycle or while no event is about to read, which is at least
once every three cycles, so a claim's result or a release reaches the map
after at most seven other writes (about 24 cycles) however fast events
arrive.

A map write goes to the event copy first and to the query copy one cycle
later. In that later cycle a query on the macro being written reads the event
copy's macro instead, and the event unit leaves that cycle free. A claim or
release therefore never costs a query cycle.

Allocator and verdict merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator starts from the bank after the one that took the last claim and
picks the first with a free count above zero. With none free the claim fails,
the QP stays at line rate and CLAIM_FAILS counts it.

The merge writes each verdict at its sequence number and reads the buffer in
acceptance order into the verdict output register. Order therefore holds even
when two sources deliver in one cycle. At one query per cycle about 15 entries
are in use, which leaves about as many again for verdict back-pressure before
``query_ready`` falls.

Bank partition: rlp_bank
------------------------

Each of the four instances holds 256 limiters.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - input queues
     - A query queue and a control queue (claim, release, rate update) of
       QUEUE_DEPTH entries each, with a credit returned to the top for every
       entry freed.
   * - arbiter
     - Two issue lanes, one for queries and one for control ops, including
       refresh.
   * - token state
     - Two fakeregfile_128x64 macros, even limiters in one and odd in the
       other, each with its own pipeline.
   * - refill pipeline
     - Read, rate times elapsed ticks, saturating add to the bucket size,
       compare with the need, debit, retry time, write-back.
   * - free list
     - One fakeram7_256x32 holding the stack of free indices and the owner of
       each limiter, with the top of the stack cached in registers.

Refill pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back ops on one limiter run at one per cycle, so the later op takes
its tokens from the earlier op's result in the cycle that result is formed.
No added stage can relieve this loop. Everything that does not depend on the
tokens (the refill product from the forwarded rate and last refill, length
minus refill, bucket size minus length) is therefore formed one stage
earlier, and the loop holds only one add, the compares and a select.

The retry time is the deficit times a reciprocal of the rate, taken from a
normalized 64-entry table and rounded up so that a retry is never early. Rate
0 gives the largest retry.

Arbitration
~~~~~~~~~~~

A bank must carry one query per cycle and a control op every four cycles, also
when every query and every update goes to one QP. Each cycle the query at the
head of the query queue issues to its macro's pipeline. The control op at the
head of the control queue issues in the same cycle in one of these cases:

* its limiter is on the other token macro,
* it is a rate update on the query's own limiter, in which case it is fused
  into the query's op. The fused op refills at the old rate to the later of
  the two ticks, and its write-back carries the new rate. An update stamped
  after the query so takes effect first, as it would issued alone ahead of
  it, and a query queue backed up across a tick boundary still fuses every
  update instead of losing a slot to each. The arbiter marks such an op, and
  the pipeline then forms the query's retry from the new rate instead of the
  stored one.

A control op is never issued beside a query on its own macro, because both
would need that macro's single write port in the same later cycle. After 8
cycles of waiting it takes the query lane's slot instead. A refresh op is
issued like a control op, once every 256 ticks (see `Refresh`_).

The bank testbench's ``+test=workload``, from which the bank's power figure is
taken, repeats what bank 0 receives at its ports in the top-level
``+test=workload`` (seed 1), at the same cycles after reset. That is 64 claims
at rates of 2,000 to 20,000, one every 12 cycles, then for 3,200 cycles 0.245
queries and 0.065 rate updates per cycle (785 and 208) over those limiters, and
no op during the top's second phase, whose single QP lies in bank 1. The tick
advances once every 16 cycles (0.0625 per cycle) throughout. With the clock
gates of release 1.1 the bank's power at SS is 11.62 mW with this workload
(36.16 mW in release 1.0), and 22.59 mW with the full rate of
``+test=one_macro`` (one query per cycle and an update every 4 cycles). A
bank that carries the whole stream therefore draws nearly twice the figure
that the top's drop analysis takes for every bank, because the gates save
least where every cycle is busy. Four banks at that rate would still draw
less than the 144.6 mW of release 1.0's four banks, under which the top's
drop passed.

Free list
~~~~~~~~~

Word *i* of the free-list macro holds stack slot *i* and the owner of limiter
*i*. A claim pops the cached top of stack and writes the owner, and a release
checks owner and generation and pushes the index. The macro has a single port
and no write mask, so every update is a read followed by a write. A release
whose owner or generation does not match, an update whose generation does not
match, and a claim on an empty list set the sticky ``clm_error``, which the
top shows in BANK_ERROR.

Each claim or release holds the port from its start until the next one can
start:

.. list-table:: Free-list port per op
   :header-rows: 1
   :widths: 14 10 76

   * - Op
     - Cycles
     - Steps
   * - claim
     - 4
     - issue with the cached top of stack, read the next stack entry into the
       cache, read the owner word, write the owner
   * - release
     - 11
     - start the owner check, read the owner word and compare (3 cycles),
       issue and wait for the pipeline's generation compare in stage 2 (3
       cycles), start the push (1 cycle), read and clear the owner word and
       read and write the stack slot (4 cycles)
   * - release onto an empty list
     - 9
     - as a release, but the limiter becomes the cached top and no stack slot
       is read or written

A rate update and a claim on an empty list do not use the port. The claim and
release figures were also measured in simulation (the bank testbench's
``+test=control_wait``, which reports each op's credit spacing). The figure
for a release onto an empty list is read from the RTL alone.

Control queue wait
~~~~~~~~~~~~~~~~~~

An update or claim takes effect when it issues, and it issues only after every
op ahead of it in the control queue, so its wait there adds to the window in
which a query and an event on one QP may take effect in either order. The
query lane does not look into the control queue. A rate update at the head on
the query's own limiter is fused into the query, and any other op waits
behind the queries on its macro.

With the control queue backed up, the time from the issue of one op to the
issue of the next (its head time) is set by the free-list port and by the
wait limit:

.. list-table:: Head time of each op, cycles
   :header-rows: 1
   :widths: 30 20 50

   * - Op
     - Alone
     - Behind one query per cycle on its macro
   * - rate update
     - 1
     - 9 (8 of waiting, then the query slot)
   * - claim after a claim
     - 4
     - 12
   * - claim after a release
     - 8
     - 16, because the release's push ends 8 cycles after its issue
   * - release
     - 11
     - 19, the 3 cycles of its owner check, 8 of waiting and the 8 cycles of
       the push of the release ahead

``+test=control_wait`` of the bank testbench measured all of these, and 28
cycles for a release that met a refresh. A refresh is pending once every 256
ticks (4,096 cycles) and takes the control lane while it waits. It costs the op behind it
at most its own wait and issue (9 cycles) and, when a borrowed check restarts
the wait counter, the op's wait again (8 cycles), so at most 18 cycles.

The top holds 29 control credits for a bank, so an op has at most 28 ops
ahead of it from its push. Its wait until its issue is therefore at most 29
head times of 19 cycles, 551 cycles, plus 18 cycles for each refresh in that
time. The bound *C* solves *C* = 551 + 18 x ceil(*C* / 4,096), which gives
569 cycles. At one tick a cycle, as most bank bench runs drive it, the
same sum over 256 cycles gives 605. The interface states ``C = 800`` cycles
(640 ns), above both.

A claim's map write at the top follows its issue in the bank by the claim's
round trip (result in stage 5, the bank's output register, the route back, the
in-flight table and the map write), which the window ``W`` already covers when
the queues are empty. A claim's map write is therefore bounded in the same
way, by ``W`` widened by the event's wait in the top's event queue and by
*C*, and further by up to 21 cycles when the table holds the results of up
to seven other events to write first (see `Event unit`_).

Keeping the uncontended window would mean matching every query against every
older control op on its limiter, several hundred cells a bank beside the
one-cycle refill loop. An update or claim that takes effect a few hundred
nanoseconds late only moves the QP's change of pace by that much, and a loop
closed over a network round trip tolerates that, so the RTL keeps the wider
window.

Refresh
~~~~~~~

Refresh keeps the 18-bit last-refill field from wrapping. Each time the tick
passes a multiple of 256 the arbiter visits the next limiter in turn, so each
of the 256 once every 2^16 ticks (1,048,576 cycles). A refresh op refills its
limiter up to 4,096 ticks before the current tick. That is the refill any
later op would have made, since the bucket saturates the same way in one step
or two. The slack keeps the new last refill behind the tick of every op still
in flight, so refresh changes no verdict and the reference model needs no
knowledge of it. An op waits at most the control queue's *C* from its stamp
to its issue, which 4,096 ticks cover both at the top's rate (65,536 cycles)
and at one tick a cycle (4,096 cycles).

A visit first borrows the read of a query that issues in the cycle after a
query on the same limiter, as a stream on one limiter offers, and skips the
op when that read shows fewer than 2^15 ticks since the last refill. Every
limiter is therefore refilled at least every 2^15 + 2^16 ticks plus the
visit's wait, elapsed stays below 2^17, and a signed 18-bit difference tells
an overtaken op (no refill) from a later one. Without a borrowed read the op
takes the query slot after 8 cycles, so a gapless stream over several
limiters loses at most one slot in 4,096 cycles in each bank. On a gapless
stream on one limiter, every idle limiter of the stream's macro still needs
its op once every 2^16 ticks, which costs one slot in about 8,256 cycles.

Initialization
~~~~~~~~~~~~~~

After its reset a bank rewrites the free list, the owners and the generation
of every token word, which takes 256 cycles. The top clears its four map
macros in 2,048 cycles at the same time and holds ``query_ready`` and
``event_ready`` at 0 until both have finished. Both steps are needed because a
core reset alone, or power-up, leaves the SRAMs with contents that no longer
match the allocator's counts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 12 38

   * - Instance
     - Macro
     - Count
     - Level
     - Use
   * - query copy of the map
     - fakeram7_2048x39
     - 2
     - top
     - QP bit 12 selects the macro, bits 11:1 the word and bit 0 the entry
   * - event copy of the map
     - fakeram7_2048x39
     - 2
     - top
     - same layout, written one cycle ahead of the query copy
   * - token state
     - fakeregfile_128x64
     - 2 per bank
     - rlp_bank
     - even and odd limiters
   * - free list and owners
     - fakeram7_256x32
     - 1 per bank
     - rlp_bank
     - stack and owner table

That is 4 + 4 x 3 = 16 SRAMs, each behind a wrapper (rlp_sram_2048x39,
rlp_sram_128x64, rlp_sram_256x32) that holds the macro and nothing else. Read
data appears after the edge that samples the address.

The fakeram and fakeregfile views are typical only. Their timing is derated by
10% at every corner, and every figure below that rests on them is marked as an
estimate.

Latency
-------

.. list-table:: Query accepted to verdict valid, without contention
   :header-rows: 1
   :widths: 60 15 15

   * - Stage
     - Level
     - Cycles
   * - query input register at the notch
     - top
     - 1
   * - map read, query copy (estimate)
     - top
     - 2
   * - route to the bank port, one repeater stage for every bank
     - top
     - 1
   * - bank input register, arbiter, token read (estimate)
     - bank
     - 3
   * - refill product
     - bank
     - 2
   * - compare and debit, retry time, output register
     - bank
     - 2
   * - route back to the merge, one repeater stage for every bank
     - top
     - 1
   * - reorder buffer and verdict output register
     - top
     - 2
   * - total
     -
     - 14

The bound is 16 cycles for every bank. Every bank and the unmapped path have
the same 14 cycles, so verdicts reach the merge in order in the uncontended
case and the sustained workload sees the uncontended latency. The two spare
cycles are margin. If the route to the northern pair needs a second repeater
stage, it is added for every bank to keep the latencies equal.

Throughput
----------

The block gives one verdict per cycle while a rate update arrives every fourth
cycle, both when the queries spread over many QPs in every bank and when they
all go to one QP that also receives every update. In the second case every
update is fused into a query on the same limiter. A claim burst of one event
every four cycles costs no query cycle, because of the map write order
described above.

There is one exception. When queries at one per cycle go to one token macro,
and control ops go to other limiters of the same macro, no control op can
issue beside a query. Each control op
then waits 8 cycles at the head of the control queue and takes one query
slot. A bank that issues *c* such control ops per cycle gives 1 - *c*
verdicts per cycle, and because the wait starts again for every op, *c* is at
most 1/9. With an update offered every four cycles the bank therefore gives 8
verdicts in 9 cycles (89%), and once the control queue is full the updates
are accepted at one in 9 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 10

   * - Clock
     - Source
     - Period
     - Mode
   * - clk_core
     - rlp_pll ``clk_out`` (8 x ``ref_clk``), through the test mux
     - 0.8 ns
     - func
   * - clk_ref
     - port ``ref_clk``, into the PLL only
     - 6.4 ns
     - func
   * - clk_ring
     - port ``ring_clk``, through the test mux, asynchronous to clk_core
     - 10 ns
     - func
   * - clk_test
     - port ``test_clk``, replaces clk_core and clk_ring
     - 10 ns
     - shift

In the func mode ``test_mode`` and ``scan_en`` are 0. In the shift mode both
are 1 and every register shifts on clk_test. Each crossing between clk_core
and clk_ring, the PLL lock and each reset is qualified by a two-flop
synchronizer in the destination domain (rlp_sync, or rlp_reset_sync for a
reset) and carries a bounded maximum delay. The crossings, their schemes and
bounds, and the test muxes are listed in :doc:`cdc`.

rlp_pll is a black box whose views the project writes (LEF, Liberty for SS, TT
and FF, simulation model). Its ``cfg_div`` and ``cfg_enable`` inputs have
100 ps setup and 50 ps hold to ``cfg_clk``, which is the ring clock, at every
corner. ``clk_out`` drives exactly one buffer within 20 um. The timing is
closed for ``cfg_div`` = 8 only.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are separate inputs, each asserted
asynchronously and released through a synchronizer in its own domain. ASAP7
has no scan flop with an asynchronous reset, so every other register takes a
synchronous reset.

Each synchronizer is followed by two plain flops, and only their output is
distributed. An asynchronous assertion would otherwise reach the synchronous
registers at different edges, and a write strobe that saw it one edge later
than its data could corrupt a register. The registered reset is timed as an
ordinary synchronous path on both edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Asserted by
     - Clears
   * - core reset
     - ``core_rst_n``, or PLL lock low
     - every core register, the tick counter, the counts behind the Gray
       counters, the core half of the request handshake, and starts the
       2,048-cycle initialization
   * - core reset in the ring domain
     - ``core_rst_n``, or PLL lock low
     - the ring half of every handshake and the Gray receivers. An access in
       flight is answered with the error status.
   * - ring crossing reset in the core domain
     - either reset or PLL lock low, once it has reached the ring domain,
       and released two core edges after it ends there
     - the core's held answer, and the Gray registers, which take their
       counts' code (0 after a core reset). It also holds the core half of
       the request handshake.
   * - PLL_CTRL reset
     - ``core_rst_n`` only, synchronized into the ring domain
     - ``cfg_div`` and ``cfg_enable`` (divide by 8, enabled)
   * - ring reset
     - ``ring_rst_n``
     - every ring register except PLL_CTRL, and a partly received or sent
       frame
   * - ring reset in the core domain
     - ``ring_rst_n``
     - the core half of the request handshake, so an access is never
       repeated

Lock low clears the core reset synchronizer asynchronously, like
``core_rst_n``, because ``clk_out`` may stop while the PLL is disabled or
relocking. The release then waits until lock has passed its own synchronizer.
Lock low also clears a reset synchronizer in the ring domain, which holds the
ring half of every crossing. A plain synchronizer could miss a pulse shorter
than a ring cycle that still resets the core.
PLL_CTRL must not be reset by lock low, because a write that changes
``cfg_div`` or ``cfg_enable`` drops lock and would otherwise undo itself. A
ring reset alone never stops the PLL for the same reason.

The core's answer and Gray registers send to the ring domain, so they are
cleared only once the ring side is held. Cleared by the core reset itself,
an answer could change while the ring side still took it. See :doc:`cdc`.

In ``test_mode`` each domain's reset comes straight from its pin through a mux
after the two flops, with the lock qualifier forced to 1, so shifting through
a synchronizer never resets the chains. What each reset does to the
registers, the counters and an access in flight is given in :doc:`interface`.

Floorplan
---------

The outline is a rectangle about 1.4 times as tall as wide, with a notch at
its south-east corner of 35% of the width and 20% of the height, where the
transmit scheduler sits. The four rlp_bank instances stand north of the notch
in two columns of two. The west column is in R0 and the east column in MY,
so every bank has its pins on the edge that faces the spine. The spine runs
north-south between the columns. The foot is the band south of the west
column and the spine.

The four 2048x39 macros (20.33 x 166.6 um, pins on one long edge) stand
upright in the southern part of the spine, the event copy on the west side
and the query copy on the east side near the notch. They sit in back-to-back
pairs with their pins facing logic strips. The northern part of the spine
holds the repeater stages and the credit logic for the northern pair. The
foot holds the PLL near the south edge below the spine, the ring unit and
register file, the reset and clock logic, and the event input near the west
edge. The query input, the allocator and the verdict merge stand at the south
end of the spine next to the notch corner, and the query path goes north
around the PLL keep-out.

Sizes
~~~~~

The sizes below are derived from the estimated cell count. The first
synthesis figures are in runs/. The outline is frozen from the first placed
run of each level and its figures are entered in this table then.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Quantity
     - Derivation
     - Value
   * - bank cell area
     - 24,000 cells at about 0.18 um2 each, scan flops included
     - 4,300 um2 (estimate)
   * - bank macro area
     - 2 x 8.36 x 33.6 + 8.36 x 42.0
     - 913 um2
   * - bank core area
     - 4,300 / 0.54 + 913 + 585 of 2 um macro halos
     - about 9,500 um2
   * - bank outline
     - 65 um wide, so that two columns and the spine fit the width below
     - 65 x 146 um
   * - spine width
     - 4 x 20.33 of macros + three logic strips of about 16 um
     - 130 um
   * - die width
     - 2 x 65 + 130 + 2 x 5 margin
     - 270 um
   * - die height
     - (2 x 146 + 5 channel + 5 margin) / 0.8
     - 378 um
   * - notch
     - 0.35 x 270 by 0.2 x 378
     - 94.5 x 75.6 um
   * - foot
     - (270 - 94.5) x 75.6
     - 175.5 x 75.6 um
   * - PLL keep-out
     - 30 + 2 x 6
     - 42 x 42 um

The three bank macros stack to 121 um with their halos, which fits the 146 um
height. The east column (65 um plus the 5 um margin) stands wholly over the
94.5 um notch. The foot and spine give about 52,600 um2. After the map
macros (13,550 um2) and the PLL keep-out (1,760 um2), about 37,300 um2 remain
for the top's own logic, which is about 2,500 um2 of cells at the same cell
size. The top is therefore sized by its macros, the banks and its routes, not
by its logic.

Frozen outline
~~~~~~~~~~~~~~

The RTL was frozen at commit c9f4936, and the outline follows from the first
routed runs of both levels. The bank was floorplanned at 54% utilization on
its 24,278 synthesized cells and three macros, which gives a bank of
63.72 x 135.54 um. Two columns of two banks and the spine between them make
the die 267.84 um wide, and its height of 375.03 um keeps the ratio of 1.40.
The notch at the south-east corner is 93.74 x 75.06 um (35% of the width and
20% of the height), so the die covers 93,412 um2 inside a bounding box of
100,448 um2.

The outline is part of the hand-off, so it stays fixed when the logic
changes. The bank's floorplan sets the core to 61.56 x 133.38 um rather
than sizing it from the synthesized area, and the top's outline follows from
the bank's. Clock gating in release 1.1 removed the queue entries' enable
muxes, and the bank now starts at 46.6% in the same outline.

First synthesis and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the bank at 0.8 ns (SS, LVT, registers kept) gave
17,897 cells at QUEUE_DEPTH 16, well under the estimate of 24,000. The queues
are the one part whose size is free, so the depth was set to the value within
8 to 32 that comes nearest the estimate:

.. list-table:: Bank cells at synthesis against QUEUE_DEPTH
   :header-rows: 1
   :widths: 30 35 35

   * - QUEUE_DEPTH
     - Cells
     - Registers
   * - 16
     - 17,897
     - 4,077
   * - 28
     - 23,674
     - 5,497
   * - 29 (chosen)
     - 24,278
     - 5,615
   * - 32
     - 25,806
     -

The top's own logic synthesized to 16,236 cells (3,974 registers) at its
first synthesis, and its netlist in the signed-off layout has 18,692 (see the
run record "Cell count of both levels"), against the estimate of 14,000. Most
of the difference is the reorder buffer and the in-flight table. The limits
of the sign-off configurations plan 24,000 cells for a bank and 14,000 for
the top, these estimates, and hold the synthesized netlist to 1.5 times those
figures.

Channels and pins
~~~~~~~~~~~~~~~~~

Plain channels are at most 12 um. The channel between the two banks of a
column and the margin along the die edge are 5 um each. The macros of a
back-to-back pair abut, and every other gap next to a macro is a logic strip.

A bank has 206 signal pins (146 inputs and 60 outputs) on its 146 um
spine-facing edge, one every 0.7 um, which is over ten tracks of M4 per pin.
At the top, the 66 scheduler pins are placed on the notch edges (170 um), the
34 event pins on the 75.6 um of west edge in the foot, and the ring,
reference clock, test and reset pins (59) on the south edge of the foot.
``core_clk_out`` is placed beside the query and verdict pins.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

Route and credit loop
~~~~~~~~~~~~~~~~~~~~~

The farthest bank port, on the north-west bank, lies about 330 um from the
query input at the notch corner. The map read registers in the spine and one
repeater stage split that route into segments of under 200 um, each crossed
in one cycle. Every bank gets the same stages, so all banks have the same
latency.

A credit spent when an op is sent returns about 7 cycles later, one cycle
each for the top's send register, the repeater stage, the bank input
register, the queue and issue, the bank's credit register, the return
repeater stage and the top's credit counter. A queue must hold at least as
many entries as credits in flight to take one op per cycle, so QUEUE_DEPTH 8
is the least that works for the loop itself.

Note that the query unit also holds a credit of every bank for each query
still in its input register and map read, because the bank is not known yet.
A stream of queries to one bank therefore has about 10 credits in flight. With
QUEUE_DEPTH 8 such a stream runs at 8 queries in 10 cycles, which is why 16
was planned. The chosen 29 leaves 19 entries to absorb lost issue slots before
the top stops accepting queries.

Every rlp_bank port is registered inside the partition. The clock period is
split between the top's wire to the bank pin and the bank's wire from the pin
to its edge register in the same way for every port, so one set of budgets
serves both R0 and MY. The split is written in the bank's func constraints.

Power grid
----------

Each bank has M1 rails and M5 and M6 straps, with its supply pins on M6. The
top has its own M1 rails and M5 and M6 straps, M7 straps that join the banks'
M6 pins and the 2048x39 macros' M4 pins through M5, and M8 and M9 straps fed
from the bump array. The digital M8 and M9 straps stop short of the PLL.
``VDDA`` and ``VSSA`` come from two bumps next to the PLL on their own M9 and
M8 straps.

.. list-table:: Top-level straps
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch of a pair
     - Placement
   * - M7
     - 0.544 um
     - 10.8 um
     - over the whole core, and one more pair over the middle of each bank
   * - M8
     - 1.6 um
     - 5.4 um
     - each rail about 1.2 um from the banks' M6 pins of that rail
   * - M9
     - 1.6 um
     - 21.6 um
     - pairs midway between the middles of the west and east banks, bumps
       every 43.2 um along each strap

The top's drop analysis draws each bank's current (about 18 mA in release
1.1, 58 mA in release 1.0) at the middle of its M6 pins. The middle M7 pair, the dense M8 and the M9 placement
bring a strap of each rail within a few microns of every bank's middle.

Static IR drop is limited at SS, 0.63 V, and the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Share
     - Limit
     - Measured from
   * - bank VDD, VSS
     - 1%
     - 6.3 mV
     - the bank's M6 pins
   * - top VDD, VSS
     - 2%
     - 12.6 mV
     - the bumps
   * - VDDA, VSSA
     - 2%
     - 12.6 mV
     - the two PLL bumps

The bank gets the smaller share because its grid spans only 65 x 146 um and
carries only its own current. The top carries the current of all four banks
and its own through M7 to M9. The top's analysis must draw each bank's power,
from the bank's own sign-off run, at the bank's M6 pins, or both levels can
pass while the total exceeds 3%.

For IR the macros draw 3 mW per 128x64, 2 mW per 256x32 and 5 mW per 2048x39
(estimates), which is 8 mW of macros in a bank and 20 mW in the top. The PLL
draws 4 mW, or 6.3 mA at 0.63 V, so each of its rails must stay below 2 ohm
from bump to pin to meet the 12.6 mV limit.

Clock structure
---------------

The PLL output drives one buffer within 20 um, then the clk_core test mux and
a trunk up the spine. The trunk has a tap at each bank's clock pin and at each
of the top's register groups. Each bank builds its own tree, and the SRAM
clock pins hang on the register tree.

.. list-table:: Insertion allowances at SS
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Allowance
     - Basis
   * - bank clock pin to bank registers
     - 200 ps
     - four buffer levels of about 45 ps and the wire
   * - top taps to the top's registers on a bank route
     - bank pin arrival + 200 ps
     - aligns the repeater registers with the bank's edge registers
   * - clock path below the common tap, top to bank
     - about 400 ps
     - 5% OCV on it costs about 20 ps of every top-to-bank path

The measured insertion of each bank's tree replaces the 200 ps allowance in
the top's tree once the bank is built. ``core_clk_out`` leaves the tree at
the notch (see Forwarded clock below).

The ring clock has its own small tree in the foot after the clk_ring test
mux, which also drives the PLL's ``cfg_clk``. In shift both muxes pass
``test_clk``. The tree builder balances the ring's short tree against the
core tree by a branch of about 13 buffers (350 ps at SS) between the
``test_clk`` root and the ring mux, so the ring registers meet the core
registers' latency within about 16 ps, but share only the root buffer with
them.

Forwarded clock
~~~~~~~~~~~~~~~

The scheduler and the congestion-control engine clock their port registers
from ``core_clk_out``. The func constraints therefore put a generated clock
of clk_core on that pin and count every query, verdict and event budget from
it (320 ps and 400 ps). The timer carries the edge through the tree to the
pin, so each port path holds the skew between the pin and its register and
the derates on the clock path that the two do not share, less the clock
reconvergence credit of the part they share. No separate check on the pin is
needed.

After the tree is built, the flow places a BUFx4 beside the pin and feeds it
from the net above the leaf of the register nearest the pin, a ninth-level
net of the core tree at the notch corner. Its size is fixed, and the pin is
timed with the 4 fF load of every port. ``core_clk_out`` therefore arrives
one lightly loaded buffer after that net, about as the registers on the
leaves of that net do (41 to 47 ps after it at SS, against 41 to 49 ps), and
the edge follows the tree as built rather than any one register.

The query unit's port registers stand at the notch, but the verdict merge's
output and skid registers (``verdict_*``, ``spare_*``) stand in the spine
about 160 to 190 um north of the notch, beside the reorder buffer that feeds
them, and the event unit's port registers stand at the event pins on the
west edge. The last stage of the core reset synchronizer
(``u_core_reset_sync.hold_stage[1]``) is a port register too, because it
gates both ready outputs. Their clock paths therefore leave that of
``core_clk_out`` at different levels. For every port register the flat check
finds where the two paths part and reports, for each group:

* the skew, the register's mid arrival less the pin's,
* the latency at the last shared buffer,
* the pessimism, the derate that each setup or hold check pays on the clock
  paths. It is half the early-to-late spread of both paths less the spread
  up to the last shared buffer.

.. list-table:: Tap of ``core_clk_out`` (release 1.5, ``make ingham_rlp-flat``)
   :header-rows: 1
   :widths: 22 8 12 18 20 20

   * - Group
     - Corner
     - Registers
     - Skew
     - Shared to
     - Pessimism
   * - scheduler inputs
     - SS
     - 125
     - -1.2 to 5.8 ps
     - 180 to 422 ps
     - up to 37.7 ps
   * - scheduler outputs
     - SS
     - 29
     - -0.7 to 5.7 ps
     - 180 to 276 ps
     - up to 37.7 ps
   * - event inputs
     - SS
     - 34
     - -3.6 to -1.4 ps
     - 276 ps
     - up to 24.3 ps
   * - event output
     - SS
     - 2
     - -1.7 to 1.9 ps
     - 276 ps
     - up to 24.5 ps
   * - scheduler, all
     - FF
     - 154
     - 0.1 to 5.9 ps
     - 103 to 244 ps
     - up to 21.6 ps
   * - events, all
     - FF
     - 36
     - 0.2 to 2.4 ps
     - 158 ps
     - up to 14.3 ps

With the minimum delays at 0, an input's hold needs its shortest data path to
exceed the skew, the pessimism and the 8 ps of hold uncertainty, and an
output's hold needs clock-to-output and data beyond the pessimism and the
uncertainty less the skew. The skew stays within a few ps, because the tap
and the registers hang on the same tree at the same depth. The pessimism is
the larger term. It grows with the distance between a port register and the
notch corner, so the event unit, whose clock parts at the fifth level, pays
about 24 ps at SS, and the registers that part at the third level (the
verdict merge's and about half of the query inputs') about 38 ps. Hold
repair covers both with buffers on the port paths. An input's setup keeps
the period less its budget and the 24 ps of setup uncertainty (456 ps for
the scheduler, 376 ps for events), less the data path, the skew and the
pessimism, and an output's setup the same less clock-to-output.

The edge at the pin moves with the load on it, and every budget moves with
the edge. Timed at SS on the release 1.5 layout, 20 fF on the pin delays the
edge by 21.8 ps, and the event inputs' setup falls from 108.7 to 84.7 ps and
the event output's hold from 92.6 to 68.6 ps. 100 fF fails input setup at SS
(-27.3 ps) and output hold at FF (-15.5 ps). The integration notes therefore give the pin's load as
part of the interface.

Release 1.4 held ``core_clk_out`` within 40 ps of the register nearest the
mean arrival instead, and tuned its edge after routing with delay buffers.
That window depended on how much clock path one register shared with the
pin, and its two sides moved between 2 and 60 ps apart between builds. The
window, its check and the delay buffers are gone. The integrator times
both interfaces against the pin (see the integration notes).

In shift, ``core_clk_out`` carries ``test_clk`` and the scheduler and event
ports are tester pins of clk_test with 4.5 ns, counted from the mean arrival
like every other port in that mode. That reference gets no reconvergence
credit, so shift, not func, sets the hold buffering of these inputs (12.8 to
29.1 ps less hold at FF than in func on the release 1.5 layout). The buffers
cost setup that the 4.5 ns leave in plenty. While the PLL is stopped
``core_clk_out`` rests low and no port edge is timed. The resets assert
their synchronizers at the pin, but the core domain sees the assertion only
after two more edges of its clock (the synchronizer's hold stages), so the
two ready outputs keep their value through a PLL stop (see the PLL states in
:doc:`interface`).

Port budget references
~~~~~~~~~~~~~~~~~~~~~~

Every other port budget counts from the register nearest the mean clock
arrival of its clock (``at_mean_arrival``): the ring ports, the scan ports in
func and every port in shift. The top's own run and sign-off see the banks
as macros and take the mean over the top's registers alone. The flat check
reads both levels' netlists and takes it over every register, of which the
banks hold *f* = 86% (about 22,560 of 26,270). If the banks' registers reach
their mean *e* earlier than the top's, the flat reference lies about *f* x
*e* earlier than the top's own. An input's hold and an output's setup then
read that much less in the flat check than in the top's run, and an input's
setup and an output's hold that much more.

The top's tree meets each bank pin at the latency that the bank's view gives
for its registers. The view gives only the earliest and the latest register
(``min_clock_tree_path`` and ``max_clock_tree_path``, 31 ps apart at SS in
release 1.4), so *e* follows where the tree builder aims between them, and
with it the gap:

.. list-table:: Flat reference before the top's own
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Layouts
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - release 1.3, by the flat check
     - 3.4 ps
     - 0.0 ps
     - 4.5 ps
     - 0.1 ps
   * - release 1.4 trials, by the top's route script
     - up to 12.4 ps
     - up to 5.9 ps
     - up to 13.7 ps
     - up to 7.1 ps

The gap is therefore not bounded in advance, and the top's flow measures it
instead. Each bank view writes its registers' mean latency and count
(``rlp_bank_<corner>.latency``). After detailed routing the top's route
script adds, for each bank, the count times its pin's arrival plus that
latency to the top's own registers, takes the mean as the flat check does,
and moves the ports' min input and output delays by the gap in each mode for
its last hold repair. That repair works on the extracted layout and keeps
8 ps beyond the flat reference, so the flat check keeps 8 ps on every port
and the top's sign-off 8 ps plus the gap. ``make ingham_rlp-flat`` reports the
gap in both modes at both corners with the worst slack of each port group
(scheduler, events, ring, PLL pins, test and resets).

The ring inputs are where the gap met the least margin in release 1.3. In
shift at SS their registers took ``test_clk`` at 553 ps (late edge), the
core registers at 537 ps on average, and the flat reference at 466 ps (early
edge). Apart from the gap and the 16 ps of skew, the difference is the
derates on the two clock paths, which have only the root buffer in common.
On the global routes the same ring registers had been estimated 19 ps
earlier than the core registers' mean instead of 16 ps later, so the repair
there read at least +30 ps of hold where the extracted layout read +4 ps.

The shift of the min delays covers the scan ports in func and every port in
shift. The scheduler and event ports in func count from ``core_clk_out``,
the same pin in the flat check and in the top's own run, and the ring clock
reaches no bank, so neither needs it. For the two pin-timed groups the flat
check also times the top with the banks as macros and requires both slacks
to agree within 5 ps.

Clock gating
~~~~~~~~~~~~

The power figures of release 1.0 show where the clock is spent on cycles that
do nothing. A bank on its own workload drew 36.16 mW at SS, of which 25.21 mW
were its three macros, whose views charge each clock pin on every edge, and
10.42 mW its registers and clock tree. Its two queues hold 3,452 of its 5,615
registers, and each queue entry is written once for each op that passes
through it. Its macros are accessed on about one cycle in three. In the top
the four map macros drew 14.0 mW in their views, and the event copy is read
at most once in four cycles.

Every gate is an ``rlp_clock_gate``, the kit's integrated clock gate, whose
latch takes ``enable`` OR ``test_enable`` while the clock is low and passes
the clock while it holds a one. ``test_enable`` is ``scan_en`` in every
instance. A gated group therefore loads on exactly the edges at which its
enable was high before the edge, and ungated it would have loaded the same
value or a value that no later cycle reads.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 22 26 52

   * - Group
     - Gates
     - Enable, formed before the edge at which the group loads
   * - token register file, read port (``rclk``)
     - 1 per macro, 2 per bank
     - an op or a refresh waiting in the bank, which covers every
       ``ren_in`` and is formed from registers early in the cycle
   * - token register file, write port (``wclk``)
     - 1 per macro, 2 per bank
     - the macro's ``wen_in``, the write-back valid or the initialization
       write
   * - free-list RAM (``clk``)
     - 1 per bank
     - the macro's ``ce_in``
   * - query and control queue entries
     - 1 per entry, 58 per bank
     - ``push_valid`` and write pointer equal to the entry, or reset. The
       entry no longer waits for the bypass term (empty and popped in the
       same cycle). An entry loaded on a bypass is free and is written again
       before it is read, and the enable no longer depends on the issue
       decision.
   * - pipeline stage data in the bank
     - 1 per stage and pipeline
     - the valid of the stage that feeds it, or reset. Stage 1 takes the
       enable of the token read ports instead, because the issue valid
       settles too late for the gate. Only fields that every reader
       qualifies with that stage's valid, kind or write flag are gated. The
       valid, kind and write flags themselves are never gated.
   * - map macros (``clk``)
     - 1 per macro, 4
     - the macro's ``ce_in``
   * - verdict reorder buffer
     - 1 per entry for the tag, 1 per entry for eligible and retry
     - For the tag, the query accepted at that sequence number. For eligible
       and retry, a verdict from a bank or the unmapped path at that
       sequence number. The done bits are not gated.

Not gated: the scheduler and event port registers, which are timed against
``core_clk_out`` and would take a gate's delay as skew, the bank's input and output registers, every valid, count and pointer,
the synchronizers and reset flops, the tick counter and Gray counters, which
change on most cycles, the event unit's slot table, whose write conditions
hold a compare per bank, and the ring unit, which runs at 100 MHz and drew
under 0.05 mW.

Enable timing. Every enable is taken from registers through at most a
pointer decode or a compare and a few ORs, so it settles early in the cycle.
The token read enable itself is the arbiter's issue decision, which reached
``ren_in`` only 15 ps before the macro's setup at SS in release 1.0. The read
gates and stage 1 therefore take the wider early enable in the table. The
gate's latch needs 45 to 55 ps of setup at SS, and the tree clocks a gate
earlier than its registers (see below), so each enable is timed against the
gate's own clock pin in both modes at SS and FF, and hold is repaired there
like any register input.

Gates in the tree. A gate in front of a macro clock pin takes the place of the
leaf buffer that release 1.0 hung in front of that pin. Its clock input is
taken off the clock before the tree is built and is then joined to the net
above the leaf of the nearest register whose clock path has no gate, and the
gate is placed beside the pin. The macro thus keeps the registers' latency,
and its clock never waits for another group's enable. A gate in front of
registers is placed among them by the placer. The tree builder takes its
clock input as a sink, builds a small tree below it and balances that branch
against the rest, so the gate is clocked about 100 ps before the registers
and the registers behind it meet the same latency as their ungated
neighbours. The flow finds gates by their cell, not by instance names.

Reset. Every gated group that has a reset has the reset in its enable, so a
synchronous reset still clears it in every cycle in which the reset is held.
The registered reset that the enable takes is the same one that the group's
flops take, so the two cannot disagree by an edge. A queue entry written in
the first cycle after reset is enabled by its push alone. The token and
free-list macros are written during the bank's initialization through their
write enables, which open their gates. A push never meets a full queue,
because the top holds one credit for each entry.

Test. In shift ``scan_en`` opens every gate, so every scan flop takes every
shift edge and the chains are unchanged. In capture ``scan_en`` is 0 and the
gates follow their functional enables, whose registers are on the chains.
``scan_en`` changes only while ``test_clk`` is low, at least one shift period
before the next edge. The shift constraints hold ``scan_en`` at 1 at the scan
flops' ``SE`` pins only. A gate whose test pin is held at 1 passes no rising
edge in a plain OpenSTA session, so the gates' test pins stay free, every gate
is timed as open, and ``scan_en`` is timed to them as a tester input. A gate whose enable
is stuck at 0 stops its group, which the functional benches see. A queue or
buffer gate stuck at 1 loads every push and loses unread entries, which the
benches also see. A stage or macro gate stuck at 1 changes only power.

Spare cells
-----------

Both levels carry clusters of spare cells, placed with their logic, so that a
late fix of a few gates and a register can be made in metal and vias alone.
Every cluster holds the same 17 cells, all from the cells the design already
uses.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 22 28 50

   * - Cells
     - Master
     - Use in a fix
   * - ``inv_0``, ``inv_1``
     - INVx2
     - polarity, and the select inverter of a mux
   * - ``buf_0``, ``buf_1``
     - BUFx2
     - drive a new or longer net, or add hold delay
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1
     - any two-input function, with the NOR2 pair
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1
     - any two-input function, with the NAND2 pair
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - a qualified set or clear in one stage
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - a compare, a toggle or a counter bit
   * - ``ao22``
     - AO22x1
     - a two-input mux with ``inv_0``, to hold or load a register
   * - ``flop``
     - SDFHx1
     - one new register, the design's own scan flop
   * - ``gate``
     - ICGx2
     - a new gated group, the cell behind ``rlp_clock_gate``
   * - ``tie_hi``, ``tie_lo_0``
     - TIEHIx1, TIELOx1
     - constants, and the tie of every spare input

Every spare input is tied low through the cluster's own TIELOx1, and no spare
output drives a net. The gates and tie cells are kept from every repair. The
flop is not, because a kept sink stops the clock tree builder. Its ``CLK``
is joined to the level's main clock net before the tree is built (``clk`` in
the bank, the core clock after its mux at the top), so the tree hangs it on a
leaf buffer and a fix needs no new clock buffer. Its ``D``, ``SI`` and ``SE``
are tied low, so it stays out of the scan chains. A register that a fix puts
on a spare flop is therefore not scanned unless the fix also cuts a chain net
and threads the flop's ``SI`` and ``QN`` into it, which metal can do. The
scan check names every spare flop that it leaves out.

A cluster is named ``spare_<CC>`` and its cells ``spare_<CC>_<cell>``. The
clusters are placed by the placement step once the logic's design rules
(bank) or all of its placement repairs (top) have been repaired. Cluster centres are picked greedily on a 2 um grid, among grid
points that hold logic, until every logic cell lies within a cover radius of
a centre. Each cluster's cells then stand in two rows about its centre, and
the detailed placer legalizes them with the logic. The reach of a cluster is
the Manhattan distance from a logic cell to the farthest cell of the cluster,
and every logic cell must have a cluster within the bound below.

.. list-table:: Spare reach
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Bound
     - Cover radius
     - Placed from
   * - rlp_bank
     - 30 um
     - 19 um
     - the design repair after global placement, with each port pin
       counted as a cell because the timing repair puts its buffer there
       later. Placed before the design repair, one buffer on a scan-in net
       ended 37.1 um from its nearest cluster
   * - ingham_rlp
     - 40 um
     - 35 um
     - the end of the placement step's repairs, so that the repeaters on the
       long wires across the spine are covered too

The difference between bound and radius is left for the cluster's own extent
(about 2.5 um) and for the cells that legalization, the clock tree and the
later repairs move or add. Placed after the top's first repair alone, at the
same radius, one repeater ended 41 um from its nearest cluster.

Test
----

Every register except the reset synchronizers is a scan flop. Every clock
gate takes ``scan_en`` as its test enable, so in shift each gate is open and
no register loses its clock (see Clock gating). Each bank has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top has 16 chains, and chain 4 *b* + *k* holds chain *k* of bank *b* and a
share of the top's registers. Chains are stitched by location after the first
global placement. The two stages of a synchronizer sit next to each other in
their chain, first stage before second, so the first stage still drives only
the second. Shift runs at 100 MHz on clk_test.

Verification
------------

The claim and release protocol and the bank pipeline are model-checked, and
what the models found is in :doc:`models`. Each fault found in the review of
this specification, and the test or run that covers it, is in
:doc:`design_review`.

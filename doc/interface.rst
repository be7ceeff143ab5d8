Ingham-RLP interface
====================

Ingham-RLP paces the 8,192 queue pairs (QPs) of the NIC with a pool of 1,024
token-bucket limiters in four banks of 256. This page gives what you see at the
ports and registers of the top level, ``ingham_rlp``, and at the ports of the
bank partition, ``rlp_bank``. It is written to verify from: every number and
rule that a testbench needs is here.

Units
-----

=================  ==================================================
Quantity           Unit
=================  ==================================================
core cycle         0.8 ns (clk_core, 1.25 GHz)
tick               16 core cycles (12.8 ns)
length             bytes (query), 1 to 16,383
tokens             1/16 byte
rate               1/16 byte per tick (39.0625 Mb/s)
line rate          20,480 (register LINE_RATE, reset value)
retry              ticks, saturating at 65,535
=================  ==================================================

The tick counter is 18 bits wide and wraps. Counting as edge 1 the first
rising edge of ``core_clk_out`` at which ``query_ready`` is 1 after a reset, a
query or event accepted at edge *n* takes tick ``128 + floor(n / 16)``. The
bucket size is fixed at ``BUCKET = 2**22 - 1`` tokens.

Top-level ports
---------------

Every transfer on a valid/ready port takes place at a rising edge of its
clock where both valid and ready are 1. Ready never depends combinationally
on valid. Every output is driven from a register, and ``query_ready`` and
``event_ready`` pass an AND with the core reset synchronizer's last stage.
The clock column gives each port's domain. The query, verdict and event
ports are timed against ``core_clk_out``, the forwarded clk_core, at the
pin.

=================  ====  =====  =========  ==========================================
Port               Dir   Bits   Clock      Meaning
=================  ====  =====  =========  ==========================================
query_valid        in    1      clk_core   a query is offered
query_ready        out   1      clk_core   the query is accepted at this edge
query_qp           in    13     clk_core   QP number
query_length       in    14     clk_core   packet length in bytes
query_tag          in    9      clk_core   returned unchanged in the verdict
verdict_valid      out   1      clk_core   a verdict is offered
verdict_ready      in    1      clk_core   the verdict is taken at this edge
verdict_tag        out   9      clk_core   tag of the query
verdict_eligible   out   1      clk_core   1: send now
verdict_retry      out   16     clk_core   ticks to wait when not eligible, else 0
event_valid        in    1      clk_core   a rate event is offered
event_ready        out   1      clk_core   the event is accepted at this edge
event_qp           in    13     clk_core   QP number
event_rate         in    19     clk_core   new rate of the QP
ring_in_valid      in    1      clk_ring   request byte offered
ring_in_ready      out   1      clk_ring   request byte accepted
ring_in_data       in    8      clk_ring   request byte
ring_out_valid     out   1      clk_ring   response byte offered
ring_out_ready     in    1      clk_ring   response byte taken
ring_out_data      out   8      clk_ring   response byte
ref_clk            in    1                 156.25 MHz reference into the PLL
ring_clk           in    1                 100 MHz register ring clock
test_clk           in    1                 100 MHz scan clock
core_clk_out       out   1                 forwarded clk_core
core_rst_n         in    1      async      core domain reset, low active
ring_rst_n         in    1      async      ring domain reset, low active
test_mode          in    1      static     1 in scan test
scan_en            in    1      clk_test   1 while shifting
scan_in            in    16     clk_test   chain inputs
scan_out           out   16     clk_test   chain outputs
=================  ====  =====  =========  ==========================================

clk_core is the output of the PLL (``ref_clk`` times 8 by default), replaced by
``test_clk`` when ``test_mode`` is 1. clk_ring is ``ring_clk``, also replaced by
``test_clk`` in test mode. ``core_clk_out`` is clk_core, taken from the
block's clock tree by a buffer beside the pin at the notch. The query,
verdict and event budgets (320 ps and 400 ps in and out, each with a minimum
of 0) count from the edge of ``core_clk_out`` at that pin, loaded with at
most 4 fF. The skew between the pin and each of the block's port registers
is inside the block's own timing, so the budgets hold at the pin whatever
the block's tree does, and the receiver's side depends only on its own
clock path from the pin (see the integration notes).

The PLL's model takes its setting from PLL_CTRL on clk_ring and starts its
output low at the next step after the setting enables it. Its views give the
output as a clock source with no arc from ``ref_clk``. The frequency of
``core_clk_out`` is therefore fixed by ``ref_clk`` and ``cfg_div``, but its
phase against ``ref_clk`` is set anew at every start of the PLL and can take
any value. Treat the two as asynchronous, and time the query, verdict and
event ports against ``core_clk_out`` alone. With ``test_mode`` at 0, the
following holds at the pin:

================================  ===============================================
PLL state                         ``core_clk_out``
================================  ===============================================
stopped (before the first start,  low
PLL_CTRL bit 4 at 0, or
``cfg_div`` at 0)
running                           period of ``ref_clk`` divided by ``cfg_div``,
                                  high for half of it at the PLL (441 ps of
                                  800 ps at SS and 412 ps at FF at the pin,
                                  release 1.5). The first edge after a stop
                                  is a rising edge
locked, core ready                the time from a rising edge of ``ref_clk`` to
                                  the next rising edge of ``core_clk_out`` stays
                                  as it was at the start, until the PLL stops
                                  or relocks
================================  ===============================================

A high phase of ``core_clk_out`` never lasts longer than half a ``ref_clk``
period, which is the longest that any ``cfg_div`` gives. A receiver that gates
or switches the forwarded clock can therefore rely on it resting low.

Query and verdict
-----------------

A query is looked up in the query copy of the map. Each QP has a map entry
(valid, bank, limiter index, generation).

* Unmapped QP: the verdict is eligible with retry 0.
* Mapped QP whose limiter generation differs from the entry (the limiter was
  released after the map was read): eligible with retry 0, no state change.
* Mapped QP, generation equal: the limiter is refilled to the query's tick,
  then compared and debited.

Refill of a limiter to tick ``t`` (the tick at which its query or event was
accepted at the top-level port)::

    elapsed = t - last, in ticks, however long the limiter was idle
    if elapsed > 0:
        tokens = min(BUCKET, tokens + rate * elapsed)
        last   = t

Refresh keeps the stored 18-bit ``last`` within ``2**17`` ticks of the tick,
where a signed 18-bit difference gives ``elapsed``. An op overtaken by a
later one on its limiter has ``elapsed <= 0``.

Compare and debit, with ``need = 16 * length``::

    if tokens >= need:   eligible = 1, retry = 0, tokens -= need
    else:                eligible = 0, tokens unchanged,
                         retry within [exact, min(65535, exact + ceil(exact/16) + 1)]
                         exact = 65535 if rate == 0
                                 else min(65535, ceil((need - tokens) / rate))

The retry is computed from a table of reciprocals and is never early. When
``exact`` is 65,535 the retry is exactly 65,535.

Verdicts leave in the order of their queries. Each accepted query reserves one
of 32 entries of the reorder buffer until its verdict is taken, so
``query_ready`` is 0 while 32 verdicts are outstanding, and back-pressure on
``verdict_ready`` stops queries at the port and loses nothing. Because the
bank of a query is known only after the map read, an accepted query also
holds a credit of every bank's query queue until its bank is known, and
``query_ready`` is 0 while any bank lacks a free credit for it.

Latency
~~~~~~~

Without contention a query accepted at edge ``k`` gives ``verdict_valid`` = 1
from edge ``k + L`` on, with ``L = 14`` for every bank and for unmapped QPs.
The bound is 16. Contention (a control or refresh op taking a query slot, verdict
back-pressure) can add to it.

Throughput
~~~~~~~~~~

One query per cycle is accepted and one verdict per cycle leaves while a rate
update arrives every fourth cycle, whether the queries spread over many QPs
in every bank or all go to one QP that also receives all the updates. The one
case with less is stated under `Bank arbitration`_.

Events
------

An event is decoded with the event copy of the map, as seen after every
earlier event. It is compared with LINE_RATE when it reads the map, after its
wait in the event queue:

===========================  ============  ==========================================
event_rate                   QP mapped     Action
===========================  ============  ==========================================
>= LINE_RATE                 no            none
>= LINE_RATE                 yes           release: map entry cleared, limiter freed
< LINE_RATE                  yes           rate update
< LINE_RATE                  no            claim, or a failed claim if no bank is free
===========================  ============  ==========================================

Claim
  The allocator sends the claim to the next bank in round-robin order (after
  the bank of the last claim) that has a free limiter. The bank pops a limiter
  from its free list and sets ``rate`` to the event's rate, ``tokens`` to 0,
  ``last`` to the event's tick and increments ``generation`` (mod 256). The
  map entry is written when the bank returns the claim's result. Until then
  queries on the QP see it unmapped. A failed claim leaves the QP unmapped and
  counts in CLAIM_FAILS.
Rate update
  The limiter is refilled to the event's tick at the old rate, then takes the
  new rate (low 16 bits of event_rate).
Release
  The map entry is cleared, the limiter's generation is incremented and the
  limiter is pushed onto its bank's free list. Queries in flight with the old
  generation get eligible with retry 0.

Events are processed in acceptance order as seen by the map. Events on the
same map word (QPs ``2n`` and ``2n+1``) never lose each other's entry. An
event on a QP whose own claim is still in flight waits at the head of the
event queue until the claim's result is written, so back-to-back events on one
QP keep their order. The events behind it wait too, so a claim burst is
accepted at one event per 4 cycles only when no QP gets a second event within
a claim's round trip (about 12 cycles).

A map write also updates the word held by an event that has already read the
map, so such an event never decodes a stale entry. The order of two events is
never free, however closely they follow each other, and an event never misses
the claim result or release of an earlier event on its map word. For example,
if you send a claim on QP ``2n``, two rate updates on ``2n`` and a claim on
``2n+1`` back to back, both QPs are mapped afterwards: CLAIMS rises by 2, the
free counts fall by 2 in total, a query on either QP sees its limiter, and a
later release of each counts in RELEASES.

Where requests meet
-------------------

====================================  ==============================================
Case                                  Outcome
====================================  ==============================================
two queries on one limiter            take effect in acceptance order, one per
                                      cycle, each seeing the previous debit. The
                                      result of every op is forwarded to each
                                      younger op on the same limiter that read
                                      the token macro before the write
two events on one QP                  take effect in acceptance order
query and event on one QP             order is free when they are accepted within
                                      ``W = 32`` cycles of each other. The window
                                      is widened by the event's wait in the event
                                      queue and by its op's wait in the bank's
                                      control queue, which is at most ``C`` cycles
                                      (see `Bank arbitration`_). Outside the
                                      widened window the earlier one takes effect
                                      first
events on the two QPs of a map word   both take effect, in acceptance order,
                                      however closely they follow each other
claim while queries are in flight     queries accepted before the map write see the
                                      QP unmapped (eligible). The map write comes
                                      within ``W`` of the claim's acceptance,
                                      widened in the same way and by up to 21
                                      cycles while the words of up to seven
                                      other events in flight are written first
release against queries in flight     queries that reach the bank after the
                                      release has issued are eligible, no debit.
                                      Earlier ones are served normally (see
                                      query and event on one QP)
map write against map read            the query sees the old or the new entry,
                                      inside the window ``W``
claim burst                           one event per 4 cycles is accepted while
                                      queries continue at one per cycle
pool exhausted                        failed claim, counted, QP stays unmapped
verdict back-pressure                 queries stop at the port, order kept
====================================  ==============================================

The event queue holds 8 events, the port register included, and starts at
most one every 3 cycles into the map read. An event at its head that waits for
its bank's control credit, for its own QP's claim or for a free entry of the
table of words in flight holds the events behind it.

Reset and initialization
------------------------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously to their own domain. The core reset is also held while the PLL
is not locked.

Core reset alone
  Every core register returns to its reset value, the tick counter to 0, the
  Gray counters to 0 (and their receivers in the ring domain with them). After
  release the top clears all four map macros and each bank rewrites its free
  list and token state. With the PLL locked, ``query_ready`` and
  ``event_ready`` rise together 2,053 or 2,054 cycles of clk_core after
  ``core_rst_n`` rises, and stay 0 until then. Queries and events in flight
  are lost, verdicts not yet taken are lost. A register access to a core
  register in flight is answered with the error status when the reset reaches
  the ring side before the core's answer. When the answer reaches it first,
  the access completes without error, a read returns the value from before
  the reset, and a write is undone by the reset. The core keeps its answer
  and the Gray counters' values until the ring side has seen the reset, so
  a counter read that completes without error returns the count from before
  the reset or 0. PLL_CTRL returns to its default. Ring registers keep their
  values.
Ring reset alone
  Ring registers (SCRATCH_RING) return to reset values and a partly received
  or partly sent frame is dropped. ``ring_in_ready`` is 0 during the reset.
  PLL_CTRL keeps its value, the PLL keeps running and verdicts continue without
  a gap. A core register access in flight loses its response, and the core
  half of its handshake is cleared, so it is never repeated. A write whose
  request reached the core before the reset still takes effect.
PLL lock low
  Lock low asserts the core reset synchronizer at once, without a clock
  edge, but the core registers see the reset two edges of clk_core later,
  as for ``core_rst_n``. When lock falls because the PLL stopped, those
  edges come only after the restart, so ``query_ready`` and ``event_ready``
  keep their last value through the stop and at the first two rising edges
  of ``core_clk_out`` after it, and a query or event taken there is dropped
  without a verdict. Hold ``query_valid`` and ``event_valid`` at 0 from
  before you stop or relock the PLL until both ready outputs have been 0
  and risen again. The core reset is released after lock has been high
  through its synchronizer. The ring side treats lock low, however short, as
  a core reset: a core register access is answered with the error status.

A reset reaches the registers through its synchronizer and two plain flops,
so it takes effect a few edges after the pin falls. ``query_ready`` and
``event_ready`` are 0 after the second rising edge of clk_core that follows
the fall of ``core_rst_n`` (or of lock), and ``verdict_valid`` is 0 after the
third. A verdict taken before then is a normal transfer. ``ring_in_ready`` is
0 after the second rising edge of clk_ring that follows the fall of
``ring_rst_n``, and 1 again after the tenth or eleventh rising edge of
clk_ring that follows its rise. Hold each reset pin low for at least
four cycles of the slower of the two clocks.

At power-up ``query_ready`` and ``event_ready`` are unknown until the second
rising edge of ``core_clk_out`` and 0 after it. You must hold ``query_valid``
and ``event_valid`` at 0 until both have risen.

After each reset ends, a transfer offered in the first cycle in which ready is
1 is accepted normally.

Register ring
-------------

Requests come as frames of bytes on ``ring_in`` and responses leave on
``ring_out``. One access is handled at a time: ``ring_in_ready`` is 0 from the
last byte of a request until the last byte of its response has been taken.

===========  =======================================================
Frame        Bytes
===========  =======================================================
read         ``{0, addr[6:0]}``
write        ``{1, addr[6:0]}``, ``data[15:8]``, ``data[7:0]``
response     ``{error, addr[6:0]}``, then for a read ``data[15:8]``,
             ``data[7:0]`` (0 on error)
===========  =======================================================

``error`` is 1 for an unknown address, a write to a read-only register, or an
access to a core register while the core is in reset, initializing, or its PLL
is unlocked, or when a reset of either domain reaches the ring side before the
core's answer. An access that the core answered before a core reset is
completed as `Reset and initialization`_ describes.

=======  ===============  ======  ======  =========================================
Address  Name             Domain  Access  Reset value and meaning
=======  ===============  ======  ======  =========================================
0x00     ID               ring    RO      0x524C
0x01     PLL_CTRL         ring    RW      0x0018: bits 3:0 cfg_div (8), bit 4
                                          cfg_enable (1), bits 15:5 read as 0.
                                          Reset by core_rst_n only
0x02     STATUS           ring    RO      bit 0 PLL lock, bit 1 core ready (out
                                          of reset and initialized)
0x03     SCRATCH_RING     ring    RW      0
0x10     LINE_RATE        core    RW      20,480
0x11     SCRATCH_CORE     core    RW      0
0x12-15  FREE_COUNT0-3    core    RO      free limiters of bank 0 to 3 (256)
0x16     BANK_ERROR       core    RO      bits 3:0, sticky error of each bank
0x20     CLAIMS           core    RO      claims made, 16-bit, wraps
0x21     RELEASES         core    RO      releases made
0x22     CLAIM_FAILS      core    RO      failed claims
0x23     VERDICTS         core    RO      verdicts sent
=======  ===============  ======  ======  =========================================

Timing is closed for ``cfg_div`` = 8 only, and 0 stops the PLL. A write to
PLL_CTRL that changes either field makes the PLL relock. Lock falls, which
holds the core in reset, so the core then initializes again and every limiter
is released (the map is cleared).

Core registers at 0x10 to 0x16 are reached by a toggle handshake. The counters
at 0x20 to 0x23 are kept in Gray code in the core domain and read from their
synchronized copies in the ring domain, so a read returns a value that the
counter held within the 3 ring cycles before the last byte of the request is
taken.

Bank partition ports
--------------------

``rlp_bank`` has a parameter ``QUEUE_DEPTH`` (29, accepted 8 to 32). Every
input is registered at the partition edge and every output comes from a
register.

================  ====  =====  ==============================================
Port              Dir   Bits   Meaning
================  ====  =====  ==============================================
clk               in    1      clk_core (clk_test in shift)
rst_n             in    1      synchronous reset, low active
test_mode         in    1
scan_en           in    1
scan_in           in    4
scan_out          out   4
tick              in    18     current tick, any value when ``rst_n`` rises,
                               because the bank uses only differences
qry_valid         in    1      query op
qry_index         in    8      limiter index
qry_generation    in    8      generation from the map
qry_length        in    14     bytes
qry_tick          in    18     tick of acceptance at the top
qry_seq           in    5      reorder-buffer entry
qry_credit        out   1      one query-queue entry freed
ctl_valid         in    1      control op
ctl_op            in    2      0 claim, 1 release, 2 rate update
ctl_index         in    8      limiter (release, rate update)
ctl_generation    in    8      generation from the map (release, update)
ctl_rate          in    16     rate (claim, rate update)
ctl_qp            in    13     QP (claim, release)
ctl_tick          in    18     tick of acceptance at the top
ctl_credit        out   1      one control-queue entry freed
vrd_valid         out   1      verdict
vrd_seq           out   5
vrd_eligible      out   1
vrd_retry         out   16
clm_valid         out   1      claim result (none for a release)
clm_qp            out   13
clm_index         out   8
clm_generation    out   8      new generation
clm_error         out   1      sticky: a release whose owner or generation
                               did not match, an update whose generation
                               did not match, or a claim on an empty list
================  ====  =====  ==============================================

The top holds ``QUEUE_DEPTH`` credits for each of the bank's two queues and
sends an op only with a credit in hand. A bank accepts ops from the first
cycle after ``rst_n`` rises but starts them only after its 256-cycle
initialization, which leaves every limiter free, with rate, tokens, last
refill and generation 0. An op whose generation does not match the limiter's is a
stale query (eligible, no change), or a stale release or update (ignored,
``clm_error`` set). ``clm_error`` changes no later verdict. A claim on an empty free list completes at once with
``clm_error`` set and no ``clm_valid``, which the top's free counts never
allow in normal operation.

Bank arbitration
~~~~~~~~~~~~~~~~

Limiters are split by index bit 0 over two token macros, each with its own
pipeline. Each cycle the query at the head of the query queue issues to its
macro's pipeline. The control op at the head of the control queue issues in
the same cycle to the other macro's pipeline, or is fused into the query when
it is a rate update on the same limiter. The fused op refills at the old rate
to the later of the two ticks, compares and debits, and writes back the new
rate, so the query takes effect first when its tick is not earlier than the
update's, and after the update otherwise. The query's retry is computed at
the rate in force when it takes effect: the old rate when it goes first, the
new rate when it goes after the update. A
control op that has waited 8 cycles takes the query's slot. A refresh op is
issued like a control op (see `Refresh`_). A claim or release
also waits until the single-port free-list macro is done with the op ahead.

A control op is never issued beside a query on its own macro, because both
would need the macro's one write port in the same later cycle.

The wait of a control op counts the cycles in which it is at the head of the
control queue, ready and not issued. The case with less than one verdict per cycle is a stream of
queries at one per cycle on limiters of one macro together with control ops
on other limiters of the same macro. Each control op then waits 8 cycles and
takes one query slot, so 8 verdicts are given in 9 cycles (89%) and control
ops are served at one in 9 cycles, less the control-lane cycles that refresh
takes, at most 18 in every 4,096. Events arriving faster than that fill the
control queue, and ``event_ready`` then falls.

The table gives how long each op holds the free-list macro and the head of
the control queue. A head time is the longest time from the issue of the op
ahead to the issue of this one while the control queue is backed up.

==================  ==============  ===============  ==========================
Op                  Free list       Head time        Head time behind queries
                                                     on its macro
==================  ==============  ===============  ==========================
rate update         none            1                9
claim               4 cycles        4, or 8 after a  12, or 16 after a release
                                    release
release             11 cycles       11               19
empty-list claim    none            1                1
==================  ==============  ===============  ==========================

A refresh adds at most 18 cycles to the op that it meets. A bank takes a burst
of releases at one per 11 cycles, so a longer burst to one bank fills its
control queue, and every op behind the releases waits for them. With the
``QUEUE_DEPTH`` of 29, an op waits at most ``C = 800`` cycles (640 ns) in the
control queue from its push to its issue. An update or claim takes effect at
its issue, so you must allow for ``C`` on top of ``W`` wherever a query is to
see an event's effect (see `Where requests meet`_).

Refresh
~~~~~~~

Each time the tick passes a multiple of 256, a bank visits the next of its
256 limiters in turn, so every limiter is visited once every ``2**16`` ticks.
A visit first borrows the read of a query that issues in the cycle after a
query on the same limiter, and skips the limiter when that read shows fewer
than ``2**15`` ticks since its last refill. Otherwise a refresh op refills
the limiter up to 4,096 ticks before the current tick
(``tokens = min(BUCKET, tokens + rate * (tick - 4096 - last))``,
``last = tick - 4096``, nothing when ``last`` is later). A refresh op issues
like a control op, ahead of the control queue, and takes a query slot on its
macro after 8 cycles of waiting. Refresh changes no verdict, and every
limiter's ``last`` stays below ``2**17`` ticks behind the tick
(``2**15 + 2**16`` and the visit's wait). On a gapless stream refresh takes
at most one query slot in a bank every 256 ticks, which is once per
``2**16`` ticks per limiter. A visit that a borrowed read skips takes no
slot.

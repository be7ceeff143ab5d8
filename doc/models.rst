Protocol models
===============

Two Murphi models check the parts of Ingham-RLP where ownership of a limiter
changes hands: the claim and release protocol between the event unit, the map
copies, the allocator and a bank, and the bank pipeline that reads and writes
the token state. Both are explored exhaustively at the smallest size at which
requests collide. They are run outside CI::

    make -f model/model.mk model

The fragment needs ``rumur`` (Debian package ``rumur``). It builds each checker
under ``build/model/`` with ``cc -O2 -mcx16``, runs it with two threads and a
limit of 300 s, and fails when a model reports an error, violates a liveness
property or runs past the limit. The log of each run is kept in
``build/model/NAME.log``. Fields that hold nothing (an empty queue slot, the
limiter of an invalid map entry) are undefined, so reading one is an error and
idle states are not counted twice.

Claim and release protocol
--------------------------

``model/murphi/protocol.m`` contains two QPs that share one map word, one
bank with two limiters, and one query in flight. Each step of the model is one
message or one SRAM access.

=====================  ==========================================================
Part                   Contents
=====================  ==========================================================
event unit             event queue (2), read stage holding the event copy word
                       as read, decode, in-flight table (word value and a claim
                       pending flag per QP)
map                    event copy and query copy of the word, query copy written
                       one step after the event copy
allocator              free count of the bank, decremented by a claim and
                       incremented by a release when they are decoded
bank                   control queue (2), generation and owner of each limiter,
                       free stack, claim result queue (2)
query                  reads the query copy, or the event copy in the cycle the
                       query copy is written, then is served by the bank
=====================  ==========================================================

Events carry a QP and a rate that is either below line rate or not. A claim
result for a QP with no claim in flight, a claim on an empty free list, and a
release or rate update whose owner or generation does not match the bank are
errors. The model checks the following.

* Every limiter is either on the free stack or owned, never both.
* No map copy maps both QPs to one limiter.
* When nothing is in flight, both map copies are equal, every mapped QP owns
  its limiter at the current generation, every owned limiter is mapped by its
  owner, and the allocator count equals the free stack.
* A query whose generation matches the bank debits only a limiter that its
  QP owns, and a query whose limiter has changed generation since the map
  read never debits.
* Control ops of one QP reach the bank in acceptance order.
* A quiescent state can be reached from every state (liveness), and no state
  is stuck.

Bank pipeline
-------------

``model/murphi/bank_pipeline.m`` runs the bank one clock cycle per step. Each
step writes back the last stage, advances the lanes, runs one free-list
access, arbitrates, issues and reads the token macros, then takes the next
query and control op into the queue heads.

=====================  ==========================================================
Part                   Contents
=====================  ==========================================================
limiters               three, limiters 0 and 2 in token macro 0, limiter 1 in
                       macro 1
queue heads            query head and control head (claim, release, rate update)
issue lanes            query lane and control lane, three stages each (read,
                       data, compute and write back)
token macros           one read and one write per macro per cycle
forwarding             a written result replaces the data of every younger op
                       on the same limiter in stages 1 and 2
free list              single-port word array (stack entry, owner valid), cached
                       top of stack, stack pointer, one access per cycle
reference              sequential model of the same ops in issue order
=====================  ==========================================================

Arbitration follows the Bank arbitration section of the interface
specification. The query at the head issues to the pipeline of its macro. The
control op issues beside it when its limiter is on the other macro, is fused
into the query when it is a rate update on the same limiter, and otherwise
waits. After the wait limit it takes the query slot, and the query waits. A
claim issues to the macro of the cached top of stack.

Each op carries the result that the reference gave it at issue. At write-back
the pipeline result (tokens, rate, generation and the verdict) must equal it.
Two reads or two writes of one token macro in a cycle are errors, as are a
claim on an empty free list and a free-list owner that does not match the op.
The wait counters are bounded types, so a control op held back by queries
longer than the wait limit, or a query that waits two cycles in a row, is an
error. A claim or release held back by the free list waits at most for the
4 steps of the previous one. No state may be stuck.

Sizes and abstractions
----------------------

=========================  ==================  ==================================
Quantity                   Design              Model
=========================  ==================  ==================================
QPs per map word           2                   2 (protocol)
limiters per bank          256                 2 (protocol), 3 (pipeline)
generation                 8 bits              mod 4 (protocol), mod 2 (pipeline)
tokens                     22 bits             0 to 1
rate                       16 bits             0 or 1
stages, read to write      about 5             3
control op wait limit      8 cycles            1 cycle
queue depth                QUEUE_DEPTH         head only (pipeline), 2 (protocol)
=========================  ==================  ==================================

In the pipeline model a query refills its limiter by its rate and needs one
token. A claim sets the rate to 1 and a rate update flips the rate. A rate
update does not refill, because its tick is taken to be no later than the
query it meets.

What the models leave out
-------------------------

You should read a pass of the models with these limits in mind.

* Ticks are not modelled. The fusion condition (update tick no later than the
  query tick) is therefore always taken as true, and a rate update that
  refills is not checked.
* Refresh ops, the 256-cycle initialization, resets and the query window
  ``W`` are left out.
* The verdict merge and the reorder buffer are left out, and verdict order
  is checked only per lane.
* The wait limit is cut from 8 cycles to 1 and the read-to-write distance
  from about 5 stages to 3 to keep the run under 300 s. A liveness property
  (the bank drains) was dropped from the pipeline model for the same reason,
  because its proof alone ran past the limit. The bounded waits take its
  place. The forwarding
  hazards at a distance of 3 or more stages are of the same kind as those
  checked at 1 and 2.
* Only one bank is modelled, so the allocator's round-robin choice is not
  checked. Failed claims end at decode.
* The free list holds an owner valid bit and not the owner QP. The owner QP
  is checked in the protocol model.
* The pipeline model lets a read see the write-back of the same cycle. If the
  token macro returns the old data instead, the write-back must also replace
  the data of the op being read in that cycle.
* Generations are small. A query lives a few cycles, so the 2 generation steps
  (pipeline) or 3 (protocol, with a guard that stops the bank at 3) that it
  can see cannot wrap the 8-bit field.

Results of the last run
-----------------------

==============  ===========  ==============  ========  ======
Model           States       Rules fired     Time      Result
==============  ===========  ==============  ========  ======
protocol        1,519,896    5,520,288       21 s      pass
bank_pipeline   2,420,640    20,393,760      116 s     pass
==============  ===========  ==============  ========  ======

Both ran with two threads. The times are those of the checker and leave out
about 20 s of compilation for the pipeline model.

Findings and decisions
----------------------

Each counterexample below was found by a model, fixed in the model and
turned into a test.

====  ==================================================  ========================================  ====================================
ID    Counterexample                                      Decision                                  Covering test
====  ==================================================  ========================================  ====================================
M-1   Two events below line rate on QP 0. The second      A map write also replaces the read data   Claim burst with two events on one
      reads the event copy while the first claim is in    of an event of the same word that waits   QP back to back. CLAIMS must rise by
      flight and waits at decode. The claim result is     in the read stage. The in-flight table    1 and FREE_COUNT fall by 1.
      written, the query copy follows and the table       alone does not cover it.
      entry is freed. The second event decodes the old
      word, sees QP 0 unmapped and claims a second
      limiter. The first one is lost (quiescent map
      differs from the bank).
M-2   A release reaches the bank before the query copy    The generation distance of a query        Release against queries in flight,
      is cleared. A query that reads the query copy in    counts from the bank's generation at the  then a claim of the same limiter by
      that cycle carries a generation that is already     map read. A query must see fewer than     the other QP while the query is in
      stale. Counting steps only after the read let the   256 generation steps, which holds         flight (eligible, no debit).
      model generation (mod 4) wrap and a stale query     because a query lives about 14 cycles.
      debit.
M-3   Queries on one limiter in cycles t and t+2. The     The write-back result is forwarded to     Back-to-back queries on one limiter
      second reads the token macro before the first       every younger op on the same limiter in   with gaps of 0, 1, 2 and 3 cycles,
      writes back. With forwarding from the previous op   every stage between read and write-back,  each verdict checked against the
      only it keeps the old tokens, so its verdict        not only to the next op.                  scoreboard.
      differs from the sequential reference.
M-4   A claim arrives at a bank whose free list is        With the stack empty and no top-of-stack  Bank-level testbench: a claim on an
      empty. The bank waits for the top-of-stack cache,   refill pending, the claim completes at    empty list sets clm_error. Pool
      which is never refilled, and the bank never         once with clm_error.                      exhaustion run at the top.
      drains.
====  ==================================================  ========================================  ====================================

M-4 was found by the drain property of the pipeline model before that
property was dropped. The model now reports a claim that meets an empty free
list as an error, and the allocator never sends one.

The model also fixed two points that the interface specification leaves open.

* A claim or release uses the free list for several cycles, because the
  fakeram7_256x32 has no write mask and a word holds both a stack entry and an
  owner. In the model a claim reads the next stack entry into the cache, reads
  the owner word and writes it (3 steps), and a release reads and writes the
  owner word, then reads and writes the stack slot (4 steps). A claim or
  release waits until the previous one has finished, and this wait does not
  count toward the wait limit. The RTL holds the port longer, 4 cycles for a
  claim and 11 for a release, because a release first checks the owner and
  then waits for the pipeline's generation compare before its push (see Free
  list in :doc:`specification`). The model's properties do not depend on
  these counts, but its pace does not match the RTL's. A burst of releases to
  one bank is served at one per 11 cycles, not one per 4.
* The wait limit counts only the cycles in which the control op was ready and
  held back by a query on its own macro. When the control op takes the slot,
  only a query on the same macro waits.

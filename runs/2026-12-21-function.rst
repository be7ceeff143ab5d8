Function checks of both levels
==============================

The first sign-off runs of the function group (design, bench, coverage and
mutants) on the integrated RTL found two faults in the ring unit and one
reading of the interface that the bench and the RTL took differently.

Ring response length
--------------------

``+test=ring`` and ``+test=ring_reset`` failed with::

    ERROR [ring] ... no response byte on the ring for the read of 04 after 1 response bytes (first 84)

A read answered with the error status sent only its status byte, while the
interface gives every read response three bytes. The ring unit now sends the
two data bytes (0) after an error too.

First access after a ring reset
-------------------------------

``+test=ring_reset`` then failed with "first access after the ring reset
failed". The lock and core-ready synchronizers of the ring domain restart
with the ring reset, so a core register access taken in the first ready cycle
saw the core as unavailable and was answered with an error. ``ring_in_ready``
now stays 0 for six ring cycles after the reset ends, and the interface says
so.

Reset assertion delay
---------------------

``+test=core_reset`` failed with "verdict_valid 1 at edge 3 of the core
reset". The reset passes a synchronizer and two plain flops before it reaches
the registers (review case R2-3), so ``verdict_valid`` falls after the third
edge. The interface now gives the number of edges for each ready and valid
output, and the bench checks against it.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First run
     - After new tests
     - Bar
   * - ingham_rlp
     - all modules
     - 24 of 30
     - 27 of 30
     - 26
   * - ingham_rlp
     - control
     - 16 of 20
     - 16 of 20
     - 14
   * - rlp_bank
     - all modules
     - (bench did not build)
     - 25 of 30
     - 26
   * - rlp_bank
     - control
     - (bench did not build)
     - 17 of 20
     - 14

The new tests are a test-mode ring reset, a claim pile-up that fills every
slot of the event unit's in-flight table from every bank, single-QP streams
on every bank, and a bank run that releases into an empty free list.
doc/verification.rst gives each remaining survivor and why it remains. The
bank's draw is one short and stands in signoff/pending.

After these changes every run of both benches passes, coverage passes at
both levels, and the workload gives one verdict per cycle at a latency of 14.

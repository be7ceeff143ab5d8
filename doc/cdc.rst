Clock-domain crossings
======================

Ingham-RLP has two functional clock domains. clk_core (0.8 ns) runs the query,
event and bank logic, and clk_ring (10 ns, asynchronous) runs the register
ring. clk_ref drives only the PLL and launches no data. The domains exchange
register accesses, counter values, the PLL lock and their resets, and every
one of these crossings is qualified by a two-flop synchronizer in the
destination domain. Nothing else crosses.

Crossings
---------

Each crossing path carries a ``set_max_delay`` that ignores clock latency
(the ``-datapath_only`` style), with its hold check removed. A path into
clk_core is bounded by one core period. A path into clk_ring is bounded by one
ring period, except the Gray-coded counts, which are bounded by one core
period.

.. list-table::
   :header-rows: 1
   :widths: 5 11 11 25 24 8 16

   * - ID
     - From
     - To
     - Signals
     - Scheme
     - Bound
     - Reason for the bound
   * - X1
     - clk_ring
     - clk_core
     - register access request toggle
     - toggle handshake, rlp_sync
     - 0.8 ns
     - the toggle reaches its first flop within one core period
   * - X2
     - clk_ring
     - clk_core
     - held request: address 7, write 1, write data 16
     - held data, taken when the synchronized toggle changes
     - 0.8 ns
     - settled at least one core cycle before it is taken, which is two core
       edges after the toggle
   * - X3
     - clk_core
     - clk_ring
     - register access acknowledge toggle
     - toggle handshake, rlp_sync
     - 10 ns
     - one ring period
   * - X4
     - clk_core
     - clk_ring
     - held response: read data 16, error 1
     - held data, taken when the synchronized acknowledge changes
     - 10 ns
     - settled a ring cycle before it is taken
   * - X5
     - clk_core
     - clk_ring
     - CLAIMS, RELEASES, CLAIM_FAILS, VERDICTS (4 x 16)
     - Gray-coded count, rlp_sync on every bit
     - 0.8 ns
     - VERDICTS can step every core cycle, and the bound keeps the bits of
       two steps from being in flight together
   * - X6
     - clk_core
     - clk_ring
     - core ready (STATUS bit 1)
     - level, rlp_sync
     - 10 ns
     - one ring period
   * - X7
     - rlp_pll ``lock``
     - clk_core
     - lock qualifier of the core reset
     - asserts the core reset synchronizer, then two flops
     - 0.8 ns
     - one core period
   * - X8
     - rlp_pll ``lock``
     - clk_ring
     - PLL lock (STATUS bit 0)
     - level, rlp_sync
     - 10 ns
     - one ring period
   * - X9
     - ``core_rst_n``
     - clk_core
     - core reset
     - reset synchronizer, then two flops
     - 0.8 ns
     - one core period
   * - X10
     - ``ring_rst_n``
     - clk_ring
     - ring reset
     - reset synchronizer, then two flops
     - 10 ns
     - one ring period
   * - X11
     - ``core_rst_n``
     - clk_ring
     - ring half of every crossing, PLL_CTRL
     - reset synchronizer, then two flops
     - 10 ns
     - one ring period
   * - X12
     - ``ring_rst_n``
     - clk_core
     - core half of the request (X1, X2)
     - reset synchronizer, then two flops
     - 0.8 ns
     - one core period
   * - X13
     - clk_ring, its crossing reset
     - clk_core
     - held answer (X3, X4), the Gray registers (X5), and the core half of
       the request (X1, X2) until it ends
     - reset synchronizer, then two flops
     - 0.8 ns
     - one core period
   * - X14
     - rlp_pll ``lock``
     - clk_ring
     - ring half of every crossing, core unavailable
     - reset synchronizer, then two flops
     - 10 ns
     - one ring period

A register access is one round of a two-phase handshake. The ring
unit sets up the request (X2), then flips its request toggle (X1), and keeps
the request unchanged until the acknowledge returns. The core side performs
the access when its synchronized copy of the toggle differs from the last one
it saw, places the response (X4) and flips the acknowledge (X3). Only one
access is in flight at a time, as the ring frame rules require.

The four counters are incremented in binary in the core domain and registered
in Gray code, so exactly one bit changes per step. Each bit passes its own
rlp_sync, and the ring domain decodes the synchronized value. A read
therefore returns a value the counter held within the last few ring cycles.

Resets and PLL lock
-------------------

Each reset pin is asserted asynchronously at the synchronizers it drives and
released synchronously by them. Each synchronizer is followed by two plain
flops, and only their output is distributed, as an ordinary synchronous path
that is timed on both edges. In the func mode the reset synchronizers are the
only registers that the raw reset pins and the PLL lock reach.

Each reset is also synchronized into the other domain (X11, X12), so both
halves of every crossing are reset. A ring reset alone would otherwise leave
the core's last-seen toggle at 1 while the ring's request is back at 0, and
the core would repeat the access.

The receiving half of a crossing must be held while its sending half is
cleared. The core's answer (X3, X4) and the Gray registers (X5) are cleared by
the ring half's crossing reset synchronized back into the core domain (X13),
which asserts only once the ring side is held. The core's request receiver
(X1, X2) is cleared by either reset and also held while X13 is asserted, so
after a reset it takes no request until the ring side has cleared its toggle.
A lock drop of 13 ns or less can end the core reset before X13 begins, and
the receiver can then take the ring's last request again. That request meets
the initialization, which refuses it with the error status and changes no
register, and X13 then clears the answer. A core reset clears the counts at once, and each Gray
register follows its count only while X13 is asserted. Cleared by the core
reset itself, the answer could change while the ring side still took it
(data 0 without error, or a toggle that looks like an answer), and a Gray
count could go from, say, 4 to 0 in one step that changes two bits. Outside a
core reset a Gray register already equals its count's code, so a ring reset
alone leaves it unchanged.

The PLL lock is synchronized into both domains. In the core domain lock low
asserts the core reset synchronizer asynchronously, because ``clk_out`` may
stop while the PLL is disabled or relocking. The core reset is released only
after lock has passed its own synchronizer. In the ring domain lock low is
treated like a core reset. It asserts a reset synchronizer there too (X14),
because a pulse shorter than a ring cycle still resets the core and a plain
synchronizer could miss it. The ring half of every crossing is cleared and a
core register access is answered with the error status at once, without
waiting on a core edge, so disabling the PLL cannot hang the ring.

PLL configuration pins
----------------------

``cfg_div[3:0]`` and ``cfg_enable`` come from PLL_CTRL in the ring domain. The
PLL's ``cfg_clk`` is driven from the ring clock tree after the clk_ring test
mux, so these pins are an ordinary synchronous interface of clk_ring and not a
crossing. The rlp_pll Liberty gives them 100 ps setup and 50 ps hold to
``cfg_clk`` at every corner, and PLL_CTRL is placed next to the PLL so that
the hold check at FF is met with little skew. PLL_CTRL is reset by
``core_rst_n`` through X11 and by nothing else.

Test-mode muxes
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mux
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - clk_core source
     - rlp_pll ``clk_out``
     - ``test_clk``
   * - clk_ring source
     - ``ring_clk``
     - ``test_clk``
   * - core reset, after its two flops
     - synchronized reset
     - ``core_rst_n`` pin
   * - ring reset, after its two flops
     - synchronized reset
     - ``ring_rst_n`` pin
   * - lock qualifier
     - synchronized lock
     - forced to 1

Each mode fixes ``test_mode`` by case analysis, and the func mode also fixes
``scan_en`` at 0. In the shift mode every register runs on clk_test, so the
functional crossings vanish and the data synchronizers shift as ordinary chain
flops. The reset bypass keeps a 0 shifted through a synchronizer from
resetting the chains, and the forced lock lets a tester run without
``ref_clk``. ``test_mode`` must change only while both resets are asserted,
because its muxes switch clocks.

Hazards and how they are covered
--------------------------------

CDC and Constraint Failure Modes, section 1 (The Six), names five ways a
crossing fails, and section 5 (The Three Kinds Of Fault) separates those a
hostile stimulus can find from those that only a structural review finds. The
table maps each to the scheme that guards against it here and to what checks
it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 26 32

   * - Hazard (section 1)
     - Guarded by
     - Reached by the hostile bench
     - Otherwise checked by
   * - one synchronizer flop
     - rlp_sync on every crossing
     - no, a simulated flop never goes metastable
     - the signoff crossings check, which counts the stages
   * - a pulse instead of a toggle
     - toggles on X1 and X3, levels on X6 and X8
     - yes, with the ring faster and slower than expected
       (``+test=ring_hostile``)
     - review of the handshake
   * - a bus through separate synchronizers
     - held data on X2 and X4, taken on the synchronized toggle
     - no, every bit of a bus changes at one instant in simulation
     - the crossings check (held data must follow a listed synchronizer)
   * - an encoding that is not Gray
     - Gray counts on X5 and the 0.8 ns bound, and a Gray register that is
       cleared only while its receiver is held (X13)
     - no, for the same reason
     - review of the encoder (one bit per step)
   * - asynchronous reset release
     - reset synchronizers, two flops, timed distribution
     - no, a simulated flop leaves reset cleanly
     - the crossings check (raw reset reaches only reset chains) and the
       timing of the distributed reset

The bench's hostile stimulus runs the ring faster and slower than expected and
skews the ring's request bytes within the 4.5 ns port budget. It also reaches
the protocol faults of the crossings: held data that changes before it is
taken, an access repeated or lost across a reset of either domain
(``+test=core_reset``, ``+test=ring_reset``), and an access in the first cycle
after each reset ends. It cannot put skew between two bits inside the block,
so it does not reach the bus and Gray hazards, nor the two that section 5
says no simulation reaches. As section 8 (Why an FPGA or ASIC Engineer Cares)
notes, those are found by a crossings check and by static timing, which is
why the signoff crossings check and the timing of every reset path are part
of the sign-off.

Top crossings and the reset test mux
====================================

The first whole sign-off run of the routed top ended its crossings check
with::

    fail unlisted/func: 685 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
    u_reset_control.u_core_reset_sync.release_stage[1] (clk_core), core_rst_n (asynchronous) to
    u_ring_unit.verdicts_received[9] (clk_ring), ...

Most of the 685 were the design's own schemes, which the configuration had
not yet listed: the reset synchronizers, the lock synchronizer, the toggle
handshake with its held data and the Gray counters. But 548 of them ran from
``core_rst_n`` and ``ring_rst_n`` straight to ordinary ring registers, and 8
from the PLL lock to ``query_ready``, ``event_ready`` and the banks' reset.

Each reset synchronizer ends in ``test_mode ? pin : synchronized``, so that
shifting never resets the chains (review case DR-4). Synthesis built that mux
with a consensus term that joins the pin and the synchronized reset, and
``test_mode`` = 0 does not block that term. In functional mode the raw pin
therefore reached the registers' synchronous reset logic without a
synchronizer, which is the hazard of review case R2-3.

The mux is now a kit AND-OR cell behind the ``rlp_test_mux`` wrapper, as the
clock muxes are, and the crossing entries name each scheme with its reason.

.. list-table::
   :header-rows: 1

   * - Layout
     - Unlisted crossings
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
   * - synthesized mux
     - 685
     - +26.7
     - +5.1
     - 22,871
   * - AND-OR cell, crossings listed
     - see runs/2026-12-21-top-signoff.rst
     - +4.8
     - +10.0
     - 25,891

Setup, hold and cells are from the route stage's own report with both corners
loaded.

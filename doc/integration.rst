Integration notes
=================

Ingham-RLP is a hard block of about 110,000 placed cells, 16 SRAMs and the
clock PLL, in ASAP7 at 1.25 GHz. It is delivered as the top level
``ingham_rlp`` with four hardened ``rlp_bank`` instances inside, and it sits
against the transmit scheduler at its notched south-east corner. The port
behaviour is specified in :doc:`interface`, and the block's structure in
:doc:`specification`. Figures that need a layout are marked "to be filled
from the first routed run".

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Group
     - Pins
     - Edge
   * - scheduler
     - ``query_*``, ``verdict_*``, ``core_clk_out``
     - the two notch edges, near the notch's inner corner
   * - congestion control
     - ``event_*``
     - west edge, within the foot
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - south edge
   * - clocks and resets
     - ``ref_clk``, ``ring_clk``, ``test_clk``, ``core_rst_n``,
       ``ring_rst_n``
     - south edge
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south edge
   * - PLL supply
     - ``VDDA``, ``VSSA``
     - two bumps next to the PLL, on M9 and M8
   * - digital supply
     - ``VDD``, ``VSS``
     - bump array, on M9 and M8

Signal pins are on the layers the top routes (M1 to M7). Their coordinates
and layers are to be filled from the first routed run and are given by the
top's LEF. The outline is a rectangle of about 270 x 378 um with a notch of
about 94.5 x 75.6 um. The frozen outline is to be filled from the first routed
run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Frequency
     - What the chip provides
   * - ``ref_clk``
     - 156.25 MHz
     - The Ethernet reference. It drives only the PLL, which multiplies it
       by 8 to give clk_core.
   * - ``ring_clk``
     - 100 MHz
     - The register ring clock, asynchronous to ``ref_clk``. It must run
       while ``core_rst_n`` is asserted, because the PLL's divider and enable
       are reset in the ring domain.
   * - ``test_clk``
     - 100 MHz
     - The scan clock, used only with ``test_mode`` at 1. It replaces both
       clk_core and clk_ring.

The PLL jitter and the clock skew inside the block are covered by the 24 ps
setup and 8 ps hold uncertainty. Timing is closed with ``cfg_div`` at its
default of 8 only, so you must not program another value in operation.

Forwarded core clock
~~~~~~~~~~~~~~~~~~~~

``core_clk_out`` is clk_core tapped from the block's tree at the level of the
query and verdict registers. Clock the scheduler's and the congestion-control
engine's port registers from it, or from a tree balanced to it, because the
port budgets count from the mean clock arrival at the block's port registers.
The forwarded edge must stay within 40 ps of that mean, less the clock
uncertainty and the 5% derate on both clock paths. On the routed top, timed
flat with the banks' own netlists and parasitics (``make
ingham_rlp-flat``), the edge and the margins of that window are:

======  ===================  ==================  ===============  ===============
Corner  Mean at the top's    Edge at             Late margin      Early margin
        registers            ``core_clk_out``
======  ===================  ==================  ===============  ===============
SS      408.4 ps             384.3 to 436.2 ps   9.6 ps           3.3 ps
FF      240.9 ps             225.8 to 255.8 ps   30.5 ps          30.8 ps
======  ===================  ==================  ===============  ===============

The edge ranges span the early and late derates. The mean counts the top's
3,674 registers and leaves out the banks', as the port budgets do. In test
mode ``core_clk_out`` carries ``test_clk``.

Port budgets
------------

The budgets below are the specification's limits. An input budget is the
latest time after the clock edge at which the input is valid, and an output
budget is the time the outside needs before the next edge. The minimum is 0
in each case, so an input may begin to change at the edge, and the outside
must need no hold time on outputs. Each port is timed with a
BUFx2_ASAP7_75t_L driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 38 14 12 12

   * - Interface
     - Ports
     - Clock
     - In
     - Out
   * - transmit scheduler
     - ``query_*``, ``verdict_*``
     - clk_core
     - 320 ps
     - 320 ps
   * - congestion control
     - ``event_*``
     - clk_core
     - 400 ps
     - 400 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 4.5 ns
     - 4.5 ns

With the 0.8 ns period, a verdict is therefore valid at the pin at most
480 ps after the edge, and a query must arrive at most 320 ps after it.

Power
-----

``VDDA`` and ``VSSA`` feed only the PLL. They come at core voltage from two
dedicated bumps next to the PLL, separate from the digital grid, and the PLL
draws 4 mW. The static IR limit on ``VDDA`` is 2% (12.6 mV at 0.63 V), which
allows about 2 ohm on each rail from bump to pin. The bump positions are to
be filled from the first routed run.

The digital rails are limited to 3% static IR drop, 1% in a bank and 2% in
the top. The block's power at the sustained workload is to be filled from the
first routed run.

Reset sequencing
----------------

#. Hold ``core_rst_n`` and ``ring_rst_n`` low with ``test_mode`` and
   ``scan_en`` at 0, and start ``ref_clk`` and ``ring_clk``.
#. Keep both resets low for at least 4 ring cycles (40 ns). Each reset also
   clears the other domain's half of every crossing, and the ring domain is
   the slower of the two.
#. Release ``ring_rst_n``. ``ring_in_ready`` rises a few ring cycles later.
#. Release ``core_rst_n``. The core reset stays asserted inside the block
   until the PLL reports lock. The block then initializes its SRAMs for
   2,048 core cycles (1.64 us).
#. Wait for ``query_ready`` and ``event_ready``, or poll STATUS bit 1 over the
   ring. The first transfer offered once ready is 1 is accepted normally.

The two resets are independent. A ring reset alone leaves verdicts running,
and a core reset alone leaves the ring registers as they were. A write to
PLL_CTRL that changes ``cfg_div`` or ``cfg_enable`` makes the PLL relock, and
lock low resets the core, so every limiter is released and every QP returns
to line rate.

Scan access
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - chains
     - 16, ``scan_in[k]`` to ``scan_out[k]``, chain 4 *b* + *j* passing
       through chain *j* of bank *b*
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, ``test_clk`` at 100 MHz
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - chain length
     - to be filled from the first routed run

In test mode the reset pins act on the registers directly, so hold
``core_rst_n`` and ``ring_rst_n`` high while you shift. ``ref_clk`` is not
needed. Change ``test_mode`` only while both resets are asserted, and after a
scan test assert both resets before returning to functional mode, because
PLL_CTRL then holds shifted data.

Hand-off views
--------------

``make rlp_bank-views`` and ``make ingham_rlp-views`` build the views of each
level into ``build/rlp_bank/views/`` and ``build/ingham_rlp/views/``. The
PLL's views are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - View
     - Contents
     - Levels
   * - GDS
     - the layout, the top with its four bank instances merged
     - rlp_bank, ingham_rlp
   * - LEF
     - the abstract, with pins, obstructions and supply pins
     - rlp_bank, ingham_rlp
   * - Liberty
     - a timing model at SS, TT and FF
     - rlp_bank, ingham_rlp
   * - netlist
     - the final Verilog netlist
     - rlp_bank, ingham_rlp
   * - SPEF
     - extracted parasitics at each corner
     - rlp_bank, ingham_rlp
   * - SDC
     - ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``
     - rlp_bank, ingham_rlp
   * - rlp_pll
     - ``views/rlp_pll.lef``, ``views/rlp_pll_ss.lib``,
       ``views/rlp_pll_tt.lib``, ``views/rlp_pll_ff.lib`` and the model
       ``models/rlp_pll.sv``
     - PLL

The fakeram and fakeregfile macros inside have typical views only, so the
block's Liberty models rest on them and their timing is an estimate.

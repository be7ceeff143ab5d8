Integration notes
=================

Ingham-RLP is a hard block of 120,947 placed cells (26,803 in the top and
23,536 in each bank, release 1.7's final reports), 16 SRAMs and the clock PLL,
in ASAP7 at 1.25 GHz. It is delivered as the top level
``ingham_rlp`` with four hardened ``rlp_bank`` instances inside, and it sits
against the transmit scheduler at its notched south-east corner. The port
behaviour is specified in :doc:`interface`, and the block's structure in
:doc:`specification`.

The layout figures below are printed by ``make integration-figures`` from the
routed top's DEF, both final netlists and the top's bump list of release 1.7,
unless a figure names another source. Release 1.7 keeps release 1.0's outline,
pins, bumps and straps. All coordinates are in microns from the die's
lower-left corner, with the block in its own orientation.

Outline
-------

The outline is frozen. The die is the rectilinear polygon (0, 0), (0, 375.03),
(267.84, 375.03), (267.84, 75.06), (174.096, 75.06), (174.096, 0), so the
notch at the south-east corner is the rectangle (174.096, 0) to
(267.84, 75.06). Place the transmit scheduler in it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Level
     - Bounding box
     - Box area
     - Locked limit on the box
   * - ``ingham_rlp``
     - 267.84 x 375.03 um
     - 100,448.04 um2
     - 100,500 um2
   * - ``rlp_bank``
     - 63.72 x 135.54 um
     - 8,636.61 um2
     - 8,650 um2

The notch is 93.744 x 75.06 um (7,036.42 um2), so the die itself covers
93,411.61 um2.

The four banks stand north of the notch in two columns. In the top's DEF the
west column is placed ``N`` (R0) and the east column ``FN`` (MY), and the
top's GDS holds two plain and two mirrored references of the bank's own
stream (KLayout reports ``r0`` and ``m90``) at the same places.

.. list-table::
   :header-rows: 1
   :widths: 20 30 24 26

   * - Instance
     - Origin
     - DEF orientation
     - Corner of the block
   * - ``u_bank0``
     - (1.08, 101.52)
     - N (R0)
     - south-west
   * - ``u_bank1``
     - (1.08, 237.6)
     - N (R0)
     - north-west
   * - ``u_bank2``
     - (203.04, 101.52)
     - FN (MY)
     - south-east
   * - ``u_bank3``
     - (203.04, 237.6)
     - FN (MY)
     - north-east

The PLL (``u_pll``, 30 x 30 um) is placed at (119.016, 8.64) in R0.

Pins
----

Every signal pin is a 0.024 um wide shape that reaches 0.24 um into the
block. Pins on the west edge and on the notch's east-facing edge are on M4,
and pins on the south edge and on the notch's south-facing edge are on M5.
A position is the centre of the pin along its edge (y on a vertical edge, x on
a horizontal one), and for a bus it runs from bit 0 to the top bit.

.. list-table:: Scheduler
   :header-rows: 1
   :widths: 24 30 18 8 12

   * - Pins
     - Edge
     - Along the edge
     - Layer
     - Pitch
   * - ``query_tag[8:0]``
     - notch, east-facing, x = 174.096
     - 56.844 to 52.236
     - M4
     - 0.576
   * - ``query_qp[12:0]``
     - notch, east-facing, x = 174.096
     - 64.332 to 57.42
     - M4
     - 0.576
   * - ``query_length[13:0]``
     - notch, east-facing, x = 174.096
     - 72.396 to 64.908
     - M4
     - 0.576
   * - ``query_valid``, ``query_ready``
     - notch, east-facing, x = 174.096
     - 72.972, 73.548
     - M4
     - 0.576
   * - ``core_clk_out``
     - notch, south-facing, y = 75.06
     - 175.596
     - M5
     -
   * - ``verdict_ready``, ``verdict_valid``, ``verdict_eligible``
     - notch, south-facing, y = 75.06
     - 176.172, 176.748, 177.324
     - M5
     - 0.576
   * - ``verdict_retry[15:0]``
     - notch, south-facing, y = 75.06
     - 177.9 to 186.54
     - M5
     - 0.576
   * - ``verdict_tag[8:0]``
     - notch, south-facing, y = 75.06
     - 187.116 to 191.724
     - M5
     - 0.576

.. list-table:: Congestion control
   :header-rows: 1
   :widths: 24 30 18 8 12

   * - Pins
     - Edge
     - Along the edge
     - Layer
     - Pitch
   * - ``event_ready``, ``event_valid``
     - west, x = 0
     - 40.956, 41.532
     - M4
     - 0.576
   * - ``event_qp[12:0]``
     - west, x = 0
     - 42.108 to 49.02
     - M4
     - 0.576
   * - ``event_rate[18:0]``
     - west, x = 0
     - 49.596 to 59.964
     - M4
     - 0.576

.. list-table:: Register ring
   :header-rows: 1
   :widths: 24 30 18 8 12

   * - Pins
     - Edge
     - Along the edge
     - Layer
     - Pitch
   * - ``ring_in_data[7:0]``
     - south, y = 0
     - 91.74 to 97.788
     - M5
     - 0.864
   * - ``ring_in_ready``, ``ring_in_valid``
     - south, y = 0
     - 98.652, 99.516
     - M5
     - 0.864
   * - ``ring_out_data[7:0]``
     - south, y = 0
     - 100.38 to 106.428
     - M5
     - 0.864
   * - ``ring_out_ready``, ``ring_out_valid``
     - south, y = 0
     - 107.292, 108.156
     - M5
     - 0.864

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 24 30 18 8 12

   * - Pins
     - Edge
     - Along the edge
     - Layer
     - Pitch
   * - ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - south, y = 0
     - 86.556, 87.42, 88.284
     - M5
     - 0.864
   * - ``test_clk``
     - south, y = 0
     - 90.012
     - M5
     -
   * - ``ref_clk``
     - south, y = 0, under the PLL's input
     - 134.028
     - M5
     -

.. list-table:: Test
   :header-rows: 1
   :widths: 24 30 18 8 12

   * - Pins
     - Edge
     - Along the edge
     - Layer
     - Pitch
   * - ``scan_in[15:0]``
     - south, y = 0
     - 58.908 to 71.868
     - M5
     - 0.864
   * - ``scan_out[15:0]``
     - south, y = 0
     - 72.732 to 85.692
     - M5
     - 0.864
   * - ``scan_en``
     - south, y = 0
     - 89.148
     - M5
     -
   * - ``test_mode``
     - south, y = 0
     - 90.876
     - M5
     -

The supply pins are described under `Power`_. The top's LEF gives the same
shapes.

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
       are reset in the ring domain. It may stop, low, while no ring access
       is in flight and ``core_rst_n`` is high.
   * - ``test_clk``
     - 100 MHz
     - The scan clock, used only with ``test_mode`` at 1. It replaces both
       clk_core and clk_ring.

The PLL jitter and the clock skew inside the block are covered by the 24 ps
setup and 8 ps hold uncertainty. Timing is closed with ``cfg_div`` at its
default of 8 only, so you must not program another value in operation.

Forwarded core clock
~~~~~~~~~~~~~~~~~~~~

``core_clk_out`` is clk_core, taken from the block's tree by a buffer beside
the pin, which stands on the notch's north-facing edge at (175.6, 75.1).
Clock the scheduler's and the congestion-control engine's port registers
from it. It has no fixed phase against ``ref_clk``, because the PLL sets
that phase anew at each start, and it rests low while the PLL is stopped
(see Top-level ports in :doc:`interface`). Do not derive the port timing
from ``ref_clk``. In test mode ``core_clk_out`` carries ``test_clk``.

The query, verdict and event budgets count from the edge at the
``core_clk_out`` pin. The block's own timing covers the skew from that pin to
each of its port registers, the derate on the clock path they do not share,
and its own 24 ps of setup and 8 ps of hold uncertainty, so nothing about the
block's tree reaches you. The pin is timed with a load of 4 fF, as every
port is. Put the first buffer of your clock network at the pin and keep the
load there within 4 fF: each fF beyond it delays the edge by about 1.3 ps at
SS and takes as much from the block's input setup and output hold
(specification, forwarded clock part). That slope was measured on release
1.5's layout. It holds for release 1.7 because the pin is unchanged and the
unchanged flow still drives it from one BUFx4 placed beside it. The edge at
the pin is (``make ingham_rlp-flat``, release 1.7):

======  ==================  =======================================
Corner  Edge at             Skew to the block's port registers
        ``core_clk_out``
======  ==================  =======================================
SS      456.5 to 516.6 ps   -10.0 to 5.8 ps
FF      264.4 to 298.7 ps   -1.3 to 11.2 ps
======  ==================  =======================================

The edge ranges span the early and late derates and count from the PLL's
output. You need them only to place your own network against other clocks
of clk_core's family.

Your side of each interface counts from the same pin. Let *L* be the delay
from the ``core_clk_out`` pin to the clock pins of your port registers,
through your wire and tree, with its early and late values at each corner.
The scheduler's port registers sit at the notch, next to the pin. The
event pins are on the west edge around (0, 41.5), so the engine's *L*
includes about 290 um of wire from the notch corner round the block's south
edge, unless the engine takes its clock from a tree that starts at the pin.

* Your outputs into the block (``query_valid``, ``query_qp``,
  ``query_length``, ``query_tag``, ``verdict_ready``, ``event_valid``,
  ``event_qp``, ``event_rate``) must be valid at the block's pins within
  320 ps (scheduler) or 400 ps (events) after the edge at ``core_clk_out``,
  counting *L* (late), your clock-to-output and the wire. They may change
  at the edge itself, because the minimum is 0, so the block needs no hold
  time from you.
* The block's outputs (``query_ready``, ``verdict_*``, ``event_ready``) are
  valid at the pin 480 ps (scheduler) or 400 ps (events) after the edge, and
  change no earlier than the next edge at the pin. For setup, your wire from
  the block's pin and your setup time must fit in 320 ps (or 400 ps) plus
  *L* (early), less your own uncertainty. For hold, *L* (late) plus your
  hold time and uncertainty must stay under your shortest wire from the
  block's pin, because the block promises nothing beyond the edge. Every
  ps of *L* therefore comes out of your hold margin on these inputs: with
  the engine's 290 um of clock wire, its registers on ``event_ready`` need
  that much data delay on their inputs, or a clock that starts at the pin.

Port budgets
------------

The budgets below are the specification's limits. An input budget is the
latest time after the clock edge at which the input is valid, and an output
budget is the time the outside needs before the next edge. The scheduler and
event budgets count from the edge at the ``core_clk_out`` pin, and the ring
budgets from the mean clk_ring arrival at the block's registers. The minimum is 0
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
     - ``core_clk_out``
     - 320 ps
     - 320 ps
   * - congestion control
     - ``event_*``
     - ``core_clk_out``
     - 400 ps
     - 400 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 4.5 ns
     - 4.5 ns

With the 0.8 ns period, a verdict is therefore valid at the pin at most
480 ps after the edge, and a query must arrive at most 320 ps after it.

Bank partition budgets
~~~~~~~~~~~~~~~~~~~~~~

Every ``rlp_bank`` port is registered inside the partition, and the top
launches and captures each one at a repeater register in the spine. The top
takes 55% of the period and the bank the rest. Both ends count from
registers, at the mean clock arrival at the bank's registers, so the same
budgets hold for the R0 and the MY banks. The constraints are the files
``rlp_bank_CORNER.MODE.budgets.sdc`` of the hand-off set (for example
``rlp_bank_ss.func.budgets.sdc``). Each holds the units, the clock, the drive
and load at the partition edge and the port delays of the bank's hand-off
SDC of the same mode and corner (see `Timing constraints`_), without the case
analysis and the derates.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Direction
     - func, clk_core at 800 ps
     - shift, clk_test at 10 ns
   * - ``qry_*``, ``ctl_*``, ``tick*``, ``rst_n``
     - in
     - 0 to 440 ps
     - 0 to 5.5 ns
   * - ``qry_*``, ``ctl_*``, ``vrd_*``, ``clm_*``
     - out
     - 0 to 440 ps
     - 0 to 5.5 ns
   * - ``scan_in[3:0]``
     - in
     - 0 to 440 ps
     - 0 to 5.5 ns
   * - ``scan_out[3:0]``
     - out
     - 0 to 440 ps
     - 0 to 5.5 ns
   * - ``scan_en``
     - in
     - held at 0
     - 0 to 5.5 ns, to the clock gates' test pins

Each bank port is driven by a BUFx2_ASAP7_75t_L and loaded with 4 fF.
``test_mode`` has no budget, because each mode holds it by case analysis.
The shift mode holds ``scan_en`` at 1 at the scan flops' own ``SE`` pins and
times it to the clock gates' test pins, which stay free so that a timer
clocks every register through its open gate. The bank's own path thus has
800 - 440 = 360 ps less the 24 ps setup uncertainty.

Timing constraints
------------------

The hand-off set holds one SDC for each level, mode and corner, named
``LEVEL_CORNER.MODE.sdc`` (for example ``ingham_rlp_ss.func.sdc``). Time a
mode at a corner with the file of that mode and corner, the level's netlist,
and the Liberty and SPEF files of the same corner. Each file holds the
clocks, uncertainty, case analysis, derates, drive and load, exceptions and
port budgets of the block's sign-off constraints. It propagates every clock
and selects on-chip variation itself, and it reads without the sign-off
command. Sign-off also times recovery, removal and clock-gating checks, which
are settings of the timer and not of the SDC.

The sign-off constraints count the scheduler and event budgets in func from
the generated clock on ``core_clk_out``, and a hand-off file keeps those
lines as they are. Every other budget counts from the mean clock arrival at
the block's registers, which the sign-off command finds on the routed tree,
and a hand-off file carries that arrival as numbers. For each clock it
names the register nearest the mean and gives the clock's early and late
arrival there. An input delay is the budget plus the late arrival for
``-max`` and plus the early arrival for ``-min``. An output delay is the
budget less the same arrivals. The set of
release 1.7 (``make handoff``) gives these arrivals of the rising edge:

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 18 18

   * - Level
     - Mode
     - Clock
     - SS
     - TT
     - FF
   * - ``ingham_rlp``
     - func
     - clk_core
     - 460.2 to 524.2 ps
     - 338.6 to 388.0 ps
     - 271.2 to 307.8 ps
   * - ``ingham_rlp``
     - func
     - clk_ring
     - 170.8 to 199.2 ps
     - 124.4 to 144.3 ps
     - 97.8 to 113.0 ps
   * - ``ingham_rlp``
     - shift
     - clk_test
     - 502.0 to 570.7 ps
     - 369.6 to 420.1 ps
     - 293.9 to 332.6 ps
   * - ``rlp_bank``
     - func
     - clk_core
     - 210.6 to 244.8 ps
     - 157.0 to 181.7 ps
     - 126.1 to 145.5 ps
   * - ``rlp_bank``
     - shift
     - clk_test
     - 210.6 to 244.8 ps
     - 157.0 to 181.7 ps
     - 126.1 to 145.5 ps

The numbers belong to one layout. They are measured on the final database
that each file names in its first lines, with the corner's parasitics from
the set, so the files must be generated again whenever the layout changes.
``make handoff`` does this when the database, the parasitics or the
constraints are newer than the files, and ``make handoff-sdcs`` does it
alone. The mean counts every register of the level in both modes: the shift
constraints hold ``scan_en`` at the scan flops only, because a clock gate
whose test pin is held high passes no rising edge in ``sta``, and the
registers behind the gates would otherwise drop out of the mean (in the
first set of release 1.1, 5,222 of the bank's 5,615).

``make handoff-sdc-check`` proves the files against sign-off. It times each
file with the plain timer (``sta``) on the set's netlist, Liberty and SPEF,
and times the sign-off constraints with the sign-off procedures on the sign-off
run's own database and parasitics. For every clock it compares the arrival at
the register that it counts from with the arrival at the register that the
sign-off run's own constraints count from. It compares the slack of every
port and register input, every port delay and every other constraint, and it
fails on a difference over 1 ps, on a line that errors or matches nothing and
on a file that still sources or calls the sign-off procedures. Both sign-off
runs must exist and must have judged the GDS of the set. On the set of
release 1.7 every file counts from the sign-off run's own registers, and the
largest difference was 0.001 ps.

Power
-----

Supply pins and straps
~~~~~~~~~~~~~~~~~~~~~~

The digital supply pins ``VDD`` and ``VSS`` are the block's M9 straps. Your
chip grid must meet them from above. M8 carries the block's own horizontal
straps below them, and M1 to M7 stay inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 10 28 10 20

   * - Layer
     - Net
     - Direction
     - Width
     - Centres
     - Pitch
     - Extent
   * - M9
     - VDD
     - vertical
     - 1.6 um
     - x = 13.32 to 250.92 (12 straps)
     - 21.6 um
     - y = 1.071 to 373.959
   * - M9
     - VSS
     - vertical
     - 1.6 um
     - x = 16.92 to 254.52 (12 straps)
     - 21.6 um
     - y = 1.071 to 373.959
   * - M8
     - VDD
     - horizontal
     - 1.6 um
     - y = 2.595 to 369.795 (69 straps)
     - 5.4 um
     - x = 2.808 to 262.552
   * - M8
     - VSS
     - horizontal
     - 1.6 um
     - y = 5.295 to 372.495 (69 straps)
     - 5.4 um
     - x = 4.152 to 263.896

Each VSS strap lies 3.6 um east of its VDD strap on M9, and 2.7 um north of
it on M8. Measured from the core's corner at (1.08, 1.08), the first VDD strap
is offset by 12.24 um on M9 and by 1.515 um on M8. The extents are those of
the longest straps. The eight M9 straps over the notch (x = 186.12 and east)
start at y = 76.06. The VDD straps at x = 121.32 and 142.92 and the VSS straps
at x = 124.92 and 146.52 start at y = 45.64, north of the PLL keep-out, and a
short VSS piece at x = 124.92 covers y = 1.071 to 1.64 south of it. The M8
straps stop at the notch. South of y = 46 they also stop west of the PLL
keep-out, at x = 111.352 (VDD) and 104.12 (VSS), apart from a short piece
under the M9 strap at x = 164.52 (VDD) or 168.12 (VSS).

Bumps
~~~~~

The block's drop analysis feeds the digital rails from bumps 16 um across,
each touching its strap at three points 6.4 um apart. On every M9 strap of
VDD they are centred at y = 21.6, 64.8, 108, 151.2, 194.4, 237.6, 280.8 and
324, with a last one at 367.2 that touches at two points. On every M9 strap
of VSS they are centred at y = 43.2, 86.4, 129.6, 172.8, 216, 259.2, 302.4
and 345.6. A bump is left out where its strap stops short. These are the
positions from the top's floorplan (``bumps.toml``) that sign-off used, and
your bumps must stand no farther from the block's straps for the drop figures
below to hold.

``VDDA`` and ``VSSA`` feed only the PLL. They come at core voltage from two
dedicated bumps over the PLL keep-out, separate from the digital grid, each
on its own M9 strap that joins the PLL's M8 bar. The PLL draws 4 mW. The
static IR limit on ``VDDA`` is 2% (12.6 mV at 0.63 V), which allows about
2 ohm on each rail from bump to pin.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Pin
     - Pin shape on M9
     - Strap on M9, 3.2 um wide at x = 134.016
     - Sign-off source points
   * - ``VDDA``
     - (132.416, 40.44) to (135.616, 43.64)
     - y = 32.64 to 43.64
     - (134.016, 35.64), (134.016, 42.04)
   * - ``VSSA``
     - (132.416, 3.64) to (135.616, 6.84)
     - y = 3.64 to 14.64
     - (134.016, 5.24), (134.016, 11.64)

Power at the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the top's sign-off report of release 1.7
(``make ingham_rlp-signoff``, also printed by ``make integration-figures``).
The power check ran the bench's sustained workload (``test=workload``,
10,556 ns) in the functional mode at SS, with every clock gate in place. Each
bank counts with 11.52 mW from the bank's own sign-off run of release 1.7,
whose workload is bank 0's share of the top's (see the specification,
Arbitration). A bank that carries the whole single-QP stream drew 22.59 mW
in release 1.1, the last run of that stream, because its gates then open on
most cycles. The SRAM macros' power is only what their typical-only Liberty
states, and the PLL's is what its view states, so every figure here is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - whole block
     - 87.5 mW (194.9 mW in release 1.0)
   * - macros: the four banks, the four 2048x39 map macros and the PLL
     - 80.2 mW
   * - the top's own cells (clock 2.3, sequential 4.0, combinational 1.1)
     - 7.3 mW

The digital rails are limited to 3% static IR drop, 1% in a bank and 2% in
the top. The same run's static drops in the top, with ideal supplies at the
bump points above, are also estimates for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop
     - Limit
     - Worst place
   * - ``VDD``
     - 0.50% (3.16 mV)
     - 2%
     - at a clock buffer of the core tree
   * - ``VSS``
     - 0.45% (2.84 mV)
     - 2%
     - at a clock buffer of the core tree
   * - ``VDDA``
     - 0.25% (1.60 mV)
     - 2%
     - at ``u_pll``
   * - ``VSSA``
     - 0.26% (1.61 mV)
     - 2%
     - at ``u_pll``

Keep-outs and blockages
-----------------------

The block's abstract obstructs every layer over the die, up to M9 and Pad, so
you cannot route over the block. The notch is left free on every layer. The
supply pins on M9 lie within the obstruction, as usual for a hard block.

Inside the block the PLL is kept clear of other cells and wires. None of
these shapes is in the abstract, and they matter to you only at the PLL's
own bumps.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - What
     - Rectangle
     - Blocked
   * - PLL keep-out, 6 um around the PLL
     - (113.016, 2.64) to (155.016, 44.64)
     - placement, and the digital M8 and M9 straps
   * - PLL body, 0.3 um inside its edge
     - (119.316, 8.94) to (148.716, 38.34)
     - M1 to M7
   * - keep-out ring around the PLL
     - the rest of the keep-out, less the three lanes
     - M1 to M7
   * - west pin lane
     - (113.016, 17.72) to (119.016, 25.504)
     - M1, M3, M5, M7
   * - south pin lane
     - (133.016, 2.64) to (135.04, 8.64)
     - M1, M2, M4, M6
   * - north pin lane
     - (133.016, 38.64) to (135.04, 44.64)
     - M1, M2, M4, M6

A lane is blocked only across its pins' direction, so a wire can run
straight into a PLL pin but no other net can cross the lane.

Reset sequencing
----------------

#. Hold ``core_rst_n`` and ``ring_rst_n`` low with ``test_mode`` and
   ``scan_en`` at 0, and start ``ref_clk`` and ``ring_clk``.
#. Keep both resets low for at least 4 ring cycles (40 ns), as the
   interface asks of each reset pin.
#. Release ``ring_rst_n``. ``ring_in_ready`` rises after the tenth or
   eleventh rising edge of ``ring_clk`` that follows.
#. Release ``core_rst_n``. The core reset stays asserted inside the block
   until the PLL reports lock, 1.02 us after the PLL starts in its model.
   The block then initializes its SRAMs. With the PLL locked,
   ``query_ready`` rises 2,053 or 2,054 cycles of clk_core (1.64 us) after
   ``core_rst_n`` rises.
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
     - 1,650 to 1,652 flops

``scan_en`` is also the test enable of every clock gate. The shift mode
times it to the gates' test pins with the tester's 4.5 ns, and no mode times
its change at the scan flops. Change it only while ``test_clk`` is low, at
least one shift period (10 ns) before the next rising edge.

In test mode the reset pins act on the registers directly, so hold
``core_rst_n`` and ``ring_rst_n`` high while you shift. ``ref_clk`` is not
needed. Change ``test_mode`` only while both resets are asserted, and after a
scan test assert both resets before returning to functional mode, because
PLL_CTRL then holds shifted data.

Each chain enters at its scan input, runs through its bank's chain and then
through a segment of the top's registers to its scan output. The lengths were
counted by tracing the scan connections through both final netlists. Shift at
least 1,652 cycles to load every chain. The scan flops have an inverted
output only, so a chain inverts when it passes an odd number of inversions.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Chains
     - Bank part
     - Bank flops
     - Top flops
     - Length
     - Inverts
   * - 0, 4, 8, 12
     - chain 0 of bank 0, 1, 2, 3
     - 1,403
     - 247
     - 1,650
     - no
   * - 1, 5, 9, 13
     - chain 1 of bank 0, 1, 2, 3
     - 1,404
     - 248
     - 1,652
     - no
   * - 2, 6, 10, 14
     - chain 2 of bank 0, 1, 2, 3
     - 1,403
     - 247
     - 1,650
     - no
   * - 3, 7, 11, 15
     - chain 3 of bank 0, 1, 2, 3
     - 1,404
     - 248
     - 1,652
     - no

In release 1.7 (``make integration-figures``) the chains are shortest at
1,650 flops (the even chains) and longest at 1,652 (the odd chains), and
no chain inverts.

Spare cells
-----------

Each level holds clusters of spare cells for a later fix in metal and vias
only. A cluster is named ``spare_<CC>``, and holds two INVx2, two BUFx2, two
NAND2x1 and two NOR2x1, one each of AOI21x1, OAI21x1, XOR2x1, XNOR2x1 and
AO22x1, one SDFHx1 scan flop, one ICGx2 clock gate, one TIEHIx1 and one
TIELOx1. Every spare input is tied to its cluster's TIELOx1, and no spare
output drives a net. The flop's clock pin is on a leaf of the level's main
clock tree, so a fix joins only ``D`` and ``QN``. Spare flops are in no scan
chain. The specification's physical design part gives the reasons for the
mix and the reach.

Every logic cell of the bank must have a whole cluster within 30 um
(Manhattan), and every logic cell of the top within 40 um. ``make
rlp_bank-check-spares`` and ``make ingham_rlp-check-spares`` measure this on
the final DEF, and also check the ties and the flop clocks. In release 1.7
both levels meet their reach, the bank at worst 21.9 um and the top at worst
38.2 um. Keep the spares when you merge the partition or the top into the
chip, and keep them out of any netlist optimization, because nothing reads
their outputs.

A late logic fix goes in through each level's ECO stage. You put the RTL
change as a patch in ``eco/<level>/``, and ``make rlp_bank-eco`` (or
``ingham_rlp-eco``) synthesizes the patched copy, finds the registers whose
next state changed, maps their cones onto the spare masters, assigns the
cells to the free spares of the nearest clusters, and rewires and routes
them on the release's routed database, with every cell and fill cell left in
place. Each new register's ``D`` gets one spare buffer ahead of it, for
hold. ``make rlp_bank-eco-signoff`` then judges the patched layout against
the release's with the sign-off command's frozen check. The block that is
handed off is built from ``rtl/`` alone. The patches in ``eco/`` are the ECO
stage's own tests and reach no hand-off view. They were made for release
1.6's layout, and ``make signoff`` no longer runs them. They run at release
1.6's commit, 83a969a.

The two lists below are written by ``make spare-tables`` from the final DEFs
of the release build.

.. include:: spares_rlp_bank.rst

.. include:: spares_ingham_rlp.rst

Hand-off views
--------------

``make handoff`` builds the whole hand-off set into ``build/handoff/`` from
the committed sources. It brings the bank and then the top up to date,
writes the views that are missing, copies them into the set, generates the
constraints of each mode and corner, and lists every file in a manifest as
its last step, removing any file that an earlier set left behind. The steps it calls can also be run
alone, as the table shows. ``make ingham_rlp-views`` is not one of them,
because it only provides the bank abstract on which the top is built.

.. list-table::
   :header-rows: 1
   :widths: 38 36 26

   * - File under ``build/handoff/``
     - Contents
     - Made by
   * - ``rlp_bank/rlp_bank.gds``
     - the bank's layout
     - ``make rlp_bank-gds``
   * - ``rlp_bank/rlp_bank.lef``
     - the bank's abstract, with signal pins on M4, supply pins on M6, and
       M1 to M6 obstructed
     - ``make rlp_bank-views``, in the SS session
   * - ``rlp_bank/rlp_bank_ss.lib``, ``rlp_bank_tt.lib``, ``rlp_bank_ff.lib``
     - the bank's timing model at SS, TT and FF, each written in a session of
       its own
     - ``make rlp_bank-views``
   * - ``rlp_bank/rlp_bank.v``
     - the bank's final netlist, without fill and tap cells
     - ``make rlp_bank-finish``
   * - ``rlp_bank/rlp_bank_ss.spef``, ``rlp_bank_tt.spef``,
       ``rlp_bank_ff.spef``
     - the bank's parasitics for each corner, as the bank's sign-off run
       extracted them
     - ``make rlp_bank-signoff``, copied by ``make handoff``
   * - ``rlp_bank/rlp_bank_ss.func.sdc``, ``rlp_bank_ss.shift.sdc``, and
       the same for TT and FF
     - the bank's constraints of each mode and corner (see `Timing
       constraints`_)
     - ``make handoff-sdcs``, from the bank's mode constraints and final
       database
   * - ``rlp_bank/rlp_bank_ss.func.budgets.sdc``,
       ``rlp_bank_ss.shift.budgets.sdc``, and the same for TT and FF
     - the bank's port budgets of each mode and corner (see `Bank partition
       budgets`_)
     - ``make handoff-sdcs``, with the constraints above
   * - ``ingham_rlp/ingham_rlp.gds``
     - the top's layout with the four banks' streams merged, two in R0 and
       two in MY
     - ``make ingham_rlp-gds``
   * - ``ingham_rlp/ingham_rlp.lef``
     - the top's abstract, with the signal pins, the supply pins on M9, and
       every layer obstructed apart from the notch
     - ``make ingham_rlp-handoff``, in the SS session
   * - ``ingham_rlp/ingham_rlp_ss.lib``, ``ingham_rlp_tt.lib``,
       ``ingham_rlp_ff.lib``
     - the top's timing model at SS, TT and FF, each written in a session of
       its own
     - ``make ingham_rlp-handoff``
   * - ``ingham_rlp/ingham_rlp.v``
     - the top's final netlist, without fill and tap cells
     - ``make ingham_rlp-finish``
   * - ``ingham_rlp/ingham_rlp_ss.spef``, ``ingham_rlp_tt.spef``,
       ``ingham_rlp_ff.spef``
     - the top's parasitics for each corner, as the top's sign-off run
       extracted them
     - ``make ingham_rlp-signoff``, copied by ``make handoff``
   * - ``ingham_rlp/ingham_rlp_ss.func.sdc``, ``ingham_rlp_ss.shift.sdc``,
       and the same for TT and FF
     - the top's constraints of each mode and corner (see `Timing
       constraints`_)
     - ``make handoff-sdcs``, from the top's mode constraints and final
       database
   * - ``rlp_pll/rlp_pll.lef``
     - the PLL's abstract
     - copied from ``views/``
   * - ``rlp_pll/rlp_pll_ss.lib``, ``rlp_pll_tt.lib``, ``rlp_pll_ff.lib``
     - the PLL's timing model at SS, TT and FF
     - copied from ``views/``
   * - ``rlp_pll/rlp_pll.sv``
     - the PLL's behavioural model
     - copied from ``models/``
   * - ``MANIFEST``
     - the checksum (sha256), the size in bytes and the path of every other
       file of the set
     - ``make handoff``, last

The SPEF files are the sign-off runs' own extraction, the parasitics that
each level was signed off with. The kit has one extraction rule set for every
corner, so the three files of a level carry the same parasitics and the
corners differ only in the cells' Liberty. The flow's own extraction, from
which the timing models below are written, holds more capacitance (18.92
against 16.95 pF in the bank and 43.51 against 40.59 pF in the top of
release 1.7, ``scripts/spef_totals.py`` on each level's ``final.spef`` and
its sign-off run's ``SS.spef``). Timed on it, the hand-off SDCs of release
1.1 moved port delays by up to 7 ps against the sign-off run, so the set
carries sign-off's files instead.

The sessions that write the timing models also time each level at their
corner, on the flow's extraction. For the set of release 1.7 (``make
rlp_bank-views`` and ``make ingham_rlp-handoff``) they gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - ``rlp_bank``
     - SS, TT, FF
     - 26.6, 179.2, 220.2 ps
     - 3.4, 3.7, 3.8 ps
   * - ``ingham_rlp``
     - SS, TT, FF
     - 101.7, 190.3, 229.6 ps
     - 33.0, 20.8, 12.7 ps

The fakeram and fakeregfile macros inside have typical views only, so the
Liberty models of both levels and these slacks rest on them, and their timing
is an estimate. Note that the top's Liberty model carries timing arcs only
for the ports of the ring domain (``ring_in_*``, ``ring_out_*``,
``ring_rst_n`` and ``core_rst_n``). clk_core starts at the PLL inside the
block, which the model cannot express, so it has no arc for the scheduler and
congestion-control ports. Time those against ``core_clk_out`` with the port
budgets above, or flat with the final netlists and parasitics.

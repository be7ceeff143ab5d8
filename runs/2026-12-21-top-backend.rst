ingham_rlp: scan, clock tree, routing and GDS
=============================================

These runs took the placed top level from scan insertion to a routed GDS
that holds the four banks, on the bank's own abstract and timing views
(63.72 x 135.54 um). Both modes are timed in every layout session, at SS for
setup and FF for hold. You can repeat them with::

    make ingham_rlp-gds ingham_rlp-handoff CPUS=6-11 THREADS=6
    make ingham_rlp-checks CPUS=6-11 THREADS=6
    signoff run signoff/ingham_rlp.toml --only timing,layout --out build/signoff/ingham_rlp.backend -j 6

The log lines behind the figures below are kept in
``tools/excerpts/2026-12-21-top-backend.txt``. Every figure rests on the
typical-only fakeram views with a 10% derate, and those of the banks on their
Liberty views, so all of them are estimates.

Scan
----

The scan stage swaps 3961 flops for scan flops after the floorplan and
leaves the 16 reset synchronizer flops plain. After a first global placement
it cuts the flops into four quarters at the median x and y, one for each
bank, and each quarter into four bands, so that chain i runs from
``scan_in[i]`` through 247 or 248 top flops into ``u_bank<i/4>`` and out of
``scan_out[i]``.

The first stitch ordered each band by place alone. The ring unit's flops
then sat between core flops in chains 0 to 2 and 8, and the clock tree stage
missed setup by 164 ps on scan links from ``clk_core`` to ``clk_ring``::

    -164.2 scan_in[0] -> u_ring_unit.ring_out_valid$_DFF_P_/SI
    -105.6 u_core_registers.core_read_data[5]$_DFFE_PP_ -> u_ring_unit.request_sent$_DFF_P_/SI

Scan enable is low in the functional mode, so these links are never
sampled there. The stitch now puts the ring flops at the head of each
segment, so a chain changes domain at most twice. The functional constraints
first cut the two clocks apart through the SI pins, which the router's timer
honoured and the sign-off's did not (it found the links unbounded and the two
exceptions matching nothing). They now bound every link into a SI pin of the
other domain by the capturing period without latency, with no hold check,
as for the other crossings. In shift mode both trees carry ``clk_test`` and
the links are timed.

Macro grid and routing
----------------------

The first detailed route stopped before its first iteration, because none of
the 1195 pins of the banks, the map macros and the PLL's M4 pins lay on an M4
track. The floorplan snapped the macros to the row grid of 0.27 um, while
the M4 tracks repeat every 0.048 um. Macros now stand on a grid of 2.16 um in
y (8 rows, 45 tracks), and every pin has access.

The router's own count ends at 134 markers, all between the query and verdict
pins and the notch of the outline, which this router takes for an
obstruction. OpenROAD's checker on the same DEF over the notch found none.
Global routing reported no overflow.

The PLL's keep-out ring is blocked on M1 to M7 during routing, apart from a
lane in front of each side that has pins. In each lane the layers across the
pins' direction stay blocked too. Before that, the ring clock tree's trunk
passed through the west lane.

Clock tree
----------

The tree is built by the tool from the core clock mux, with the map macros and
``core_clk_out`` taken off beforehand. The banks stay on the tree, which
reads their insertion delay (173 to 243 ps at SS) from the bank's Liberty.
The result is a trunk from the mux up the spine (buffers at x = 124 to
133 um) that reaches every bank's clock pin after four buffers, while the top's
register groups branch off the same trunk points and hang five to six levels
deeper. At SS the banks' pins are reached at 214 to 218 ps and the top's
registers at 256 to 459 ps, with 11 ps of skew among the top's registers. In
flat timing the mean arrival at the top's registers (417.4 ps) and at the
banks' registers (420.4 ps) differ by 3 ps. Each map macro's clock pin gets a
BUFx12 fed from the net above the leaf of the nearest register.

The forwarded clock needs its edge within 40 ps of the mean arrival at the
registers. With 5% derates over some 470 ps of latency and 32 ps of
uncertainty, that leaves a window of about 15 ps at SS. ``core_clk_out`` is
driven by a buffer beside the port, fed from the net above the nearest
register's leaf, and routing then moved the edge 20 ps early. The route
stage now adds delay buffers ahead of it, one at a time while each helps, and
sizes both buffers:

==============================  ===============  ===============
Forwarded clock window (SS)     Late side (ps)   Early side (ps)
==============================  ===============  ===============
routed, no correction           17.1             -2.3
one delay buffer                -1.4             16.4
delay buffer, BUFx6f at port    7.0              5.8
final layout, BUFx3 at port     5.9              6.9
==============================  ===============  ===============

The layout sessions load both corners, and there the forwarded clock's
latency mixes them. A session with one corner loaded, as the sign-off times
it, reads the final window at SS as -2.8 ps on the late side and +9.5 ps on
the early side (+22.9 and +21.2 ps at FF). Without the delay buffer the same
session reads +9.7 and -1.2 ps at SS. The window at SS is 7 to 8 ps wide,
and one buffer moves the edge by about 12 ps, so neither choice meets both
sides. The route stage keeps the buffer. The sign-off does not time the
clock as data at this port (its worst setup at SS is 31.4 ps, on other
paths), so only these sessions show the miss. A wider window needs less
latency outside the path that the port shares with the registers.

The first netlists also named the mux output after the port, so that the
sign-off's own netlist drove ``core_clk_out`` from both the mux and the port
buffer, and its workload never left reset. The mux output is now renamed
``core_clk_root`` before the port gets its own net.

PLL supply
----------

The VDDA bump stood south of the PLL, and 21 um of M9 strap lay between it
and the PLL's M8 bar. The drop was 6.05% at SS against 2%. The bump was then
moved into the keep-out north of the PLL, next to its bar, which the
project's own check, with the bump as a 16 um source, put at 0.96%. The
sign-off feeds each supply at the listed points alone, and read 5.08% on
VDDA and 6.93% on VSSA with one point for each bump, 9.4 um of 1.6 um strap
from the bar. The two straps are now 3.2 um wide and share the PLL's middle
column, VDDA from the north and VSSA from the south, and each bump is listed
as the points 6.4 um apart that lie on its strap, as for the digital bumps.
The check now uses the same points.

==================  ==========  ==========  ============  ================
VDDA drop           South bump  North bump  Bar middle,   Middle column,
                                            16 um source  feed points
==================  ==========  ==========  ============  ================
own check, SS       6.05%       1.66%       0.96%         0.79%
own check, FF                   1.11%       0.64%         0.53%
sign-off (SS)                               5.08%
==================  ==========  ==========  ============  ================

Results
-------

Slacks are from the layout sessions and from flat timing, which reads the
bank's final netlist and parasitics into each bank instance.

==================================  ============  ============
Figure                              Layout        Flat
==================================  ============  ============
setup, func, SS (ps)                5.9           8.2
hold, func, SS (ps)                 6.9           4.7
setup, func, FF (ps)                22.9          28.2
hold, func, FF (ps)                 9.5           8.4
setup, shift, SS (ps)               507.0         502.4
hold, shift, FF (ps)                7.6           8.4
PLL pins, setup and hold, SS (ps)                 9672, 83
PLL pins, setup and hold, FF (ps)                 9768, 15
forwarded clock window, SS (ps)     5.9, 6.9     -2.8, 9.5 (SS alone)
cells, without fill and taps        22711
cell area (um2)                     3375.7
utilization                         57.2%
SLVT share                          0.0%
global route overflow               0
router markers (notch pins)         134
==================================  ============  ============

The top's own checks passed on the final layout: no cell or foreign wire in
the PLL keep-out, one buffer 6.5 um from ``clk_out``, PLL pin timing, flat
timing in both modes at SS and FF, SLVT at 0% at both levels, and VDDA drop
0.79% at SS and 0.53% at FF. Each check was also run once on a bad input and
failed: a DEF from before the lane blocking (the ring clock trunk in the
keep-out), the clock buffer moved 30 um north, a DEF with every LVT cell
renamed SLVT, a clock of 700 ps, a PLL hold of 400 ps, the south bump, and a
feed point off the VDDA strap.

The sign-off run on the layout before the last three fixes (point feeds, SI
bounds, port entries) passed placement, grid, macros, electrical,
parasitics, slack, corners, clocks, power and routing, with no marker from
the sign-off's own router check. It failed ir, sdc, constrained and
exceptions as described above, and ``sdc`` also wanted a port entry for the
scan, reset and clock pins and for every pin in shift mode, which the
configuration now gives. On the final layout the same run passed every check
it judged::

    PASS  slack        45 of 45 items passed, 783 s
    PASS  exceptions   3 of 3 items passed, 1177 s
    PASS  constrained  19 of 19 items passed, 1177 s
    PASS  sdc          22 of 22 items passed, 1178 s
    PASS  ir           4 of 4 items passed, 1450 s
    PASS  routing      6 of 6 items passed, 1524 s
    SIGNOFF PARTIAL ingham_rlp (not signed off): 14 passed; not applicable: antenna; ...

==============================  ============
Sign-off figure                 Value
==============================  ============
setup, func, SS / TT / FF       31.4 / 165.8 / 211.7 ps
hold, func, SS / TT / FF        26.2 / 16.3 / 9.6 ps
hold, shift, FF                 9.1 ps
clock latency, skew, slew       466 ps, 38.5 ps, 28.9 ps
port skew                       28.6 ps
router violations               0
wire length, vias               255,441 um, 234,568
utilization                     53.1%
power                           50.0 mW
drop, VDD / VSS                 0.68% / 0.80%
drop, VDDA / VSSA               0.25% / 0.25%
==============================  ============
The workload on the final netlist gave one verdict per cycle with a latency
of 14 cycles.

Not checked
-----------

The sign-off ran the timing and layout groups alone. Every check that it
judged passed, so ``signoff/pending`` has no row from this run. The logic,
function and deck groups (DRC and LVS of the merged GDS) were not run. Port
skew is 28.6 ps against a limit of 30 ps. The floorplan check in
CI follows a chain through at most six buffers, and the routed chains have
more (hold buffers), so on the final DEF it reports chains 4 to 15 broken.
With a deeper search all 16 chains reach their outputs through one bank
chain each and every scan flop is in a chain. That check also counts the
two cross-domain reset synchronizers (``u_core_reset_ring_sync`` and
``u_ring_reset_core_sync``) as plain flops that should scan. No scan shift
simulation has been run on the routed netlist.

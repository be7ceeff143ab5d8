ingham_rlp: first synthesis and placement
=========================================

These runs took the top's RTL through synthesis, the notched floorplan, the
power grid and placement at the 800 ps clock, with each bank as a hardened
macro. The bank's own abstract did not exist yet, so a provisional one of
the planned size (64.9 x 146.1 um, 206 pins on its spine-facing edge, M6
supply straps) stood in, built by ``flow/ingham_rlp/bank_views.tcl``. Every
figure here rests on that abstract and on the typical-only fakeram views, so
all of them are estimates. You can repeat the runs with::

    make ingham_rlp-place
    python3 scripts/check_floorplan.py --level ingham_rlp --def build/ingham_rlp/placed.def
    signoff run signoff/ingham_rlp.toml --early build/ingham_rlp/placed.def --out build/signoff/ingham_rlp.early

Synthesis
---------

Synthesis gave 16,236 cells, 3,974 of them registers, with the banks taken
from their Liberty view. Without the four banks, the four map macros and the
PLL, the top holds 16,227 cells of its own, against about 14,000 planned and
a limit of 1.5 times 28,000. After placement repair the top has 17,601 cells
(2488.0 um2).

The floorplan is 270.2 x 378.5 um, notched by 94.6 x 75.6 um at the
south-east corner, with 58.6% of the core taken by cells and macros.

First placement: the ring domain in the spine
---------------------------------------------

The first placement missed setup by 131.9 ps. The two worst paths started
at the PLL's lock output and ended at ``event_ready`` and ``query_ready``::

    0.0    0.0 ^ u_pll/ref_clk (rlp_pll)
    52.4  52.4 v u_pll/lock (rlp_pll)
    ...   six slew buffers, 176 ps
    42.8 299.1 v _16668_/Y (OA222x2_ASAP7_75t_L)
    ...
    20.6 507.9 v event_ready (out)
                 376.0   data required time
                -131.9   slack (VIOLATED)

The placer had pulled the reset control, the ring unit and the core
register file into the spine at about y = 200 um, between the bank ports,
so lock crossed 200 um of the die on its way to them. Lock reaches the
ready outputs at all because synthesis builds the reset bypass mux
(``test_mode ? pin : synchronized``) with a consensus term, so
``test_mode = 0`` no longer blocks the pin side by case analysis. That path
is false in function but timed.

The fix in the floorplan holds the registers of ``u_ring_unit``,
``u_core_registers`` and ``u_reset_control`` (391) in a region of the foot
west of the PLL, as the plan places them.

Second placement: the ring domain in the foot
---------------------------------------------

==========================  ===========  ==========
Figure                      Spine        Foot
==========================  ===========  ==========
worst setup slack           -131.9 ps    +27.3 ps
total negative slack        -243.9 ps    0.0 ps
worst hold slack (ideal)    +13.7 ps     +8.9 ps
cells after repair          17,650       17,601
cell area                   2496.2 um2   2488.0 um2
==========================  ===========  ==========

The worst paths are now in the event unit (``decode_word`` into the credit
and free counts, +27.3 ps) and from ``event_valid`` into ``used[3]``
(+32.8 ps), which carries the 400 ps input budget. Lock to ``event_ready`` is
at +49.6 ps.

Third placement: the PLL output buffer fixed
--------------------------------------------

The floorplan check then failed on the PLL's output, which may drive one
buffer within 20 um::

    MISS  u_pll/clk_out drives one cell within 20 um (u_clock_buffer.u_cell)

The placer had put the buffer 21.7 um west of the pin, beside the clock
muxes. The floorplan now fixes it on the first free row north of the
keep-out, 6.2 um from the pin, before placement.

==========================  ==========  ==========
Figure                      Foot        Buffer
==========================  ==========  ==========
worst setup slack           +27.3 ps    +40.0 ps
total negative slack        0.0 ps      0.0 ps
worst hold slack (ideal)    +8.9 ps     +8.9 ps
cells after repair          17,601      17,642
cell area                   2488.0 um2  2495.3 um2
==========================  ==========  ==========

The worst setup path is now the forwarded clock's window, which is 40 ps by
construction with ideal clocks, followed by the event unit into the
allocator's free counts (+43.1 ps).

The floorplan check passed on the placed DEF, and the early sign-off gave
``SIGNOFF PARTIAL`` with lock, placement, constrained, exceptions and sdc
passed::

    PASS  constrained  19 of 19 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  sdc          22 of 22 items passed, 182 s

What was not checked
--------------------

The early sign-off ran on a drafted configuration and design description,
because the project's ``signoff/ingham_rlp.toml`` and
``designs/ingham_rlp.json`` did not exist yet. It adds ``[[timing.port]]``
entries for the pins that the limits do not name (scan, clocks, resets, and
every pin in the shift mode). The top's scan flops are not swapped or
stitched, so only the bank chains are traced by the floorplan check. Slack
is with ideal clocks, so neither the forwarded clock's 40 ps window nor hold
is judged yet. The consensus term of the reset bypass stays in the netlist
and should be replaced in the RTL by a mux cell, as the clock muxes are.

rlp_bank: first synthesis and placement
=======================================

This run took the full bank RTL (``QUEUE_DEPTH`` 16) through synthesis, the
floorplan, scan insertion and placement at the 800 ps clock, then ran the
early sign-off on the placed DEF and a first trial of the clock tree stage.
You can repeat it with::

    make rlp_bank-place
    make rlp_bank-cts
    signoff run signoff/rlp_bank.toml --early build/rlp_bank/placed.def --out build/signoff/rlp_bank.early

Synthesis
---------

Synthesis used LVT cells only, at SS, and met the clock by its own layout
estimate with 4 ps to spare: 17,897 cells, 4,077 of them registers, and
3529.6 um2 with the three macros (912.9 um2), so the cells take 2616.7 um2.
Its timing report, with ideal clocks and wires by fan-out, gives -58.5 ps,
which placement repair takes up. The log lines are kept in
``tools/excerpts/2026-12-21-bank.txt``.

Floorplan and placement
-----------------------

The core was sized from the synthesized area at 54% (55.08 x 119.34 um, an
effective utilization of 0.540). All 4077 flops were swapped to SDFH cells and
stitched into chains of 1019, 1019, 1019 and 1020 flops. Before repair the
worst path missed by 161 ps, into a token macro's read address, and timing
repair (2.6% of area) closed it. Setup at SS with the 5% and 10% derates:

=================================  ==========  ==========  ===========
Figure                             Synthesis   Placement   Clock tree
=================================  ==========  ==========  ===========
worst setup slack (ps)             -58.5       23.1        5.6
total negative slack (ps)          -1786.6     0.0         0.0
worst hold slack, SS and FF (ps)                           5.1
cells                              17897       19148       19990
cell area (um2)                    2616.7      3065.4      3159.4
SLVT share                         0%          0%          0%
=================================  ==========  ==========  ===========

The worst placed path starts at the clock of a token macro and ends at
``u_arbiter.refresh_index``::

    239.8  239.8 v g_pipe[1].u_tokens.u_macro/rdata_out[40] (fakeregfile_128x64)
    ...
    730.7 v u_arbiter.refresh_index[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     23.1   slack (MET)

The refresh check subtracts the macro's ``last`` field (``read_data[55:38]``)
from ``tick``, compares the result with 65,600 and selects the next
``refresh_index``, all in the cycle in which the macro's read data appears.
The macro alone takes 240 ps of the 800. This path meets, but if it becomes
critical it can be cut by registering ``refresh_check_due`` one cycle later.
The next paths are the refill product (``s2_*`` to ``s3_product_low``, 27 ps)
and, after the clock tree, the forwarding loop (``s4_forward`` to
``s5_tokens``, 5.6 ps).

In the clock tree trial the macros' clock pins were reached 77 ps before the
flops (124 against 201 ps), which cost the paths into the macros' address
pins most of their margin. Balancing the macro clock pins with the register
tree is the next change for that stage.

Early sign-off
--------------

The first early run failed the ``sdc`` check in both modes::

    fail input_delay/func: ctl_generation[0], ... and 140 more: no [[timing.port]]
    gives input_ns (the SDC has [0, 0.44] ns as written at SS)

The locked bank limits give no port budgets, so the configuration now states
them (0 to 0.44 ns in func, 0 to 5.5 ns in shift, a BUFx2 driver and 4 fF).
The run then gave ``SIGNOFF PARTIAL``, with lock, placement (taps),
exceptions, constrained and sdc passed.

Not checked
-----------

Routing, parasitics, IR drop and the whole sign-off have not run. Hold was
repaired only in the clock tree trial. Every figure that includes the
fakeregfile or fakeram timing rests on typical-only views with a 10% derate
and is an estimate.

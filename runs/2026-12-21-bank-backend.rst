rlp_bank: clock tree, routing and first sign-off
================================================

These runs took the placed bank through the clock tree, routing, fill, GDS
and the abstract and timing views at the 800 ps clock, and ran the sign-off
on the result. The first runs used the netlist of ``QUEUE_DEPTH`` 16 (17,897
cells at synthesis), and the last ones the netlist of ``QUEUE_DEPTH`` 29
(24,278 cells), which is the one signed off below. Both modes are timed in
every layout session, at SS for setup and FF for hold. You can repeat the
last run with::

    make rlp_bank-gds rlp_bank-views
    signoff run signoff/rlp_bank.toml --only timing,layout,logic --out build/signoff/rlp_bank.backend -j 6
    signoff run signoff/rlp_bank.toml --only drc,lvs --out build/signoff/rlp_bank.decks -j 6

The log lines behind the figures below are kept in
``tools/excerpts/2026-12-21-bank-backend.txt``.

Macro clock pins
----------------

The clock tree stage takes the five macro clock pins (``rclk`` and ``wclk``
of both token macros, ``clk`` of the free list) off the clock net before the
tree is built, and hangs them on the register tree afterwards. The skew limit
is 30 ps.

The first try, on the ``QUEUE_DEPTH`` 16 netlist, connected each pin straight
to the leaf net of the nearest register. A macro clock pin loads 25 fF, as
much as a whole cluster of registers, so the leaf that took both pins of a
token macro drove 70 fF and reached the macro 64 ps after the capturing
register. The refresh check, which reads the token macro in the same cycle,
then missed::

     65.9  209.1 ^ clkbuf_leaf_76_clk/Y (BUFx12_ASAP7_75t_L)
     20.4  229.6 ^ g_pipe[1].u_tokens.u_macro/rclk (fakeregfile_128x64)
    239.8  469.4 v g_pipe[1].u_tokens.u_macro/rdata_out[49] (fakeregfile_128x64)
    ...
           944.3 ^ u_arbiter.refresh_index[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    165.9  965.9   clock network delay (propagated)
    -14.9   slack (VIOLATED)

Each macro clock pin now gets a BUFx12 of its own, fed from the net above the
leaf of the nearest register, so that it sits at the same depth as a leaf
buffer. With that change the same path met with 18.0 ps at sign-off.

Port buffers
------------

The first sign-off on the routed bank failed ``electrical``::

    fail port_buffers: 135 ports meet logic with no buffer or pad between:
    ctl_generation[0], ctl_generation[1], ...

Every bank port is registered inside the partition, so most ports met a
register pin directly. The clock tree stage now starts by buffering the ports
(143 inputs and 60 outputs, BUFx2). ``scan_en`` and ``test_mode`` stay
unbuffered, because they are held by case analysis in both modes. After that
change ``electrical`` passed.

Repair on the larger netlist
----------------------------

The ``QUEUE_DEPTH`` 29 netlist came out of placement at -26.3 ps. With the
repairs of the clock tree and routing stages kept to sizing and buffering
(no pin swaps, no new logic), the routed bank still missed by 23.2 ps at SS,
with 4963 ps of total negative slack. The worst paths were the refill product
(``s2_elapsed`` and ``s2_kind`` into ``s3_product_low``, two full-adder
stages and a carry chain), the forwarding path (``s4_forward`` into
``s5_tokens``) and the queue read pointers into the queue entries::

    207.0  207.0   clock network delay (propagated)
     76.8  283.8 v g_pipe[1].u_pipe.s2_elapsed[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
     16.2  960.5 ^ _39100_/Y (AOI21x1_ASAP7_75t_L)
    175.7  975.7   clock network delay (propagated)
    -23.2   slack (VIOLATED)

The tree itself spreads by 2 ps, but the 5% derates on a 200 ps tree set
launch and capture about 31 ps apart, and the repair gave up once one percent
of the period cost more than 2.4% of area. Both repairs now may swap pins and
rebuild the logic cones of failing paths. The clock tree stage then ended at
-4.4 ps (against -38.2 ps before), and the routed bank at +8.3 ps, for 3.3%
more cell area. A run that allowed pin swaps but no new logic routed at
-4.4 ps (28.4 ps of total negative slack, 4264.1 um2), so the rebuilt cones
are what closes the clock.

Routing
-------

Global routing ended without overflow, and detailed routing on M2 to M6 was
clean after six iterations (1810 violations in the first). The kit has no
antenna rules, so the antenna check finds nothing to judge. Fill uses plain
filler cells only.

Results
-------

Slacks in the first three columns are from the layout sessions, and the last
column is the sign-off's own extraction, one corner per session.

==============================  ===========  ===========  ===========  ===========
Figure                          Depth 16     Depth 29,    Depth 29,    Sign-off
                                             sizing only  remapping
==============================  ===========  ===========  ===========  ===========
worst setup slack, SS (ps)      14.0         -23.2        8.3          15.8
total negative setup (ps)       0.0          -4963.0      0.0          0.0
worst hold slack, FF (ps)       7.8          9.6          8.4          8.1
hold at TT and SS (ps)                                                 14.5, 21.8
setup in shift mode, SS (ps)                                           4237.6
clock skew at registers (ps)                                           6.7
clock latency, SS (ps)                                                 191.6
cells, without fill and taps    20517        27709        29088        29088
cell area (um2)                 3195.7       4258.5       4408.4       4408.4
utilization                                                            65.3%
global routing overflow         0            0            0
router violations               0            0            0            0
==============================  ===========  ===========  ===========  ===========

The decks passed on the final GDS. The DRC deck found no marker in the rules
that it judges, on 36 of the die's 98 windows, and left 15188 markers in 12
rules that stock blocks break too. LVS traced every pin, supplies included,
with the two macros as black boxes.

Views
-----

``make rlp_bank-views`` writes ``build/rlp_bank/views/rlp_bank.lef`` (63.72 x
135.54 um, 206 signal pins on M4 on the east edge, supply pins on M6, every
layer up to M6 blocked) and one Liberty model for each of SS, TT and FF. Each
model comes from a session that loads its corner alone and reads the
functional constraints without ``set_driving_cell``. In those sessions the
bank times at +8.3, +159.4 and +202.1 ps setup and +19.8, +8.5 and +3.8 ps
hold at SS, TT and FF.

Not checked
-----------

The sign-off run left ``structure`` open, because no logic reads
``test_mode``, and ``power`` and ``ir``, which need a bench in
``designs/rlp_bank.json``. The function group was not run. The equivalence
of the final netlist with the RTL passed, but 2088 of its 17236 compare
points (mostly macro address pins behind rebuilt logic) rest on random
simulation rather than proof, against 182 before the repairs could rebuild
logic. The fakeram and fakeregfile macros have no layout in the kit, so they
are black boxes in the GDS and in the decks. Every figure that includes a
macro path rests on typical-only views with a 10% derate and is an estimate.

Top ECO on spare cells
======================

The top's ECO stage patches a small RTL change onto the spare cells of the
routed release layout of ``ingham_rlp``, on the bank's views, without moving,
adding or resizing a cell. This record covers its first run, on the layout
with spare clusters from ``b0cec49``.

The change
----------

``eco/ingham_rlp/event_port_after_init.patch`` opens the event port one
cycle after the map's initialization ends, so the first event's map read
never meets the last clearing write in the same cycle. A new register,
``u_event_unit.init_settled``, follows ``init_done``, and the event unit's
ready terms use it in place of ``init_done``. ``query_ready`` still rises
with ``init_done``, so ``event_ready`` now rises one core cycle after it.

===========================  ====================================================
Register                     Next state after the patch
===========================  ====================================================
u_event_unit.init_settled    ``rst_n && init_done`` (new)
u_event_unit.ready           ``rst_n && (event_valid && ready ? ready_busy : ready_idle)``,
                             with ``init_settled`` in both ready terms
===========================  ====================================================

How the patch was found and placed
----------------------------------

``scripts/eco_patch.py`` compared the release and patched synthesis on
4,096 random words and found the two registers:

.. code-block:: text

    eco_patch: changed ['u_event_unit.ready'], new ['u_event_unit.init_settled']
    eco_patch: cone of 21 gates on 12 leaves
    eco_patch: mapped cone: 10 cells, equal to the patched netlist

The event unit's reset is the core reset after the test-mode mux, which
synthesis builds from ``core_rst_n``, ``test_mode``, the PLL's ``lock`` and
the reset synchronizer's last stage. That logic is part of the cone and
takes three of the ten gates. Each cluster holds two NOR2 and one AOI21, and
the cone needs five and two, so the cells came from three clusters:

=================  ===========  =============================  ===========
Spare              Master       Role                           Distance
=================  ===========  =============================  ===========
spare_25_flop      SDFHx1       register ``init_settled``      16.7 um
spare_25_nor2_0    NOR2x1       core reset                     16.8 um
spare_25_aoi21     AOI21x1      core reset, test-mode bypass   16.7 um
spare_25_nor2_1    NOR2x1       D of ``init_settled``          17.1 um
spare_25_inv_0     INVx2        ``used[1]``                    17.7 um
spare_25_nand2_0   NAND2x1      ``event_valid``, ``used[1]``   17.5 um
spare_25_nand2_1   NAND2x1      ``used[3]``                    17.2 um
spare_00_nor2_0    NOR2x1       ``ready``, ``used[2]``         25.1 um
spare_00_nor2_1    NOR2x1       ``used[0]``                    25.4 um
spare_00_aoi21     AOI21x1      ready terms                    25.7 um
spare_13_nor2_0    NOR2x1       reset, D of ``ready``          25.8 um
=================  ===========  =============================  ===========

Distances are from the centre of the cone's registers.

The first run took ``event_valid``, ``core_rst_n`` and ``test_mode`` from the
port nets themselves. The spare inputs then loaded ``event_valid``'s first
stage, and the event queue's count lost 52 ps:

.. code-block:: text

    Startpoint: event_valid (input port clocked by clk_core)
    Endpoint: u_event_unit.used[3]$_SDFF_PN0_
            -32.7   slack (VIOLATED)

Taking a port from the nearest buffer behind it instead put the patch
itself on the late port path (-34.6 ps into ``u_event_unit.ready``). The
script now takes each port and macro pin from its first buffered copy, here
``rebuffer5769`` for ``event_valid``, ``rebuffer5703`` for ``core_rst_n`` and
``rebuffer6694`` for ``test_mode``, and the layout met timing. Those buffers
stand 62 to 115 um from the spares, so these are the patch's longest wires.

``flow/ingham_rlp/eco.tcl`` rewired the spares and routed the 25 touched nets
again: the eleven new nets, the three tie nets ``spare_00_tie_lo``,
``spare_13_tie_lo`` and ``spare_25_tie_lo``, the old D net of ``ready``
(``_17960_``), the three tapped buffer nets and the Q nets of ``used[0]`` to
``used[3]``, ``ready``, ``init_done`` and the reset synchronizer's stage.
Every cell, fill included, stayed in place. The router ended with the same
134 violations as the release route (``build/ingham_rlp/route.drc`` and
``build/ingham_rlp/eco/eco.drc`` are identical): end-of-line spacing and
shorts on M4 and M5 between the port pins and the die's notch.

Timing
------

==========  ==========  ===========  ==========  ===========
Scene       Setup,      Setup,       Hold,       Hold,
            release     patched      release     patched
==========  ==========  ===========  ==========  ===========
slow        19.3 ps     0.5 ps       26.0 ps     26.0 ps
fast        35.2 ps     35.2 ps      9.0 ps      9.0 ps
shift_slow  413.8 ps    390.5 ps     27.7 ps     27.7 ps
shift_fast  670.6 ps    658.0 ps     9.0 ps      3.3 ps
==========  ==========  ===========  ==========  ===========

The slow corner's worst path is still ``event_valid`` into
``u_event_unit.used[3]``, now through the extra load on ``rebuffer5769``'s
net. The new worst hold path runs from ``core_rst_n`` to ``spare_25_flop`` in
the shift mode at the fast corner. The flow's timing left no violation, but
sign-off's did (below).

Run times, on four cores: synthesis of the patched RTL 32 s, the patch
script 15 s, the ECO stage about 105 s (of which detailed routing 13 s). The
stream, with the bank's and the release top's, took 60 s.

Simulation
----------

``make ingham_rlp-eco-sim`` runs ``eco/ingham_rlp/ingham_rlp_eco_tb.sv`` on
the patched top netlist and the bank's release netlist, from the PLL's start
through the map's initialization (2,990 core cycles). The patched netlist
passed. On the release netlist both ports rose together:

.. code-block:: text

    eco_sim: query_ready 1, event_ready 1 after 2990 core cycles
    eco_sim: MISS event_ready is still low in that cycle
    eco_sim: ingham_rlp PASS, the bench tells this netlist from the patched one

Sign-off
--------

``signoff run signoff/ingham_rlp_eco.toml --only logic,layout,decks,timing``
compares the patched layout with ``build/ingham_rlp/eco/synth.v``, the patched
RTL and the release DEF, on the bank's own views.

The run took 96 minutes on four cores, beside the bank's run for its first
37, and most of it in the DRC deck. Every check of the four groups passed but
slack, which failed on one hold path of the new register:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 900 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  rtl          6 of 6 items passed, 628 s
    FAIL  slack        44 of 45 items passed, 1960 s
            fail hold/shift/FF: -0.000939 ns (at least 0), core_rst_n to spare_25_flop/D; 1 of 8852 endpoints miss, by 0.000939 ns in all
    PASS  drc          3 of 3 items passed, 5773 s
    SIGNOFF FAIL ingham_rlp_eco (not signed off): 21 passed; failed: slack; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``[frozen]`` found no change to base layers, pins, ports or outline (0 cells
added, removed, resized or moved, 25 nets rerouted), and equiv and rtl passed
against the patched synthesis and RTL. The hold miss is the patch's own: the
release's path from ``core_rst_n`` to the reset synchronizer runs through four
hold buffers (``hold6216`` to ``hold7354``), and the script tapped the port
at ``rebuffer5703``, ahead of them. The path runs ``core_rst_n``,
``rebuffer5703``, ``spare_25_aoi21``, ``spare_25_nor2_1`` into
``spare_25_flop/D`` and arrives at 329.7 ps against 330.7 ps required, in the
shift mode at FF, where ``core_rst_n`` is a tester input of ``clk_test`` with
no minimum delay. The flow's own timing gave this path 3.3 ps.

Repair round
------------

Because the patch left a violation, the repair round was run on the same
patch (``ECO_REPAIR=1``, written to ``build/ingham_rlp/eco_repair`` so that the
metal-only layout stays in ``build/ingham_rlp/eco``). It took 117 s and added
cells, as expected:

==========  ===========  ===========  ==========  ===========
Scene       Setup,       Setup,       Hold,       Hold,
            patched      repaired     patched     repaired
==========  ===========  ===========  ==========  ===========
slow        0.5 ps       4.6 ps       26.0 ps     26.0 ps
fast        35.2 ps      35.2 ps      9.0 ps      13.0 ps
shift_slow  390.5 ps     367.6 ps     27.7 ps     34.5 ps
shift_fast  658.0 ps     645.9 ps     3.3 ps      13.0 ps
==========  ===========  ===========  ==========  ===========

``signoff run`` on a configuration of the same content pointing to that
layout, with ``--only frozen,slack``, passed slack (45 of 45 items) and failed
``[frozen] base_layers`` with 14,109 changes, most of them fill cells taken out
and placed again around the new cells (712 cells added, 32 resized, 3 moved,
1,394 nets rerouted):

.. code-block:: text

    FAIL  frozen       3 of 4 items passed, 628 s
            fail base_layers: 14109 changes: FILLER_0_1893 (FILLER_ASAP7_75t_L gone from 103.302 1.08 R0), ...
    PASS  slack        45 of 45 items passed, 1231 s

The repaired layout is therefore a timing fallback and not a metal-only ECO.

Not run on the patched layout:

* The function group (design, bench, coverage, mutants, gatesim). The bench
  checks the unpatched specification.
* The project group (lock, rebuilt, levels, goals, faults, record). The lock
  holds the release RTL, and the record the release's figures.
* The top's own checks (``make ingham_rlp-checks``: flat timing, PLL pins,
  VDDA drop, floorplan and Vt share) and the hand-off set.

Open points
-----------

* The release top was built with ``make ingham_rlp-gds`` after
  ``make rlp_bank-views``, whose stream step failed because the bank's GDS was
  not yet built. ``make rlp_bank-gds`` mended it, and ``ingham_rlp-eco-gds``
  now builds the bank's stream first.
* The metal-only layout misses sign-off's hold by 0.9 ps, and the repaired
  one is no longer metal-only, so neither signs off as a metal-only ECO. The
  tap rule is the cause: the first buffered copy of a port suits a late data
  port (``event_valid``) but bypasses the hold buffers of ``core_rst_n``. A
  rule that takes each port from the copy with the most slack for its side
  of the patch is still to be written.
* 0.5 ps of setup is left at the slow corner of the metal-only layout.
* The new register keeps the spare's name (``spare_25_flop``) and is on no
  scan chain.

Release 1.3 run
---------------

The hold miss came from the new register's ``D``, which stands apart from the
hold buffers that the release put on the reset paths into its neighbours.
The patch script now puts one spare buffer of the nearest cluster ahead of
every new register's ``D``. The release run of ``8775415`` built the top with
its spares placed after both repairs (31 clusters) and ran the stage on it.
The patch used twelve spares, eight of cluster 03 (``flop``, ``buf_0`` as the
hold delay, ``inv_0``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``aoi21``), three of cluster 00 (``nor2_0``, ``nor2_1``, ``aoi21``) and one
of cluster 29 (``nor2_0``), and routed 26 nets again. The ports came from
their first buffered copies, 62 to 115 um from the spares. The flow's report
read +5.4 ps of setup at SS after the patch (+22.8 ps before), with hold
unchanged.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  slack        45 of 45 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 3244 s
   SIGNOFF PARTIAL ingham_rlp_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check of the four groups passed, ``[frozen]`` among them with no change
to base layers, pins, ports or outline (0 cells added, removed, resized or
moved, 26 nets rerouted). Sign-off read +1.2 ps of setup at SS on
``event_valid`` into ``u_event_unit.used[3]``, whose tapped buffer now also
drives a spare input, and +5.7 ps of hold at FF in the shift mode. The
setup margin is thin: a patch that loads a port path further would need the
tap rule above. ``make ingham_rlp-eco-sim`` passed on the patched netlist
and missed on the release's, as it must. The repair round was not needed.

The sign-off run took 54 minutes at eight jobs beside the release run, most of it in the DRC deck.

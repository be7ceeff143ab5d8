Bank ECO on spare cells
=======================

The bank's ECO stage patches a small RTL change onto the spare cells of the
routed release layout without moving, adding or resizing a cell. This record
covers its first run, on the layout with spare clusters from ``b0cec49``.

The change
----------

``eco/rlp_bank/error_denies_credit.patch`` makes the bank fail closed once it
has flagged an error. A new register, ``error_seen``, follows ``clm_error``
by one cycle, and ``vrd_eligible`` is held low while it is set, so every
verdict after a stale release, a stale update or a claim on an empty list
reports not eligible until reset. The verdict that leaves beside the error
is still reported as computed.

============  ==================================================================
Register      Next state after the patch
============  ==================================================================
error_seen    ``reset_n && clm_error`` (new)
vrd_eligible  ``reset_n && !error_seen && (the verdict mux as before)``
============  ==================================================================

How the patch was found and placed
----------------------------------

``make rlp_bank-eco`` applies the patch to a copy of ``rtl/`` in
``build/rlp_bank/eco/rtl`` and synthesizes it with the release settings into
``build/rlp_bank/eco/synth.v``. ``scripts/eco_patch.py`` then simulates both
synthesized netlists on 4,096 random words, with every register output, port
and macro output as a free input named alike in both, and compares each
register's D input. It found one changed and one new register:

.. code-block:: text

    eco_patch: changed ['vrd_eligible'], new ['error_seen']
    eco_patch: cone of 14 gates on 7 leaves
    eco_patch: mapped cone: 6 cells, equal to the patched netlist

The fan-in cone of both D inputs, back to register outputs, has 14 gates in
the patched netlist, most of them inverters and buffers of the reset tree.
It was synthesized again as a module of its own with every cell barred but
the spare masters, checked against the patched netlist on the same random
words, and placed on the free spares of the cluster nearest to the cone's
registers. ``build/rlp_bank/eco/patch.rpt`` lists the assignment:

================  ===========  ==============================  ===========
Spare             Master       Role                            Distance
================  ===========  ==============================  ===========
spare_05_flop     SDFHx1       register ``error_seen``         5.1 um
spare_05_inv_0    INVx2        inverts ``s6_verdict`` of pipe  3.2 um
                               1
spare_05_ao22     AO22x1       verdict mux                     5.7 um
spare_05_aoi21    AOI21x1      verdict mux                     5.6 um
spare_05_nand2_0  NAND2x1      qualifies with ``error_seen``   3.9 um
spare_05_nor2_0   NOR2x1       reset, D of ``vrd_eligible``    4.8 um
spare_05_nor2_1   NOR2x1       reset, D of ``error_seen``      5.3 um
================  ===========  ==============================  ===========

Distances are from the centre of the cone's registers. ``flow/rlp_bank/eco.tcl``
then rewired the spares in ``build/rlp_bank/final.odb``: each used spare
input left the tie net ``spare_05_tie_lo``, ``vrd_eligible``'s D pin moved to
the new net, and the wires of the 15 touched nets were destroyed and routed
again between ``global_route -start_incremental`` and ``-end_incremental``,
followed by ``detailed_route``. The nets are the seven new ones
(``eco_error_seen_qn``, ``eco_n2``, ``eco_n5``, ``eco_n7``, ``eco_n8``,
``eco_vrd_eligible_d``, ``eco_error_seen_d``), the tie net, the old D net of
``vrd_eligible`` (``net22201``), and the Q outputs of the two ``s6_verdict``
and two ``s6_eligible`` registers, ``reset_n`` and ``clm_error``. The router
reported no violation, and the stage's own check found every cell, fill
included, with its master, place and orientation unchanged.

Timing
------

Both columns come from the stage's report (``build/rlp_bank/eco/eco.rpt``),
on the flow's extraction.

==========  ==========  ===========  ==========  ===========
Scene       Setup,      Setup,       Hold,       Hold,
            release     patched      release     patched
==========  ==========  ===========  ==========  ===========
slow        6.9 ps      0.9 ps       32.6 ps     32.6 ps
fast        206.8 ps    206.8 ps     11.9 ps     11.9 ps
shift_slow  3394.2 ps   3394.2 ps    32.6 ps     32.6 ps
shift_fast  3901.1 ps   3901.1 ps    11.9 ps     11.9 ps
==========  ==========  ===========  ==========  ===========

The slow corner lost 6 ps on the paths from ``g_pipe[1].u_pipe.s6_verdict``
into ``vrd_retry``, whose Q net now also drives two spare inputs. No
violation was left, so the repair round was not used on this layout.
``ECO_REPAIR=1`` was run once on a scratch copy of the same patch: it
restored 6.9 ps of setup and added 336 cells, so that layout would fail
``[frozen] base_layers``.

Run times, on four cores: synthesis of the patched RTL 36 s, the patch
script 9 s, the ECO stage (timing before, rewiring, routing, writing,
extraction and timing after) 28 s, the stream 6 s.

Simulation
----------

``make rlp_bank-eco-sim`` runs ``eco/rlp_bank/rlp_bank_eco_tb.sv`` on the
patched netlist with the kit's cell models. It sends a stale query, then a
stale update that sets ``clm_error``, then two more stale queries. The patched
netlist passed. The release netlist missed both checks after the error, as
it must:

.. code-block:: text

    eco_sim: verdict seq 2 eligible 1
    eco_sim: MISS a stale query after the error is not eligible
    eco_sim: verdict seq 3 eligible 1
    eco_sim: MISS a second stale query after the error is not eligible
    eco_sim: rlp_bank PASS, the bench tells this netlist from the patched one

Sign-off
--------

``signoff run signoff/rlp_bank_eco.toml --only logic,layout,decks,timing``
compares the patched layout with ``build/rlp_bank/eco/synth.v`` (equiv), the
patched RTL (rtl) and the release DEF (``[frozen]``, with base layers, pins,
ports and outline kept).

It ran for 37 minutes on four cores, most of it in the DRC deck, and passed
every check of the four groups:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 925 s
    PASS  drc          3 of 3 items passed, 2189 s
    SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``[frozen]`` found no change to base layers, pins, ports or outline, and
counted 0 cells added, removed, resized or moved and 15 nets rerouted. equiv
proved all 5,621 registers' next states against the patched synthesis. rtl
proved 5,284 of them against the patched RTL and found no difference in 64
random runs of 20,000 cycles for the rest. Sign-off's own timing gave 7.5 ps
of setup and 11.7 ps of hold slack.

Not run on the patched layout:

* The function group (design, bench, coverage, mutants, gatesim). The bench
  checks the unpatched specification, whose stale-op run expects eligible
  verdicts after ``clm_error``. Run by hand on the patched RTL,
  ``+test=stale`` stopped as expected:

  .. code-block:: text

      [stale] cycle 382 tick 382: second release of a limiter set clm_error
      ERROR [stale] cycle 434: limiter 2 length 1 (tokens -1 rate 0): got eligible 0 retry 0, expected eligible 1 retry 0..0

* The project group (lock, rebuilt, levels, goals, faults, record). The lock
  holds the release RTL, which the patch changes, and the record holds the
  release's figures.

Open points
-----------

* Changed registers are found by random simulation, not by proof. The
  sign-off equivalence check then proves the patched layout against the
  patched synthesis.
* The new register keeps the spare's name (``spare_05_flop``) and is on no
  scan chain, so scan does not reach it.
* The stage's own checks were each seen to fail once on a bad input: a patch
  file that moved ``spare_05_xor2`` stopped the stage ("the patch moved,
  changed, added or removed cells"), and a cone mapping with NOR2 swapped for
  NAND2 stopped the patch script ("mapped target_0 differs from the patched
  netlist").

Release 1.3 run
---------------

The release run of ``8775415`` built the same bank layout and ran the stage
with one change to the patch script: each new register's ``D`` now takes one
spare buffer of its cluster ahead of it, for hold (the top's first patch
missed hold there). The patch used eight spares of cluster 05
(``spare_05_flop``, ``buf_0``, ``inv_0``, ``ao22``, ``aoi21``, ``nand2_0``,
``nor2_0`` and ``nor2_1``) and routed 16 nets again. The flow's report read
+0.9 ps of setup at SS after the patch (+6.9 ps before) and unchanged hold.
``signoff run signoff/rlp_bank_eco.toml --only logic,layout,decks,timing``
passed every check of the four groups:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  drc          3 of 3 items passed, 1112 s
   SIGNOFF PARTIAL rlp_bank_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Its figures: 0 cells added, removed, resized or moved, 16 nets rerouted,
setup +7.3 ps at SS, hold +11.7 ps at FF, 11.67 mW. ``make
rlp_bank-eco-sim`` passed on the patched netlist and missed its two
post-error checks on the release netlist, as it must.

The sign-off run took 19 minutes at eight jobs beside the release run, most of it in the DRC deck.

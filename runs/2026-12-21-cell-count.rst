Cell count of both levels
=========================

This count follows the standard cells of each level from the synthesized
netlist to the routed layout, class by class, and sets the sign-off
command's own figures beside it. It reads the layouts and logs of the
clean-checkout run of commit b3492a2, recorded in "make signoff from a clean
checkout". The final DEFs of that run compared equal to those in ``build/``
when the count was made.

You can repeat the count at the top with::

    python3 scripts/cell_classes.py --netlist build/ingham_rlp/synth.v \
        --stage floorplan=build/ingham_rlp/floorplan.def \
        --stage place=build/ingham_rlp/placed.def \
        --stage cts=build/ingham_rlp/cts.def \
        --stage route=build/ingham_rlp/route.def \
        --stage final=build/ingham_rlp/final.def \
        --report build/signoff/ingham_rlp/report.json
    python3 scripts/buffer_trees.py build/ingham_rlp/final.def

The bank takes the same commands with ``rlp_bank`` in the paths and without
the floorplan stage, which writes no DEF there. ``cell_classes.py`` puts
each instance in one class, by its presence in the synthesized netlist, by
the prefix that placement and repair give its name, or by its master for
taps, fill, tie cells and macros. It fails when an instance fits no class or
when the classes do not add up to the placed count, and it was seen to fail
on a placed DEF with one extra buffer of an unknown name.
``buffer_trees.py`` walks each added buffer up to the net that a
synthesized cell drives and reports what that tree connects to and how far
it spreads.

How sign-off counts cells
-------------------------

The size check counts the synthesized netlist, not the layout. It leaves out
the cells inside the banks and the PLL, and it bounds the count without
buffers and tie cells. The placement check takes the placed count from the
final DEF, without macros, tap cells, endcaps and fill. The figures of
``report.json``:

==============================  ==========  ========
Figure                          ingham_rlp  rlp_bank
==============================  ==========  ========
``synth_cells``                 18,692      24,275
``logic_cells``                 18,689      24,269
``placed_cells``                25,781      29,088
==============================  ==========  ========

The size lines of the two runs::

    cells  18689 cells (at most 42000), buffers and ties aside; 28000 planned
    cells  24269 cells (at most 72000), buffers and ties aside; 48000 planned

The three cells set aside at the top are the PLL output buffer
(``u_clock_buffer``) and one tie-high and one tie-low cell. In the bank they
are four BUFx2 cells and two tie cells. The instance counts in ``synth.rpt``
(18,701 and 24,278) hold the macros as well. The whole design's
``all_levels_cells`` of 115,765 is the top's 18,689 and four times the
bank's 24,269.

The top level
-------------

The flow's own report lines after placement, clock tree and routing::

    place.rpt  cells 24514 (3977 sequential), cell area 3480.6 um2, SLVT 0.0% (0), LVT 24504, RVT 10
    cts.rpt    cells 25316 (3977 sequential), cell area 3612.4 um2, SLVT 0.0% (0), LVT 25306, RVT 10
    final.rpt  cells 25781 (3977 sequential), cell area 3651.9 um2, SLVT 0.0% (0), LVT 25771, RVT 10

=====================================  ===================================  =========  ===============
Class                                  Instance names                       Cells      Added at
=====================================  ===================================  =========  ===============
Synthesized cells                      from ``synth.v``                     18,692     synthesis
Synthesized cells rebuilt                                                   -1         clock tree
Slew, capacitance and length buffers   ``load_slew*``, ``max_length*``,     3,161      placement
                                       ``max_cap*``
Setup repair buffers                   ``rebuffer*``                        2,653      placement
Hold buffers                           ``hold*``                            977        clock tree 512,
                                                                                       routing 465
Clock tree buffers                     ``clkbuf_*``                         230        clock tree
Port buffers                           ``input*``, ``output*``              61         clock tree
Tie cells                              master TIEHIx1, TIELOx1              7          placement
Rebuilt logic                          ``remap*``                           1          clock tree
Placed cells                                                                25,781
Endcaps (not counted)                  ``PHY_EDGE_ROW*``                    5,580      floorplan
Tap cells (not counted)                ``TAP_TAPCELL_ROW*``                 2,118      floorplan
Fill (not counted)                     ``FILLER_*``                         1,254,047  finish
=====================================  ===================================  =========  ===============

The top grows by 7,089 cells over synthesis. The scan step swaps 3,961
flops for SDFHx1 and SDFHx2 cells in place and adds no mux or lockup, so
the floorplan and placed DEFs still hold all 18,692 synthesized cells.

Repair buffers make up 5,814 of the growth, or 82%. After placement the
design repair found 517 slew, 172 capacitance and 904 wire length violations
and put 3,415 buffers on 911 nets. The setup repair then started from a
worst slack of -446 ps on 1,960 endpoints, inserted 2,952 buffers and took
552 out. The reason is wire length rather than logic. The top's cells take
3,652 um2 of a 99,064 um2 core around macros of 48,994 um2, so its nets run
far. The 1,537 repair buffers on trees of one to four pins are repeaters on
point-to-point wires, and their trees span a median of 63.9 um against 4.9
um in the bank. Wide nets that cross the die take most of the rest. The 37
trees of more than 64 pins carry 1,049 buffers, and ``scan_en`` alone
carries 469 on its way to the 3,961 scan flops and the four banks. Trees
with a bank pin carry 936 buffers (469 of them on ``scan_en``), and trees
with a map macro pin carry 360.


===============  ==========================  ==========================
Pins of a tree   ingham_rlp buffers, span    rlp_bank buffers, span
===============  ==========================  ==========================
1 to 4           1,537, median 63.9 um       128, median 4.9 um
5 to 16          2,069, median 38.9 um       338, median 12.3 um
17 to 64         1,159, median 32.2 um       1,152, median 35.2 um
over 64          1,049, median 205.5 um      694, median 70.3 um
===============  ==========================  ==========================

The table counts the slew, capacitance, length and setup buffers. A span is
the half perimeter of the box around the tree's buffers and standard cells.

The 977 hold buffers come from the hold repair at the fast corner, which
keeps a margin of 10 ps after the clock tree and 8 ps after global routing.
They feed register data inputs (202), scan inputs (167) and map macro pins
(58), and 474 of them feed further hold buffers in chains. Only 5 sit on
trees with a bank pin, so the bank inputs are not where hold is fixed. The
bank, with the same margins, takes 1,030.


The clock tree has 198 buffers on the core clock for 3,674 sinks, 13 on
``ring_clk``, 13 on ``test_clk`` and one on ``ref_clk``. The flow adds one
buffer ahead of each map macro's clock pin and one for ``core_clk_out``.
Port buffering put 6 input and 56 output buffers in, and the flow takes the
one on ``core_clk_out`` out again. The 7 tie cells tie the unused data bit
``wd_in[38]`` of three map macros and the first stage of the four reset
synchronizers, each pin with a tie cell of its own.

Tap cells and endcaps are not in the placed count. The nine macros and the
PLL keep-out cut the 1,381 rows into 2,790 pieces, and each piece has an
endcap at either end, so the top holds 5,580 endcaps and 2,118 tap cells at
25 um spacing.

The bank
--------

The flow's own report lines::

    place.rpt  cells 26222 (5615 sequential), cell area 4108.5 um2, SLVT 0.0% (0), LVT 26222, RVT 0
    cts.rpt    cells 27786 (5615 sequential), cell area 4266.7 um2, SLVT 0.0% (0), LVT 27786, RVT 0
    final.rpt  cells 29088 (5615 sequential), cell area 4408.4 um2, SLVT 0.0% (0), LVT 29088, RVT 0

=====================================  ===================================  =========  ===============
Class                                  Instance names                       Cells      Added at
=====================================  ===================================  =========  ===============
Synthesized cells                      from ``synth.v``                     24,275     synthesis
Synthesized cells rebuilt or removed                                        -2,101     placement 155,
                                                                                       clock tree 617,
                                                                                       routing 1,329
Rebuilt logic                          ``remap*``                           2,948      clock tree 781,
                                                                                       routing 2,167
Setup repair buffers                   ``rebuffer*``                        2,007      placement 1,653,
                                                                                       clock tree 67,
                                                                                       routing 287
Hold buffers                           ``hold*``                            1,030      clock tree 853,
                                                                                       routing 177
Slew, capacitance and length buffers   ``load_slew*``                       305        placement
Clock tree buffers                     ``clkbuf_*``                         287        clock tree
Port buffers                           ``input*``, ``output*``              203        clock tree
Tie cells                              master TIEHIx1, TIELOx1              134        placement
Placed cells                                                                29,088
Endcaps (not counted)                  ``PHY_EDGE_ROW*``                    988        floorplan
Tap cells (not counted)                ``TAP_TAPCELL_ROW*``                 498        floorplan
Fill (not counted)                     ``FILLER_*``                         95,044     finish
=====================================  ===================================  =========  ===============

The bank grows by 4,813 cells, or 19.8%. Cells and macros take 65.3% of its
core, so its wires are short, and most of the growth comes from timing
repair. Setup repair rebuilt the logic of slow cones after the clock tree
and after routing, which replaced 2,101 synthesized cells with 2,948 (the
155 removed at placement are inverters and the four synthesized buffers). Of
the 2,312 setup, slew and length buffers, 1,846 sit on trees of 17 pins or
more, and 376 of them on ``scan_en``. The 1,030 hold buffers feed scan
inputs (264), data inputs (138) and the pins of the three memories (58),
among others.


Port buffering gave 143 of the 146 inputs and all 60 outputs a buffer. The
clock tree has 282 buffers, and the flow adds one ahead of each of the five
memory clock pins. Each constant pin has a tie cell of its own, 128 for the
write mask pins of the two fakeregfile_128x64 macros and 8 for register data
inputs, which makes 134 added ties beside the two from synthesis. The scan
step swaps all 5,615 flops for scan flops in place.

Files read
----------

At each level the count read ``synth.v``, ``floorplan.def`` (top only),
``placed.def``, ``cts.def``, ``route.def`` and ``final.def``, the logs
``floorplan.log``, ``scan.log``, ``place.log``, ``cts.log``, ``route.log``
and ``finish.log``, the reports ``synth.rpt``, ``place.rpt``, ``cts.rpt``
and ``final.rpt``, and the sign-off ``report.json``.

What was not checked
--------------------

* The spans leave macro pins and ports out, so trees that end at a bank or
  a map macro reach further than the table shows.
* A tree counts as connected to the first of bank, memory, PLL and port that
  it touches, so ``scan_en`` counts as a bank tree at the top.
* Which paths the hold buffers fix was read from the pins they feed, not
  from timing reports.
* 16,236 cells, the top's figure in "ingham_rlp: first synthesis and
  placement", is the first synthesis. The netlist of the signed-off layout
  has 18,692, so the top grows by 37.9% to its placed count. The README and
  the specification now give both figures.

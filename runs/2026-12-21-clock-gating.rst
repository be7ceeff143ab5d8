Clock gating: first layouts
===========================

Release 1.1 puts clock gates on the groups that the release 1.0 power report
named (the Clock gating section of the specification). These runs took the
gated RTL through layout and sign-off at both levels, at ``THREADS=6``, from
the commits named in each paragraph. The figures of the finished release are
in runs/2026-12-21-release-1.1.rst.

Gated entries read as a memory
------------------------------

The first bank with gated queue entries (commit ``84eb672``) routed with
setup +22.7 ps and hold +8.3 ps, but sign-off's RTL check stopped::

    ERROR rtl  0 of 1 items passed
      error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The queue entries were still one unpacked array, now written under 29 gated
clocks, which the RTL reader took for a memory with 29 write ports. The same
array also kept the mutant check's equivalence proofs from running, so
survivors that release 1.0 had proved equivalent stayed survivors (19 of 30 in
a check of the pipeline change at that commit). Each entry now holds its own
register in its generate block and the read mux takes the entries from a
packed net (``fa26a7e``), and the verdict reorder buffer got the same change
(``b2d5d85``). After it the bank's RTL check, equivalence check and both
mutant draws passed.

Macro gates clocked late
------------------------

With the pipeline stages gated as well (``d8045b6``), the bank signed off on
everything but the record of release 1.0's figures, at 11.58 mW. The top
built on that bank failed flat timing::

    flat timing, worst slack in ps
      mode   corner      setup       hold   misses
      func   ss           -8.2       -7.8        1        1  MISS
      func   ff           36.7       -8.9        0       20  MISS
      shift  ff          636.7      -11.7        0       33  MISS
      ss: mean arrival 536.5 ps over 3674 top registers, 489.6 ps over all 26146
      ss: window of core_clk_out keeps -8.2 ps late and -7.8 ps early

The top's registers were clocked 128 ps later than in release 1.0 (408.4 ps),
so the derates of the longer path widened the forwarded clock's spread past
its window, and the event inputs missed hold at FF against a mean that the
banks now pulled early. The cause was in the bank. Its macro clock gates hang
from the net above a register leaf, where release 1.0 had a leaf buffer, and
the gate is slower than that buffer. In the bank the macro pins were clocked
at 277 to 293 ps against a register mean of 225 ps at SS, so the bank's
largest insertion delay in its views rose from 198 to 218 ps and more, and
the top's tree was built to match it. The top's map macros sat 45 to 55 ps
late in the same way.

After the tree each macro gate now moves up one buffer while its macro pin
is more than 15 ps later than the registers' mean, three times at most
(``df8de71``, ``flow/common/clock_gates.tcl``). The bank's macro pins came to
232 to 239 ps against a mean of 233 ps, and the top's to within 6 ps of its
mean. The top built on that bank passed flat timing:

==========================================  ===============  ================
Figure (flat timing, SS unless named)       Macro gates low  Lifted
==========================================  ===============  ================
Top registers' mean arrival                 536.5 ps         420.1 ps
Forwarded clock, late and early margin      -8.2, -7.8 ps    21.6, 22.8 ps
Forwarded clock at FF                       36.7, 35.2 ps    24.7, 22.1 ps
Setup, func                                 -8.2 ps          +17.3 ps
Hold, func, FF                              -8.9 ps          +7.6 ps
Hold, shift, FF                             -11.7 ps         +7.6 ps
==========================================  ===============  ================

Gate count check
----------------

``scripts/gating_figures.py --check`` counts the registers and macro clock
pins behind gates and fails when a clock pin sits behind two gates, as it
would if a macro gate hung below a queue gate. It passed on the bank netlist
of ``fa26a7e`` and failed on a copy of it in which the free-list gate's clock
input was moved to the output of queue entry 3's gate::

    "paths_with_several_gates": 1,
    gating: /tmp/bad_gating.v has clock pins behind more than one gate

Not run here
------------

The top's hand-off SDCs, the release run and CI are recorded in
runs/2026-12-21-release-1.1.rst.

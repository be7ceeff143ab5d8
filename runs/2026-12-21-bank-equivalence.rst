rlp_bank: equivalence of the synthesized netlist
================================================

``make rlp_bank-equiv`` proves ``build/rlp_bank/synth.v`` equal to the RTL,
with the three macros compared at their pins.

The first run, on the first netlist of the full RTL, gave no answer after 11
minutes. It found no relation between the registers and asked for the reset
to be named. Without a reset the check may start the netlist in states that
the RTL never reaches, such as a pipeline stage whose address bits are all 1.
The job now names the reset (``rst_n`` low for 4 cycles, which covers the
bank's own registered copy of ``rst_n``), and the check proved the netlists
equal in 8 seconds. The verdicts are kept in
``tools/excerpts/2026-12-21-bank.txt``.

============================  ==============  ============
Run                           Result          Time
============================  ==============  ============
without reset                 no answer       11 min
with ``rst_n`` low, 4 cycles  equivalent      8 s
============================  ==============  ============

The reference holds one undriven constant, so an unknown value in the RTL
may match any value in the netlist. The netlist after scan insertion and
placement has not been checked yet.

Top grid over the banks and the forwarded clock in flat timing
==============================================================

Static drop
-----------

The top's whole sign-off run (runs/2026-12-21-top-signoff.rst) applied each
bank's 36.3 mW from the bank's own run and failed the top's 2% share::

    fail drop/VDD: 2.77 % (at most 2), 17.5 mV at u_bank3 (234.9, 304.4)
    fail drop/VSS: 3.34 % (at most 2), 21.1 mV at u_bank3 (234.9, 304.0)

The current file of that analysis (``ir/VDD.current.csv``) shows where the
drop comes from. The analysis draws each bank's current at the middle of
each of its 25 M6 pins of a rail, about 2.3 mA a pin. The nearest M7 straps
of the rail stood 5 to 8 um to either side, so the current first crossed
that much of a 0.288 um M6 pin (about 7 mV), then ran on M8 straps every
21.6 um to the nearest M9 strap of its rail, up to 14 um away over the east
banks (about 6 mV with 3 mA an M8 strap).

Three changes in ``flow/ingham_rlp/pdn.tcl`` answer the three parts of the
path:

* one more M7 pair (0.544 um, the widest that the M7 width table allows)
  over the middle of each bank, joined to the bank's M6 pins and to M8;
* M8 pairs every 5.4 um in place of 21.6 um, each rail about 1.2 um from the
  banks' pins of that rail;
* the M9 pairs moved midway between the middles of the west and east banks,
  so that a strap of each rail lies within 5.6 um of every bank's middle.
  The bump list and the sign-off feed points follow the straps.

A trial with only the first two changes (a 1.088 um middle pair, which the
width table does not allow, and M8 every 10.8 um) dropped 1.96% of VDD and
1.93% of VSS, read by re-running the sign-off's own drop script on the
trial layout with the banks at 36.3 mW. Its current file showed 3 mA on M8
segments 7.8 um long between the middle pair and the M9 strap, which the
denser M8 and the moved M9 address. ``signoff run signoff/ingham_rlp.toml
--only ir`` on the final grid (commit 71e2e1a, the banks' power from their
own run)::

    pass drop/VDD: 1.3835 % (at most 2), 8.72 mV at u_bank2 (234.9, 168.297)
    pass drop/VSS: 0.95571 % (at most 2), 6.02 mV at u_bank1 (32.94, 303.993)
    pass drop/VDDA: 0.25397 % (at most 2), 1.6 mV at u_pll (134.016, 33.44)
    pass drop/VSSA: 0.25508 % (at most 2), 1.61 mV at u_pll (134.016, 13.84)

Forwarded clock
---------------

Flat timing of the layout of commit 7dc0e19 missed hold on ``core_clk_out``
by 9.4 ps at SS. The port budgets count from the register nearest the mean
clock arrival. In the top's own run the banks are macros and their
registers stay out of that mean. Read flat, the banks' 22,460 registers
moved the mean about 7 ps later and picked another reference register, so
the window was judged against another reference than the top's own run and
the interface define. ``scripts/flat_timing.tcl`` now sets the SDC's delays
on ``core_clk_out`` again with the reference of the top's own registers and
reports the skew. On the same layout the window then keeps 14.7 ps (late)
and 16.6 ps (early) at SS.

Before and after
----------------

==========================  ===================  ===================
Figure                      Layout of 7dc0e19    Layout of 71e2e1a
==========================  ===================  ===================
Static drop, VDD            2.77%                1.38%
Static drop, VSS            3.34%                0.96%
Static drop, VDDA           0.25%                0.25%
Top setup, func, SS         +4.8 ps              +4.4 ps
Top hold, func, SS          +5.8 ps              +6.8 ps
Top hold, FF                +10.0 ps             +9.5 ps
Flat, func SS setup/hold    +8.3 / -9.4 ps       +8.3 / +3.3 ps
core_clk_out window, SS     -9.4 ps (flat mean)  +9.6 late, +3.3 early
core_clk_out window, FF     not reported         +30.5 late, +30.8 early
Top cells                   25,891               25,781
==========================  ===================  ===================

The slack rows are the flow's own figures after routing (``final.rpt``), in
which the forwarded clock's window is the worst path at SS. Sign-off's
figures for this layout are in runs/2026-12-21-make-signoff.rst. DRC of
the new grid was not run on its own before the whole run.

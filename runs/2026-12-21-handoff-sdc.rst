Hand-off constraints that stand alone
=====================================

Release 1.0 handed off plain copies of ``constraints/*.sdc``. They source
``/opt/signoff/sdc.tcl`` and take their port delays from ``at_mean_arrival``,
which adds a ``-reference_pin`` once the tree is built, so they could be read
only where the sign-off command is installed.

``make handoff-sdcs`` now writes one SDC for each level, mode and corner from
the final netlist and the corner's parasitics (``scripts/handoff_sdc.py``).
A plain timing session finds the register nearest the mean arrival of each
clock, with macros and clock-driving cells left out as sign-off leaves them
out, and the file gives that register's early and late arrival as numbers.
Both are needed. With a reference pin the timer pairs ``-max`` with the late
arrival and ``-min`` with the early one, on inputs and outputs alike, and
``-clock_fall`` with the falling edge's arrival. A single mean would have
moved every budget by half the derate spread, 14.5 ps in the bank at SS.

The sign-off runs record port slacks only per endpoint (``sta.tsv``) and for
output ports (``output_setup`` and ``output_hold`` in ``report.json``), on
their own extraction, which holds 20.3 pF in the bank against 22.7 pF in the
set's SPEF. The bank's functional output setup at SS reads 104.43 ps there
and 100.78 ps with the set's SPEF, so those records can't be compared to
1 ps. ``make handoff-sdc-check`` therefore times the sign-off constraints
itself, with the sign-off procedures loaded and the set's parasitics. In
plain ``sta`` the procedures cannot tell the macros from registers, because
they find macros through the router's database, and at the top they took
another register::

    plain sta   clk_core func SS  u_query_unit.bank_tick[26]$_SDFF_PN0_/CLK     382.022 to 434.285 ps, 3678 registers
    sign-off    clk_core func SS  u_verdict_merge.tags[152]$_SDFFE_PN0P_/CLK   381.110 to 435.567 ps, 3670 registers

The check therefore times the sign-off constraints in ``openroad`` on the
sign-off run's own database (``layout/final.odb``), where the procedures
count the same 3,670 registers as the sign-off run, and times the hand-off
files in plain ``sta``. On release 1.0 every file passed, and each hand-off
slack equals the sign-off constraints' slack to the rounding of the written
arrivals:

.. list-table:: Worst port slack in ps, the same under both constraints
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Largest gap
   * - ``rlp_bank``
     - func
     - SS, TT, FF
     - 96.3, 165.7, 203.1
     - 100.8, 173.2, 213.0
     - 23.6, 16.2, 9.5
     - 85.8, 58.0, 41.2
     - 0.001
   * - ``rlp_bank``
     - shift
     - SS, TT, FF
     - 4236.3, 4305.7, 4343.1
     - 4240.8, 4313.2, 4353.0
     - 23.6, 16.2, 9.5
     - 85.8, 58.0, 41.2
     - 0.001
   * - ``ingham_rlp``
     - func
     - SS, TT, FF
     - 34.8, 136.9, 189.7
     - 89.6, 177.7, 221.3
     - 45.4, 25.4, 13.9
     - 162.3, 111.1, 81.1
     - 0.001
   * - ``ingham_rlp``
     - shift
     - SS, TT, FF
     - 352.5, 533.9, 635.6
     - 352.5, 533.9, 635.6
     - 43.0, 22.8, 12.5
     - 181.1, 129.5, 97.9
     - 0.001

A copy of ``constraints/rlp_bank.func.sdc`` put in place of
``rlp_bank_ss.func.sdc`` fails the check::

    MISS  .../rlp_bank/rlp_bank_ss.func.sdc: line 43 uses the sign-off procedures: source /opt/signoff/sdc.tcl
    MISS  .../rlp_bank/rlp_bank_ss.func.sdc: line 44 uses the sign-off procedures: set outside [at_mean_arrival clk_core]
    MISS  .../rlp_bank/rlp_bank_ss.func.sdc: error the SDC loaded the sign-off procedures
    MISS  .../rlp_bank/rlp_bank_ss.func.sdc: error clock clk_core is not propagated
    check_handoff_sdc: FAIL, 4 misses

The forwarded clock ``core_clk_out`` is a clock at its port, and the timer
times no path into its output delays under either set of constraints. Those
delays are compared by value only. The budget files leave out case analysis
and derates, so they are compared by their port delays, not by slack.

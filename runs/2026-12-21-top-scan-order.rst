Top scan chains behind the banks
================================

The first whole sign-off run of the routed top failed equivalence::

    fail macros: 16 of 803 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...

Each top chain ran from its scan input port through the top's share of
registers into the bank's ``scan_in`` pin. In the RTL that pin is wired to the
port, so in functional mode the netlist drove 16 bank pins from a register
where the RTL drove them from a port, and the pins of a hardened block are
compared as they stand.

The stitching now runs each chain from its port through the bank's own chain
first and then through the top's share to the ``scan_out`` port. The bank pins
keep the RTL's wiring, and only the scan outputs, which are not compared in
functional mode, are rewired. A first try that put the ring registers last
left a ring register driving ``scan_out[1]``, which the func constraints time
against clk_core, and missed setup by 12.1 ps. With the ring registers first
the port is driven from the core domain, as the bank chain's output is in the
RTL.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Equivalence
   * - chains into the banks
     - +5.9
     - +9.5
     - 16 bank pins differ
   * - behind the banks, ring registers last
     - -12.1
     - +7.8
     - not run
   * - behind the banks, ring registers first
     - +26.7
     - +5.1
     - passes

Setup and hold are from the route stage's own report with both corners
loaded. The scan shift simulation passes on all 16 chains (1,650 to 1,652
flops) and the floorplan check passes on the routed DEF.

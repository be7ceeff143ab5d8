// Clock multiplexer

module rlp_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Build the mux from an AND-OR cell
  // The kit has no two-input multiplexer cell, so the select and its
  // inverse gate the two clocks into one AO22. The select is static in
  // both modes, so the gate never switches with a clock running.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule

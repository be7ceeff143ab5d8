// Test-mode multiplexer

module rlp_test_mux (
  input  logic functional,
  input  logic test,
  input  logic select_test,
  output logic selected
);

  logic select_functional;

  // Build the mux from an AND-OR cell
  // A mux left to synthesis may gain a consensus term that joins both inputs
  // and that test_mode = 0 does not block, which would let a raw reset pin
  // reach the registers in functional mode.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(functional),
    .A2(select_functional),
    .B1(test),
    .B2(select_test),
    .Y (selected)
  );

endmodule

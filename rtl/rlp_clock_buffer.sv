// PLL output buffer

module rlp_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule

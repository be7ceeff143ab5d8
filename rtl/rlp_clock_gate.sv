// Clock gate

module rlp_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // Gate the clock with the kit's integrated clock gate
  // The cell latches enable OR test_enable while clk_in is low and passes
  // clk_in while the latch holds a one, so the output never glitches. The
  // test enable comes from scan_en, so every register behind the gate takes
  // each shift edge. The cell is instantiated here, so that simulation and
  // every netlist use its own model.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK (clk_in),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(clk_out)
  );

endmodule

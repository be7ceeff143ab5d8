// Map RAM

module rlp_sram_2048x39 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic gated_clock;

  // Clock the macro only in the cycles that access it
  rlp_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (chip_enable),
    .test_enable(test_enable),
    .clk_out    (gated_clock)
  );

  fakeram7_2048x39 u_macro (
    .clk    (gated_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

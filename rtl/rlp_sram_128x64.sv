// Token state register file

module rlp_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Clock each port only in the cycles that can access it
  // The read enable itself settles too late in the cycle for the gate, so
  // the read port is clocked on a wider enable that the bank forms early.
  rlp_clock_gate u_read_gate (
    .clk_in     (clk),
    .enable     (read_clock_enable),
    .test_enable(test_enable),
    .clk_out    (read_clock)
  );

  rlp_clock_gate u_write_gate (
    .clk_in     (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .clk_out    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

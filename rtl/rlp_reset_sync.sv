// Reset synchronizer

module rlp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Retime the assertion as well, so that the domain sees a reset that is synchronous on both edges
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], release_stage[1]};
  end

  // Take the pin in test mode, so that shifting never resets the chains
  rlp_test_mux u_test_mux (
    .functional (hold_stage[1]),
    .test       (rst_n),
    .select_test(test_mode),
    .selected   (rst_n_sync)
  );

endmodule

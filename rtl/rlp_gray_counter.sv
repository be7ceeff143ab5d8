// Gray-coded event counter

module rlp_gray_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] gray
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  // Keep the count and its Gray code in registers
  // Only the Gray register crosses, and it changes one bit per step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      gray <= '0;
    end else if (increment) begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule

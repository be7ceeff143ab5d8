// Gray-coded event counter

module rlp_gray_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        increment,
  output logic [15:0] gray
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  // Keep the count in a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (increment) begin
      count <= count_next;
    end
  end

  // Keep its Gray code in a register of its own
  // Only the Gray register crosses, and it changes one bit per step. The core
  // reset clears the count at once, but the Gray code follows it only while
  // the ring side's receivers are held in their crossing reset, so a reset
  // never changes several bits of a value that the ring side may still take.
  // Outside a core reset the code already equals the count's.
  always_ff @(posedge clk) begin
    if (increment) begin
      gray <= count_next ^ (count_next >> 1);
    end else if (!crossing_rst_n) begin
      gray <= count ^ (count >> 1);
    end
  end

endmodule

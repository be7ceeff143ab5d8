// Tick counter

module rlp_tick_counter (
  input  logic             clk,
  input  logic             rst_n,
  output logic [17:0]      tick,
  output logic [3:0][17:0] bank_tick
);

  logic [3:0]  prescale;
  logic [17:0] tick_following;

  // Count one tick every 16 cycles
  // The next value is formed a cycle ahead, which the 16-cycle spacing
  // of increments allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
      tick_following <= 18'd1;
    end else begin
      prescale <= prescale + 4'd1;
      tick_following <= tick + 18'd1;
      if (prescale == 4'd15) begin
        tick <= tick_following;
      end
    end
  end

  // Repeat the tick towards each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_tick <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_tick[bank] <= tick;
      end
    end
  end

endmodule

// PLL behavioural model

module rlp_pll (
  input  logic       ref_clk,
  input  logic       cfg_clk,
  input  logic [3:0] cfg_div,
  input  logic       cfg_enable,
  output logic       clk_out,
  output logic       lock
);

  localparam realtime LOCK_DELAY = 1000.0;
  localparam realtime POLL_STEP = 10.0;

  realtime reference_edge;
  realtime reference_period;
  realtime locked_for;
  logic [3:0] divider;
  logic enable;
  int unsigned changes;
  int unsigned changes_seen;
  logic running;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
    reference_edge = 0;
    reference_period = 0;
    locked_for = 0;
    divider = 4'd0;
    enable = 1'b0;
    changes = 0;
    changes_seen = 0;
  end

  // Measure the reference period
  always @(posedge ref_clk) begin
    if (reference_edge > 0) begin
      reference_period = $realtime - reference_edge;
    end
    reference_edge = $realtime;
  end

  // Sample the settings on the configuration clock
  always @(posedge cfg_clk) begin
    if (cfg_enable !== enable || cfg_div !== divider) begin
      enable <= cfg_enable;
      divider <= cfg_div;
      changes <= changes + 1;
    end
  end

  assign running = (enable === 1'b1) && (divider !== 4'd0) && (^divider !== 1'bx) && (reference_period > 0);

  // Count the lock delay
  // A change of setting drops lock at once and starts the count again.
  always begin
    #(POLL_STEP);
    if (changes != changes_seen || !running) begin
      lock = 1'b0;
      locked_for = 0;
      changes_seen = changes;
    end else if (locked_for < LOCK_DELAY) begin
      locked_for = locked_for + POLL_STEP;
    end else begin
      lock = 1'b1;
    end
  end

  // Run the output at the reference times the divider setting
  always begin
    if (running) begin
      #(reference_period / (2 * divider));
      clk_out = ~clk_out;
    end else begin
      clk_out = 1'b0;
      #(1.0);
    end
  end

endmodule

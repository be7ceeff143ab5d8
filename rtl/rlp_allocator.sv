// Limiter allocator

module rlp_allocator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            crossing_rst_n,
  input  logic            claim,
  input  logic            claim_failed,
  input  logic            release_valid,
  input  logic [1:0]      release_bank,
  output logic            claim_possible,
  output logic [1:0]      claim_bank,
  output logic [3:0][8:0] free_count,
  output logic [15:0]     claims_gray,
  output logic [15:0]     releases_gray,
  output logic [15:0]     claim_fails_gray
);

  logic [1:0] last_bank;
  logic [3:0] bank_free;
  logic       choice_possible;
  logic [1:0] choice_bank;
  logic       claim_seen;
  logic       release_seen;
  logic       claim_failed_seen;

  // Track free limiters per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        free_count[bank] <= 9'd256;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (claim && claim_bank == 2'(bank) && !(release_valid && release_bank == 2'(bank))) begin
          free_count[bank] <= free_count[bank] - 9'd1;
        end else if (release_valid && release_bank == 2'(bank) && !(claim && claim_bank == 2'(bank))) begin
          free_count[bank] <= free_count[bank] + 9'd1;
        end
      end
    end
  end

  // Remember the bank of the last claim
  // It starts at bank 3, so the first claim goes to bank 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (claim) begin
      last_bank <= claim_bank;
    end
  end

  // Pick the next bank with a free limiter
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_free[bank] = free_count[bank] != 9'd0;
    end
    choice_possible = |bank_free;
    choice_bank = last_bank;
    for (int offset = 4; offset >= 1; offset--) begin
      if (bank_free[2'(last_bank + offset)]) begin
        choice_bank = 2'(last_bank + offset);
      end
    end
  end

  // Register the choice
  // The event unit never decodes an event in the cycle right after a
  // claim or release, so the registered choice is always current.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_possible <= 1'b0;
      claim_bank <= 2'd0;
    end else begin
      claim_possible <= choice_possible;
      claim_bank <= choice_bank;
    end
  end

  // Count claims, releases and failed claims a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_seen <= 1'b0;
      release_seen <= 1'b0;
      claim_failed_seen <= 1'b0;
    end else begin
      claim_seen <= claim;
      release_seen <= release_valid;
      claim_failed_seen <= claim_failed;
    end
  end

  rlp_gray_counter u_claims_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .crossing_rst_n(crossing_rst_n),
    .increment(claim_seen),
    .gray     (claims_gray)
  );

  rlp_gray_counter u_releases_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .crossing_rst_n(crossing_rst_n),
    .increment(release_seen),
    .gray     (releases_gray)
  );

  rlp_gray_counter u_claim_fails_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .crossing_rst_n(crossing_rst_n),
    .increment(claim_failed_seen),
    .gray     (claim_fails_gray)
  );

endmodule

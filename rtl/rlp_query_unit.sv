// Query unit

module rlp_query_unit #(
  parameter int QUEUE_DEPTH = 16,
  parameter int BANK_LATENCY = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  input  logic [17:0]      tick,
  input  logic             query_valid,
  output logic             query_ready,
  input  logic [12:0]      query_qp,
  input  logic [13:0]      query_length,
  input  logic [8:0]       query_tag,
  output logic             map_read,
  output logic             map_macro,
  output logic [10:0]      map_address,
  input  logic [37:0]      map_word,
  output logic             tag_write,
  output logic [4:0]       tag_seq,
  output logic [8:0]       tag,
  input  logic             verdict_taken,
  output logic [3:0]       bank_valid,
  output logic [3:0][7:0]  bank_index,
  output logic [3:0][7:0]  bank_generation,
  output logic [3:0][13:0] bank_length,
  output logic [3:0][17:0] bank_tick,
  output logic [3:0][4:0]  bank_seq,
  input  logic [3:0]       bank_credit,
  output logic             unmapped_valid,
  output logic [4:0]       unmapped_seq
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam int UNMAPPED_STAGES = BANK_LATENCY + 2;

  logic        ready;
  logic        accept;
  logic [4:0]  next_seq;
  logic [5:0]  outstanding;
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [3:0]  credit_return;

  logic        input_valid;
  logic [12:0] input_qp;
  logic [13:0] input_length;
  logic [8:0]  input_tag;
  logic [17:0] input_tick;
  logic [4:0]  input_seq;

  logic        read_valid;
  logic        read_half;
  logic [13:0] read_length;
  logic [17:0] read_tick;
  logic [4:0]  read_seq;

  logic        entry_valid;
  logic [18:0] entry;
  logic [13:0] entry_length;
  logic [17:0] entry_tick;
  logic [4:0]  entry_seq;

  logic        entry_mapped;
  logic [1:0]  entry_bank;
  logic [3:0]  reservation_return;
  logic [3:0][CREDIT_BITS-1:0] credits_kept;
  logic [3:0][CREDIT_BITS-1:0] credits_taken;
  logic [5:0]  outstanding_up;
  logic        taken_seen;
  logic [5:0]  outstanding_down;
  logic        credits_left_idle;
  logic        credits_left_busy;
  logic        ready_idle;
  logic        ready_busy;

  logic [UNMAPPED_STAGES-1:0]      delay_valid;
  logic [UNMAPPED_STAGES-1:0][4:0] delay_seq;

  // Accept at the port
  // Ready is also held low by the domain reset, so nothing is taken in
  // the cycle in which the reset first reaches the registers.
  assign query_ready = ready & rst_n;
  assign accept = query_valid & query_ready;

  // Register the query at the notch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_qp <= '0;
      input_length <= '0;
      input_tag <= '0;
      input_tick <= '0;
      input_seq <= '0;
      next_seq <= '0;
    end else begin
      input_valid <= accept;
      input_qp <= query_qp;
      input_length <= query_length;
      input_tag <= query_tag;
      input_tick <= tick;
      input_seq <= next_seq;
      if (accept) begin
        next_seq <= next_seq + 5'd1;
      end
    end
  end

  // Read the query copy of the map
  assign map_read = input_valid;
  assign map_macro = input_qp[12];
  assign map_address = input_qp[11:1];

  // Store the tag in the reorder buffer
  assign tag_write = input_valid;
  assign tag_seq = input_seq;
  assign tag = input_tag;

  // Follow the map read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_length <= '0;
      read_tick <= '0;
      read_seq <= '0;
    end else begin
      read_valid <= input_valid;
      read_half <= input_qp[0];
      read_length <= input_length;
      read_tick <= input_tick;
      read_seq <= input_seq;
    end
  end

  // Register the map entry of the QP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
      entry_length <= '0;
      entry_tick <= '0;
      entry_seq <= '0;
    end else begin
      entry_valid <= read_valid;
      entry <= read_half ? map_word[37:19] : map_word[18:0];
      entry_length <= read_length;
      entry_tick <= read_tick;
      entry_seq <= read_seq;
    end
  end

  assign entry_mapped = entry[18];
  assign entry_bank = entry[17:16];

  // Send the query to its bank through one repeater stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_index <= '0;
      bank_generation <= '0;
      bank_length <= '0;
      bank_tick <= '0;
      bank_seq <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_valid[bank] <= entry_valid && entry_mapped && entry_bank == 2'(bank);
        bank_index[bank] <= entry[15:8];
        bank_generation[bank] <= entry[7:0];
        bank_length[bank] <= entry_length;
        bank_tick[bank] <= entry_tick;
        bank_seq[bank] <= entry_seq;
      end
    end
  end

  // Delay unmapped queries to the latency of a bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_seq <= '0;
    end else begin
      delay_valid[0] <= entry_valid && !entry_mapped;
      delay_seq[0] <= entry_seq;
      for (int stage = 1; stage < UNMAPPED_STAGES; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        delay_seq[stage] <= delay_seq[stage-1];
      end
    end
  end

  assign unmapped_valid = delay_valid[UNMAPPED_STAGES-1];
  assign unmapped_seq = delay_seq[UNMAPPED_STAGES-1];

  // Repeat the bank credits back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // Keep query credits for every bank
  // Each accepted query takes a credit from all four banks, because its
  // bank is not known until the map has been read. The three that it
  // does not use are given back once the entry is decoded.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      reservation_return[bank] = entry_valid && !(entry_mapped && entry_bank == 2'(bank));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credits_kept[bank] = credits[bank] + CREDIT_BITS'(reservation_return[bank]) + CREDIT_BITS'(credit_return[bank]);
      credits_taken[bank] = credits_kept[bank] - CREDIT_BITS'(1);
    end
  end

  // Apply the port's accept last
  // The sums that do not depend on the port are formed first, so the
  // late query_valid only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {4{CREDIT_BITS'(QUEUE_DEPTH)}};
    end else begin
      credits <= accept ? credits_taken : credits_kept;
    end
  end

  // Count queries whose verdict has not been taken
  // A taken verdict is counted a cycle late, which only delays the reuse
  // of its entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= verdict_taken;
    end
  end

  assign outstanding_up = outstanding + 6'd1;
  assign outstanding_down = outstanding - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accept && !taken_seen) begin
      outstanding <= outstanding_up;
    end else if (!accept && taken_seen) begin
      outstanding <= outstanding_down;
    end
  end

  // Decide ready for the next cycle
  // Increments that arrive in this cycle are left for the next one, so
  // the decision needs no adder.
  always_comb begin
    credits_left_idle = 1'b1;
    credits_left_busy = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (credits[bank] == '0) begin
        credits_left_idle = 1'b0;
      end
      if (credits[bank] <= CREDIT_BITS'(1)) begin
        credits_left_busy = 1'b0;
      end
    end
    ready_idle = init_done && credits_left_idle && outstanding < 6'd32;
    ready_busy = init_done && credits_left_busy && outstanding < 6'd31;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept ? ready_busy : ready_idle;
    end
  end

endmodule

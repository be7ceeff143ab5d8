// Token refill pipeline

module rlp_bank_pipe #(
  parameter logic MACRO = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        init_active,
  input  logic [6:0]  init_address,
  input  logic        issue_clock_enable,
  input  logic        issue_valid,
  input  logic [2:0]  issue_kind,
  input  logic [7:0]  issue_index,
  input  logic [7:0]  issue_generation,
  input  logic [17:0] issue_need,
  input  logic [17:0] issue_tick,
  input  logic [4:0]  issue_seq,
  input  logic        issue_fused,
  input  logic        issue_update_first,
  input  logic [15:0] issue_rate,
  input  logic [12:0] issue_qp,
  input  logic        issue_owner_ok,
  input  logic        issue_borrowed,
  input  logic [7:0]  issue_read_index,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        release_valid,
  output logic        release_push,
  output logic [7:0]  release_index,
  output logic        error,
  output logic        claim_valid,
  output logic [12:0] claim_qp,
  output logic [7:0]  claim_index,
  output logic [7:0]  claim_generation,
  output logic        verdict_valid,
  output logic [4:0]  verdict_seq,
  output logic        verdict_eligible,
  output logic [15:0] verdict_retry
);

  localparam logic [2:0] KIND_QUERY = 3'd0;
  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_CLAIM = 3'd2;
  localparam logic [2:0] KIND_RELEASE = 3'd3;
  localparam logic [2:0] KIND_REFRESH = 3'd4;

  localparam logic [21:0] BUCKET = 22'h3fffff;

  // Issued op
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [6:0]  s1_address;
  logic [7:0]  s1_generation;
  logic [17:0] s1_need;
  logic [17:0] s1_tick;
  logic [4:0]  s1_seq;
  logic        s1_fused;
  logic        s1_update_first;
  logic [15:0] s1_rate;
  logic [12:0] s1_qp;
  logic        s1_owner_ok;
  logic        s1_borrowed;

  // Current state and elapsed ticks
  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [6:0]  s2_address;
  logic [17:0] s2_need;
  logic [17:0] s2_tick;
  logic [4:0]  s2_seq;
  logic        s2_fused;
  logic        s2_update_first;
  logic [15:0] s2_rate;
  logic [12:0] s2_qp;
  logic        s2_owner_ok;
  logic [15:0] s2_state_rate;
  logic [17:0] s2_state_last;
  logic [7:0]  s2_state_generation;
  logic [21:0] s2_tokens;
  logic [17:0] s2_elapsed;
  logic        s2_generation_match;

  // Refill partial products
  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic [6:0]  s3_address;
  logic [17:0] s3_need;
  logic [4:0]  s3_seq;
  logic [12:0] s3_qp;
  logic        s3_write;
  logic        s3_stale;
  logic [15:0] s3_next_rate;
  logic [17:0] s3_next_last;
  logic [7:0]  s3_next_generation;
  logic [21:0] s3_tokens;
  logic [23:0] s3_product_high;
  logic [24:0] s3_product_low;
  logic [5:0]  s3_mantissa;
  logic [3:0]  s3_exponent;
  logic        s3_rate_zero;

  // Refill terms formed ahead of the loop
  logic        s4_valid;
  logic [2:0]  s4_kind;
  logic [6:0]  s4_address;
  logic [4:0]  s4_seq;
  logic [12:0] s4_qp;
  logic        s4_write;
  logic        s4_stale;
  logic [15:0] s4_next_rate;
  logic [17:0] s4_next_last;
  logic [7:0]  s4_next_generation;
  logic [21:0] s4_tokens;
  logic        s4_forward;
  logic        s4_overflow;
  logic [21:0] s4_headroom;
  logic        s4_covered;
  logic [17:0] s4_shortfall;
  logic [21:0] s4_refill;
  logic [23:0] s4_surplus;
  logic [21:0] s4_full_debit;
  logic [16:0] s4_reciprocal;
  logic [3:0]  s4_exponent;
  logic        s4_rate_zero;

  // Tokens after refill and debit
  logic        s5_valid;
  logic [2:0]  s5_kind;
  logic [6:0]  s5_address;
  logic [4:0]  s5_seq;
  logic [12:0] s5_qp;
  logic        s5_write;
  logic [15:0] s5_next_rate;
  logic [17:0] s5_next_last;
  logic [7:0]  s5_next_generation;
  logic [21:0] s5_tokens;
  logic        s5_eligible;
  logic [17:0] s5_deficit;
  logic [16:0] s5_reciprocal;
  logic [3:0]  s5_exponent;
  logic        s5_rate_zero;

  // Retry partial products and the written word
  logic        s6_verdict;
  logic [4:0]  s6_seq;
  logic        s6_eligible;
  logic [25:0] s6_product_high;
  logic [31:0] s6_product_low;
  logic [3:0]  s6_exponent;
  logic        s6_rate_zero;
  logic        s6_write;
  logic [6:0]  s6_address;
  logic [15:0] s6_next_rate;
  logic [17:0] s6_next_last;
  logic [7:0]  s6_next_generation;
  logic [21:0] s6_tokens;

  // Clock each stage's data on the valid of the stage ahead
  // Stage 1 takes the bank's early enable (an op or a refresh waiting)
  // instead, because issue_valid settles too late for the gate's latch.
  logic [6:1] stage_enable;
  logic [6:1] stage_clock;

  assign stage_enable[1] = !reset_n || issue_clock_enable;
  assign stage_enable[2] = !reset_n || s1_valid;
  assign stage_enable[3] = !reset_n || s2_valid;
  assign stage_enable[4] = !reset_n || s3_valid;
  assign stage_enable[5] = !reset_n || s4_valid;
  assign stage_enable[6] = !reset_n || s5_valid;

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    rlp_clock_gate u_gate (
      .clk_in     (clk),
      .enable     (stage_enable[stage]),
      .test_enable(test_enable),
      .clk_out    (stage_clock[stage])
    );
  end

  // Read the token word at issue
  assign read_enable = issue_valid;
  assign read_address = issue_read_index[7:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_kind  <= '0;
    end else begin
      s1_valid <= issue_valid;
      s1_kind  <= issue_kind;
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    if (!reset_n) begin
      s1_address    <= '0;
      s1_generation <= '0;
      s1_need       <= '0;
      s1_tick       <= '0;
      s1_seq        <= '0;
      s1_fused      <= 1'b0;
      s1_update_first <= 1'b0;
      s1_rate       <= '0;
      s1_qp         <= '0;
      s1_owner_ok   <= 1'b0;
      s1_borrowed   <= 1'b0;
    end else begin
      s1_address    <= issue_index[7:1];
      s1_generation <= issue_generation;
      s1_need       <= issue_need;
      s1_tick       <= issue_tick;
      s1_seq        <= issue_seq;
      s1_fused      <= issue_fused;
      s1_update_first <= issue_update_first;
      s1_rate       <= issue_rate;
      s1_qp         <= issue_qp;
      s1_owner_ok   <= issue_owner_ok;
      s1_borrowed   <= issue_borrowed;
    end
  end

  // Next state of the op in stage 2, for forwarding and write-back
  logic        s2_positive;
  logic        s2_write;
  logic [15:0] s2_next_rate;
  logic [17:0] s2_next_last;
  logic [7:0]  s2_next_generation;

  assign s2_positive = !s2_elapsed[17] && (s2_elapsed != '0);

  always_comb begin
    case (s2_kind)
      KIND_QUERY:   s2_write = s2_valid && s2_generation_match;
      KIND_UPDATE:  s2_write = s2_valid && s2_generation_match;
      KIND_CLAIM:   s2_write = s2_valid;
      KIND_RELEASE: s2_write = s2_valid && s2_generation_match && s2_owner_ok;
      default:      s2_write = s2_valid && s2_positive;
    endcase
  end

  always_comb begin
    s2_next_rate = s2_state_rate;
    s2_next_last = s2_state_last;
    s2_next_generation = s2_state_generation;
    case (s2_kind)
      KIND_QUERY: begin
        if (s2_fused) begin
          s2_next_rate = s2_rate;
        end
        if (s2_positive) begin
          s2_next_last = s2_tick;
        end
      end
      KIND_UPDATE: begin
        s2_next_rate = s2_rate;
        if (s2_positive) begin
          s2_next_last = s2_tick;
        end
      end
      KIND_CLAIM: begin
        s2_next_rate = s2_rate;
        s2_next_last = s2_tick;
        s2_next_generation = s2_state_generation + 1'b1;
      end
      KIND_RELEASE: begin
        s2_next_generation = s2_state_generation + 1'b1;
      end
      default: begin
        if (s2_positive) begin
          s2_next_last = s2_tick;
        end
      end
    endcase
  end

  // Select the newest state among the read word and the ops ahead on the same limiter
  logic [15:0] current_rate;
  logic [17:0] current_last;
  logic [7:0]  current_generation;
  logic [21:0] current_tokens;
  logic [17:0] older_last;

  always_comb begin
    older_last = read_data[55:38];
    if (s6_write && s6_address == s1_address) begin
      older_last = s6_next_last;
    end
    if (s5_write && s5_address == s1_address) begin
      older_last = s5_next_last;
    end
    if (s4_write && s4_address == s1_address) begin
      older_last = s4_next_last;
    end
    if (s3_write && s3_address == s1_address) begin
      older_last = s3_next_last;
    end
  end

  // Form the elapsed ticks for each possible last refill in parallel, then select
  logic        s1_follows;
  logic        follows_tick;
  logic [17:0] elapsed_after_tick;
  logic [17:0] elapsed_after_last;
  logic [17:0] elapsed_after_older;
  logic [17:0] current_elapsed;

  assign s1_follows = s2_write && (s2_address == s1_address);
  assign follows_tick = (s2_kind == KIND_CLAIM) || (s2_kind != KIND_RELEASE && s2_positive);
  assign elapsed_after_tick = s1_tick - s2_tick;
  assign elapsed_after_last = s1_tick - s2_state_last;
  assign elapsed_after_older = s1_tick - older_last;

  always_comb begin
    if (!s1_follows) begin
      current_elapsed = elapsed_after_older;
    end else if (follows_tick) begin
      current_elapsed = elapsed_after_tick;
    end else begin
      current_elapsed = elapsed_after_last;
    end
  end

  always_comb begin
    current_rate = read_data[15:0];
    current_tokens = read_data[37:16];
    current_generation = read_data[63:56];
    if (s6_write && s6_address == s1_address) begin
      current_rate = s6_next_rate;
      current_generation = s6_next_generation;
      current_tokens = s6_tokens;
    end
    if (s5_write && s5_address == s1_address) begin
      current_rate = s5_next_rate;
      current_generation = s5_next_generation;
      current_tokens = s5_tokens;
    end
    if (s4_write && s4_address == s1_address) begin
      current_rate = s4_next_rate;
      current_generation = s4_next_generation;
    end
    if (s3_write && s3_address == s1_address) begin
      current_rate = s3_next_rate;
      current_generation = s3_next_generation;
    end
    if (s1_follows) begin
      current_rate = s2_next_rate;
      current_generation = s2_next_generation;
    end
  end

  assign current_last = s1_follows ? s2_next_last : older_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_kind  <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_kind  <= s1_kind;
    end
  end

  // A query whose read was lent to a refresh check relies on the query ahead. When that one does not
  // write it was stale, so this one is stale too and must not trust the lent word.
  always_ff @(posedge stage_clock[2]) begin
    if (!reset_n) begin
      s2_address          <= '0;
      s2_need             <= '0;
      s2_tick             <= '0;
      s2_seq              <= '0;
      s2_fused            <= 1'b0;
      s2_update_first     <= 1'b0;
      s2_rate             <= '0;
      s2_qp               <= '0;
      s2_owner_ok         <= 1'b0;
      s2_state_rate       <= '0;
      s2_state_last       <= '0;
      s2_state_generation <= '0;
      s2_tokens           <= '0;
      s2_elapsed          <= '0;
      s2_generation_match <= 1'b0;
    end else begin
      s2_address          <= s1_address;
      s2_need             <= s1_need;
      s2_tick             <= s1_tick;
      s2_seq              <= s1_seq;
      s2_fused            <= s1_fused;
      s2_update_first     <= s1_update_first;
      s2_rate             <= s1_rate;
      s2_qp               <= s1_qp;
      s2_owner_ok         <= s1_owner_ok;
      s2_state_rate       <= current_rate;
      s2_state_last       <= current_last;
      s2_state_generation <= current_generation;
      s2_tokens           <= current_tokens;
      s2_elapsed          <= current_elapsed;
      s2_generation_match <= (s1_generation == current_generation) && !(s1_borrowed && !s1_follows);
    end
  end

  // Report the outcome of a release to the free list
  assign release_valid = s2_valid && (s2_kind == KIND_RELEASE);
  assign release_push = s2_generation_match && s2_owner_ok;
  assign release_index = {s2_address, MACRO};

  // Flag stale updates and releases, and releases by a QP that is not the owner
  always_comb begin
    case (s2_kind)
      KIND_QUERY:   error = s2_valid && s2_fused && !s2_generation_match;
      KIND_UPDATE:  error = s2_valid && !s2_generation_match;
      KIND_RELEASE: error = s2_valid && !(s2_generation_match && s2_owner_ok);
      default:      error = 1'b0;
    endcase
  end

  // Choose the ticks to refill over
  logic [16:0] refill_ticks;

  always_comb begin
    case (s2_kind)
      KIND_QUERY:   refill_ticks = s2_positive ? s2_elapsed[16:0] : '0;
      KIND_UPDATE:  refill_ticks = s2_positive ? s2_elapsed[16:0] : '0;
      KIND_REFRESH: refill_ticks = s2_positive ? s2_elapsed[16:0] : '0;
      default:      refill_ticks = '0;
    endcase
  end

  // Choose the rate of the retry
  // The refill always runs at the stored rate. A query fused with an update
  // stamped after it takes effect after the update, so its retry is formed at
  // the update's rate.
  logic [15:0] retry_rate;

  assign retry_rate = s2_update_first ? s2_rate : s2_state_rate;

  // Normalize the rate for the reciprocal table
  logic [3:0]  rate_exponent;
  logic [15:0] rate_normalized;

  always_comb begin
    rate_exponent = '0;
    for (int i = 0; i < 16; i++) begin
      if (retry_rate[i]) begin
        rate_exponent = 4'(i);
      end
    end
  end

  assign rate_normalized = retry_rate << (4'd15 - rate_exponent);

  // Take the tokens of an op three ahead that has just finished
  logic [21:0] s2_tokens_forwarded;

  assign s2_tokens_forwarded = (s5_write && s5_address == s2_address) ? s5_tokens : s2_tokens;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_kind  <= '0;
      s3_write <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_kind  <= s2_kind;
      s3_write <= s2_write;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (!reset_n) begin
      s3_address         <= '0;
      s3_need            <= '0;
      s3_seq             <= '0;
      s3_qp              <= '0;
      s3_stale           <= 1'b0;
      s3_next_rate       <= '0;
      s3_next_last       <= '0;
      s3_next_generation <= '0;
      s3_tokens          <= '0;
      s3_product_high    <= '0;
      s3_product_low     <= '0;
      s3_mantissa        <= '0;
      s3_exponent        <= '0;
      s3_rate_zero       <= 1'b0;
    end else begin
      s3_address         <= s2_address;
      s3_need            <= (s2_kind == KIND_QUERY) ? s2_need : '0;
      s3_seq             <= s2_seq;
      s3_qp              <= s2_qp;
      s3_stale           <= !s2_generation_match;
      s3_next_rate       <= s2_next_rate;
      s3_next_last       <= s2_next_last;
      s3_next_generation <= s2_next_generation;
      s3_tokens          <= s2_tokens_forwarded;
      s3_product_high    <= s2_state_rate * refill_ticks[16:9];
      s3_product_low     <= s2_state_rate * refill_ticks[8:0];
      s3_mantissa        <= rate_normalized[14:9];
      s3_exponent        <= rate_exponent;
      s3_rate_zero       <= (retry_rate == '0);
    end
  end

  // Form the refill, the shortfall and the headroom from the full product
  logic [32:0]        refill;
  logic signed [34:0] need_minus_refill;
  logic signed [34:0] bucket_minus_refill;
  logic [16:0]        reciprocal;
  logic [21:0]        s3_tokens_forwarded;

  assign refill = {s3_product_high, 9'd0} + 33'(s3_product_low);
  assign need_minus_refill = $signed({17'd0, s3_need}) - $signed({2'd0, refill});
  assign bucket_minus_refill = $signed({13'd0, BUCKET}) - $signed({2'd0, refill});

  rlp_bank_reciprocal u_reciprocal (
    .mantissa  (s3_mantissa),
    .reciprocal(reciprocal)
  );

  assign s3_tokens_forwarded = (s5_write && s5_address == s3_address) ? s5_tokens : s3_tokens;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_kind  <= '0;
      s4_write <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_kind  <= s3_kind;
      s4_write <= s3_write;
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (!reset_n) begin
      s4_address         <= '0;
      s4_seq             <= '0;
      s4_qp              <= '0;
      s4_stale           <= 1'b0;
      s4_next_rate       <= '0;
      s4_next_last       <= '0;
      s4_next_generation <= '0;
      s4_tokens          <= '0;
      s4_forward         <= 1'b0;
      s4_overflow        <= 1'b0;
      s4_headroom        <= '0;
      s4_covered         <= 1'b0;
      s4_shortfall       <= '0;
      s4_refill          <= '0;
      s4_surplus         <= '0;
      s4_full_debit      <= '0;
      s4_reciprocal      <= '0;
      s4_exponent        <= '0;
      s4_rate_zero       <= 1'b0;
    end else begin
      s4_address         <= s3_address;
      s4_seq             <= s3_seq;
      s4_qp              <= s3_qp;
      s4_stale           <= s3_stale;
      s4_next_rate       <= s3_next_rate;
      s4_next_last       <= s3_next_last;
      s4_next_generation <= s3_next_generation;
      s4_tokens          <= s3_tokens_forwarded;
      s4_forward         <= s4_write && (s4_address == s3_address);
      s4_overflow        <= bucket_minus_refill[34];
      s4_headroom        <= bucket_minus_refill[21:0];
      s4_covered         <= need_minus_refill[34] || (need_minus_refill == '0);
      s4_shortfall       <= need_minus_refill[17:0];
      s4_refill          <= refill[21:0];
      s4_surplus         <= 24'(refill[21:0]) - 24'(s3_need);
      s4_full_debit      <= BUCKET - 22'(s3_need);
      s4_reciprocal      <= reciprocal;
      s4_exponent        <= s3_exponent;
      s4_rate_zero       <= s3_rate_zero;
    end
  end

  // Close the token loop on the op one ahead
  // Ops on one limiter pass through here on consecutive cycles, so the loop holds only one add,
  // the compares and a select. Everything else is formed a stage earlier.
  logic [21:0] tokens;
  logic        saturated;
  logic        enough;
  logic [22:0] tokens_refilled;
  logic [23:0] tokens_debited;
  logic [21:0] tokens_next;

  assign tokens = s4_forward ? s5_tokens : s4_tokens;
  assign saturated = s4_overflow || (tokens > s4_headroom);
  assign enough = s4_covered || (tokens >= 22'(s4_shortfall));
  assign tokens_refilled = 23'(tokens) + 23'(s4_refill);
  assign tokens_debited = 24'(tokens) + s4_surplus;

  always_comb begin
    if (s4_kind == KIND_CLAIM) begin
      tokens_next = '0;
    end else if (saturated) begin
      tokens_next = s4_full_debit;
    end else if (enough) begin
      tokens_next = tokens_debited[21:0];
    end else begin
      tokens_next = tokens_refilled[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      s5_kind  <= '0;
      s5_write <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_kind  <= s4_kind;
      s5_write <= s4_write;
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    if (!reset_n) begin
      s5_address         <= '0;
      s5_seq             <= '0;
      s5_qp              <= '0;
      s5_next_rate       <= '0;
      s5_next_last       <= '0;
      s5_next_generation <= '0;
      s5_tokens          <= '0;
      s5_eligible        <= 1'b0;
      s5_deficit         <= '0;
      s5_reciprocal      <= '0;
      s5_exponent        <= '0;
      s5_rate_zero       <= 1'b0;
    end else begin
      s5_address         <= s4_address;
      s5_seq             <= s4_seq;
      s5_qp              <= s4_qp;
      s5_next_rate       <= s4_next_rate;
      s5_next_last       <= s4_next_last;
      s5_next_generation <= s4_next_generation;
      s5_tokens          <= s4_write ? tokens_next : tokens;
      s5_eligible        <= s4_stale || saturated || enough;
      s5_deficit         <= s4_shortfall - tokens[17:0];
      s5_reciprocal      <= s4_reciprocal;
      s5_exponent        <= s4_exponent;
      s5_rate_zero       <= s4_rate_zero;
    end
  end

  // Write back, or clear the word during initialization
  assign write_enable = init_active || s5_write;
  assign write_address = init_active ? init_address : s5_address;
  assign write_data = init_active ? '0 : {s5_next_generation, s5_next_last, s5_tokens, s5_next_rate};

  // Return the claim result
  assign claim_valid = s5_valid && (s5_kind == KIND_CLAIM);
  assign claim_qp = s5_qp;
  assign claim_index = {s5_address, MACRO};
  assign claim_generation = s5_next_generation;

  // Multiply the deficit by the reciprocal, adding one unit of the result so that the floor rounds up
  logic [31:0] retry_unit;

  assign retry_unit = 32'd1 << (5'd16 + 5'(s5_exponent));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_verdict <= 1'b0;
      s6_write   <= 1'b0;
    end else begin
      s6_verdict <= s5_valid && (s5_kind == KIND_QUERY);
      s6_write   <= s5_write;
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    if (!reset_n) begin
      s6_seq             <= '0;
      s6_eligible        <= 1'b0;
      s6_product_high    <= '0;
      s6_product_low     <= '0;
      s6_exponent        <= '0;
      s6_rate_zero       <= 1'b0;
      s6_address         <= '0;
      s6_next_rate       <= '0;
      s6_next_last       <= '0;
      s6_next_generation <= '0;
      s6_tokens          <= '0;
    end else begin
      s6_seq             <= s5_seq;
      s6_eligible        <= s5_eligible;
      s6_product_high    <= s5_deficit * s5_reciprocal[16:9];
      s6_product_low     <= 32'(s5_deficit * s5_reciprocal[8:0]) + retry_unit;
      s6_exponent        <= s5_exponent;
      s6_rate_zero       <= s5_rate_zero;
      s6_address         <= s5_address;
      s6_next_rate       <= s5_next_rate;
      s6_next_last       <= s5_next_last;
      s6_next_generation <= s5_next_generation;
      s6_tokens          <= s5_tokens;
    end
  end

  // Scale the retry and saturate it
  logic [34:0] retry_sum;
  logic [15:0] retry_quotient;
  logic        retry_overflow;

  assign retry_sum = {s6_product_high, 9'd0} + 35'(s6_product_low);
  assign retry_quotient = 16'(retry_sum >> (6'd16 + 6'(s6_exponent)));

  always_comb begin
    case (s6_exponent)
      4'd0:    retry_overflow = |retry_sum[34:32];
      4'd1:    retry_overflow = |retry_sum[34:33];
      4'd2:    retry_overflow = retry_sum[34];
      default: retry_overflow = 1'b0;
    endcase
  end

  assign verdict_valid = s6_verdict;
  assign verdict_seq = s6_seq;
  assign verdict_eligible = s6_eligible;
  assign verdict_retry = s6_eligible ? '0 : (s6_rate_zero || retry_overflow) ? 16'hffff : retry_quotient;

endmodule

// Bank issue arbiter

module rlp_bank_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [17:0] tick,
  input  logic        query_valid,
  input  logic [7:0]  query_index,
  input  logic [7:0]  query_generation,
  input  logic [13:0] query_length,
  input  logic [17:0] query_tick,
  input  logic [4:0]  query_seq,
  output logic        query_pop,
  input  logic        control_valid,
  input  logic [1:0]  control_op,
  input  logic [7:0]  control_index,
  input  logic [7:0]  control_generation,
  input  logic [15:0] control_rate,
  input  logic [12:0] control_qp,
  input  logic [17:0] control_tick,
  output logic        control_pop,
  input  logic        claim_ready,
  input  logic        claim_empty,
  input  logic [7:0]  claim_index,
  output logic        claim_pop,
  output logic        claim_drop,
  input  logic        release_checked,
  input  logic        release_owner_ok,
  output logic        release_issue,
  input  logic [17:0] read_last [2],
  output logic [7:0]  read_index [2],
  output logic [1:0]  issue_borrowed,
  output logic [1:0]  issue_valid,
  output logic [2:0]  issue_kind [2],
  output logic [7:0]  issue_index [2],
  output logic [7:0]  issue_generation [2],
  output logic [17:0] issue_need [2],
  output logic [17:0] issue_tick [2],
  output logic [4:0]  issue_seq [2],
  output logic [1:0]  issue_fused,
  output logic [1:0]  issue_update_first,
  output logic [15:0] issue_rate [2],
  output logic [12:0] issue_qp [2],
  output logic [1:0]  issue_owner_ok,
  output logic        refresh_waiting
);

  localparam logic [1:0] OP_CLAIM = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  localparam logic [2:0] KIND_QUERY = 3'd0;
  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_CLAIM = 3'd2;
  localparam logic [2:0] KIND_RELEASE = 3'd3;
  localparam logic [2:0] KIND_REFRESH = 3'd4;

  localparam logic [3:0] WAIT_LIMIT = 4'd8;
  localparam logic [17:0] REFRESH_SLACK = 18'd4096;

  // Refresh one limiter each time the tick passes a multiple of 256
  // Each limiter is then visited once every 2**16 ticks. A refresh op refills
  // its limiter up to 4,096 ticks before the current tick, which keeps the last
  // refill behind the tick of every op still in flight, also at one tick a cycle.
  logic       refresh_phase;
  logic       refresh_pending;
  logic       refresh_required;
  logic       refresh_checking;
  logic       refresh_check_due;
  logic [7:0] refresh_index;
  logic       refresh_issue;
  logic       borrow;
  logic [17:0] refresh_elapsed;

  // A borrowed read that shows fewer than 2**15 ticks since the last refill skips the op
  // The limiter is then still within 2**15 + 2**16 ticks at its next visit.
  assign refresh_elapsed = tick - read_last[refresh_index[0]];
  assign refresh_check_due = !refresh_elapsed[17] && (refresh_elapsed[16:15] != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_phase    <= 1'b0;
      refresh_pending  <= 1'b0;
      refresh_required <= 1'b0;
      refresh_checking <= 1'b0;
      refresh_index    <= '0;
    end else if (enable) begin
      refresh_phase    <= tick[8];
      refresh_checking <= borrow;
      if (refresh_issue || (refresh_checking && !refresh_check_due)) begin
        refresh_pending  <= 1'b0;
        refresh_required <= 1'b0;
        refresh_index    <= refresh_index + 1'b1;
      end else if (refresh_checking) begin
        refresh_required <= 1'b1;
      end else if (refresh_phase != tick[8]) begin
        refresh_pending <= 1'b1;
      end
    end
  end

  // Decide whether the control op at the head can start
  logic control_ready;

  always_comb begin
    case (control_op)
      OP_CLAIM:   control_ready = claim_ready;
      OP_RELEASE: control_ready = release_checked;
      default:    control_ready = 1'b1;
    endcase
  end

  // Pick the candidate for the control lane, refresh first
  logic       candidate_valid;
  logic       candidate_is_control;
  logic [2:0] candidate_kind;
  logic [7:0] candidate_index;
  logic       candidate_macro;

  always_comb begin
    candidate_is_control = !refresh_pending;
    candidate_valid = (refresh_pending && !refresh_checking) || (!refresh_pending && control_valid && control_ready && !(control_op == OP_CLAIM && claim_empty));
    case (control_op)
      OP_CLAIM:   candidate_kind = KIND_CLAIM;
      OP_RELEASE: candidate_kind = KIND_RELEASE;
      default:    candidate_kind = KIND_UPDATE;
    endcase
    candidate_index = (control_op == OP_CLAIM) ? claim_index : control_index;
    if (refresh_pending) begin
      candidate_kind = KIND_REFRESH;
      candidate_index = refresh_index;
    end
    candidate_macro = candidate_index[0];
  end

  // Fuse a rate update into a query on the same limiter
  // The fused op refills at the old rate to the later of the two ticks, so an
  // update stamped after the query takes effect first, as it would issued
  // alone ahead of it, and the query's retry is then formed at the new rate.
  // Updates behind a query queue that is backed up across a tick boundary are
  // then still fused instead of each taking a slot.
  logic [17:0] tick_difference;
  logic        update_later;
  logic        fusable;

  assign tick_difference = query_tick - control_tick;
  assign update_later = tick_difference[17];
  assign fusable = query_valid && control_valid && (control_op == OP_UPDATE)
                && (control_index == query_index) && (control_generation == query_generation);

  // Let a control op that has waited long enough take the query slot
  logic [3:0] wait_count;
  logic       steal;
  logic       query_issue;
  logic       fuse;
  logic       candidate_issue;
  logic       candidate_blocked;

  assign steal = candidate_valid && !(candidate_is_control && fusable) && query_valid
              && (candidate_macro == query_index[0]) && (wait_count == WAIT_LIMIT);
  assign query_issue = enable && query_valid && !steal;
  assign fuse = query_issue && fusable;
  assign candidate_blocked = query_valid && !steal && (candidate_macro == query_index[0]);
  assign candidate_issue = enable && candidate_valid && !(candidate_is_control && fuse) && !candidate_blocked;

  // Borrow the read port of a query that takes its whole state from the query ahead
  // This checks a refresh without a slot of its own, so a stream on one limiter never loses a verdict to it.
  logic [1:0] previous_query;
  logic [7:0] previous_index [2];
  logic [7:0] previous_generation [2];
  logic       query_macro;

  assign query_macro = query_index[0];
  assign borrow = enable && refresh_pending && !refresh_required && !refresh_checking && candidate_blocked
               && query_issue && previous_query[query_macro]
               && (previous_index[query_macro] == query_index)
               && (previous_generation[query_macro] == query_generation);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_query <= '0;
      for (int m = 0; m < 2; m++) begin
        previous_index[m]      <= '0;
        previous_generation[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        previous_query[m]      <= query_issue && (query_macro == 1'(m));
        previous_index[m]      <= query_index;
        previous_generation[m] <= query_generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else if (candidate_issue || (candidate_is_control && fuse) || borrow || !candidate_valid) begin
      wait_count <= '0;
    end else if (enable && wait_count != WAIT_LIMIT) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Drop a claim on an empty list
  assign claim_drop = enable && !refresh_pending && control_valid && (control_op == OP_CLAIM) && claim_ready && claim_empty;

  assign refresh_issue = candidate_issue && !candidate_is_control;
  assign query_pop = query_issue;
  assign control_pop = fuse || claim_drop || (candidate_issue && candidate_is_control);
  assign claim_pop = candidate_issue && candidate_is_control && (control_op == OP_CLAIM);
  assign release_issue = candidate_issue && candidate_is_control && (control_op == OP_RELEASE);

  // Route the query and the control op to their pipelines
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      issue_valid[m] = 1'b0;
      issue_kind[m] = KIND_QUERY;
      issue_index[m] = query_index;
      issue_generation[m] = query_generation;
      issue_need[m] = {query_length, 4'd0};
      issue_tick[m] = (fuse && update_later) ? control_tick : query_tick;
      issue_seq[m] = query_seq;
      issue_fused[m] = fuse;
      issue_update_first[m] = fuse && update_later;
      issue_rate[m] = control_rate;
      issue_qp[m] = control_qp;
      issue_owner_ok[m] = release_owner_ok;
      issue_borrowed[m] = borrow && (query_macro == 1'(m));
      if (candidate_issue && candidate_macro == 1'(m)) begin
        issue_valid[m] = 1'b1;
        issue_kind[m] = candidate_kind;
        issue_index[m] = candidate_index;
        issue_generation[m] = control_generation;
        issue_need[m] = '0;
        issue_tick[m] = candidate_is_control ? control_tick : tick - REFRESH_SLACK;
        issue_fused[m] = 1'b0;
        issue_update_first[m] = 1'b0;
      end
      if (query_issue && query_index[0] == 1'(m)) begin
        issue_valid[m] = 1'b1;
      end
      read_index[m] = issue_borrowed[m] ? refresh_index : issue_index[m];
    end
  end

  // Tell the bank that a refresh may take a read
  assign refresh_waiting = refresh_pending;

endmodule

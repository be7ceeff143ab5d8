// Event unit

module rlp_event_unit #(
  parameter int QUEUE_DEPTH = 16,
  parameter int EVENT_DEPTH = 8,
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  input  logic [17:0]      tick,
  input  logic [15:0]      line_rate,
  input  logic             event_valid,
  output logic             event_ready,
  input  logic [12:0]      event_qp,
  input  logic [18:0]      event_rate,
  output logic             map_read,
  output logic             map_macro,
  output logic [10:0]      map_address,
  input  logic [37:0]      map_word,
  output logic             map_write,
  output logic             map_write_macro,
  output logic [10:0]      map_write_address,
  output logic [37:0]      map_write_data,
  input  logic             claim_possible,
  input  logic [1:0]       claim_bank,
  output logic             claim,
  output logic             claim_failed,
  output logic             release_valid,
  output logic [1:0]       release_bank,
  output logic [3:0]       bank_valid,
  output logic [3:0][1:0]  bank_op,
  output logic [3:0][7:0]  bank_index,
  output logic [3:0][7:0]  bank_generation,
  output logic [3:0][15:0] bank_rate,
  output logic [3:0][12:0] bank_qp,
  output logic [3:0][17:0] bank_tick,
  input  logic [3:0]       bank_credit,
  input  logic [3:0]       result_valid,
  input  logic [3:0][12:0] result_qp,
  input  logic [3:0][7:0]  result_index,
  input  logic [3:0][7:0]  result_generation
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam int POINTER_BITS = $clog2(EVENT_DEPTH);

  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [1:0] OP_CLAIM = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  // Port and queue
  logic                    ready;
  logic                    accept;
  logic [POINTER_BITS:0]   used;
  logic                    ready_idle;
  logic                    ready_busy;
  logic                    input_valid;
  logic [12:0]             input_qp;
  logic [18:0]             input_rate;
  logic [17:0]             input_tick;
  logic [EVENT_DEPTH-1:0][12:0] queue_qp;
  logic [EVENT_DEPTH-1:0][18:0] queue_rate;
  logic [EVENT_DEPTH-1:0][17:0] queue_tick;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    head_valid;
  logic [12:0]             head_qp;
  logic                    launch;

  // Lookup stage
  logic              lookup_valid;
  logic [12:0]       lookup_qp;
  logic [18:0]       lookup_rate;
  logic [17:0]       lookup_tick;
  logic [SLOTS-1:0]  lookup_hit;
  logic              lookup_same_word;

  // Fetch stage
  logic              fetch_valid;
  logic [12:0]       fetch_qp;
  logic [15:0]       fetch_rate;
  logic [17:0]       fetch_tick;
  logic [SLOTS-1:0]  fetch_hit;
  logic              fetch_same_word;
  logic              fetch_at_line;

  // Decode stage and its waiting register
  logic              decode_valid;
  logic [12:0]       decode_qp;
  logic [15:0]       decode_rate;
  logic [17:0]       decode_tick;
  logic [SLOTS-1:0]  decode_hit;
  logic              decode_hit_any;
  logic              decode_at_line;
  logic [37:0]       decode_word;
  logic              waiting_valid;
  logic [12:0]       waiting_qp;
  logic [15:0]       waiting_rate;
  logic [17:0]       waiting_tick;
  logic [SLOTS-1:0]  waiting_hit;
  logic              waiting_same_word;
  logic              waiting_at_line;
  logic [37:0]       waiting_word;

  // In-flight table
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][11:0]  slot_word;
  logic [SLOTS-1:0][18:0]  slot_low;
  logic [SLOTS-1:0][18:0]  slot_high;
  logic [SLOTS-1:0]        slot_pending_low;
  logic [SLOTS-1:0]        slot_pending_high;
  logic [SLOTS-1:0]        slot_dirty;
  logic [SLOTS-1:0]        slot_writing;
  logic [SLOTS-1:0]        last_allocation;

  // Decode results
  logic [SLOTS-1:0]  effective_hit;
  logic              hit_any;
  logic [18:0]       table_low;
  logic [18:0]       table_high;
  logic              table_pending_low;
  logic              table_pending_high;
  logic [18:0]       word_low;
  logic [18:0]       word_high;
  logic              half;
  logic [18:0]       entry;
  logic              pending_self;
  logic              mapped;
  logic [1:0]        entry_bank;
  logic              is_release;
  logic              is_update;
  logic              is_claim;
  logic              is_fail;
  logic [1:0]        target_bank;
  logic              sends_op;
  logic              needs_slot;
  logic [SLOTS-1:0]  free_slot;
  logic              free_slot_any;
  logic              stall;
  logic              done;

  // Claim results, writes and credits
  logic [3:0]        return_valid;
  logic [3:0][12:0]  return_qp;
  logic [3:0][7:0]   return_index;
  logic [3:0][7:0]   return_generation;
  logic [SLOTS-1:0]  set_dirty;
  logic [SLOTS-1:0]  protect;
  logic [SLOTS-1:0]  free_now;
  logic [SLOTS-1:0]  write_candidate;
  logic [SLOTS-1:0]  write_slot;
  logic [SLOT_BITS-1:0] write_index;
  logic [SLOT_BITS-1:0] write_start;
  logic              write_choose;
  logic              write_valid;
  logic [11:0]       write_word;
  logic [37:0]       write_data;
  logic [3:0][CREDIT_BITS-1:0]   credits;
  logic [3:0][CREDIT_BITS-1:0]   credits_next;
  logic [3:0]        credit_available;
  logic [3:0]        credit_return;

  // Control op register
  logic [3:0]        op_valid;
  logic [1:0]        op_code;
  logic [7:0]        op_index;
  logic [7:0]        op_generation;
  logic [15:0]       op_rate;
  logic [12:0]       op_qp;
  logic [17:0]       op_tick;

  // Accept at the port
  assign event_ready = ready & rst_n;
  assign accept = event_valid & event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_qp <= '0;
      input_rate <= '0;
      input_tick <= '0;
    end else begin
      input_valid <= accept;
      input_qp <= event_qp;
      input_rate <= event_rate;
      input_tick <= tick;
    end
  end

  // Count events held in the port register and queue
  // The count is formed from registers alone, so that the late event_valid
  // only selects between two compares. Counted in a register of its own, the
  // accept went into an adder with the launch, and the port path's depth
  // then followed the mapping.
  assign used = queue_count + (POINTER_BITS+1)'(input_valid);
  assign ready_idle = init_done && used < (POINTER_BITS+1)'(EVENT_DEPTH);
  assign ready_busy = init_done && used < (POINTER_BITS+1)'(EVENT_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept ? ready_busy : ready_idle;
    end
  end

  // Queue the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_qp <= '0;
      queue_rate <= '0;
      queue_tick <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (input_valid) begin
        queue_qp[write_pointer] <= input_qp;
        queue_rate[write_pointer] <= input_rate;
        queue_tick[write_pointer] <= input_tick;
        write_pointer <= write_pointer + 1'b1;
      end
      if (launch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(input_valid) - (POINTER_BITS+1)'(launch);
    end
  end

  assign head_valid = queue_count != '0;
  assign head_qp = queue_qp[read_pointer];

  // Launch one event at a time into the map read
  // An event waits while the macro it reads has its event copy written
  // in the next cycle or serves a redirected query read.
  assign launch = head_valid && !lookup_valid && !fetch_valid && !waiting_valid && !(write_valid && write_word[11] == head_qp[12]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_qp <= '0;
      lookup_rate <= '0;
      lookup_tick <= '0;
    end else begin
      lookup_valid <= launch;
      lookup_qp <= head_qp;
      lookup_rate <= queue_rate[read_pointer];
      lookup_tick <= queue_tick[read_pointer];
    end
  end

  // Read the event copy of the map
  assign map_read = lookup_valid;
  assign map_macro = lookup_qp[12];
  assign map_address = lookup_qp[11:1];

  // Look the word up in the in-flight table
  // An event still in decode may yet allocate a slot for the same word,
  // so that case is marked and resolved with its allocation.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_hit[slot] = slot_valid[slot] && slot_word[slot] == lookup_qp[12:1];
    end
    lookup_same_word = decode_valid && decode_qp[12:1] == lookup_qp[12:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_qp <= '0;
      fetch_rate <= '0;
      fetch_tick <= '0;
      fetch_hit <= '0;
      fetch_same_word <= 1'b0;
      fetch_at_line <= 1'b0;
    end else begin
      fetch_valid <= lookup_valid;
      fetch_qp <= lookup_qp;
      fetch_rate <= lookup_rate[15:0];
      fetch_tick <= lookup_tick;
      fetch_hit <= lookup_hit;
      fetch_same_word <= lookup_same_word;
      fetch_at_line <= lookup_rate >= {3'b000, line_rate};
    end
  end

  // Capture the map word into decode, or beside it while decode waits
  // Decode is loaded only a cycle after the event ahead has left it, so
  // a slot allocated by that event is known by then and joins the hits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_qp <= '0;
      waiting_rate <= '0;
      waiting_tick <= '0;
      waiting_hit <= '0;
      waiting_same_word <= 1'b0;
      waiting_at_line <= 1'b0;
      waiting_word <= '0;
    end else if (fetch_valid && decode_valid) begin
      waiting_valid <= 1'b1;
      waiting_qp <= fetch_qp;
      waiting_rate <= fetch_rate;
      waiting_tick <= fetch_tick;
      waiting_hit <= fetch_hit;
      waiting_same_word <= fetch_same_word;
      waiting_at_line <= fetch_at_line;
      waiting_word <= map_word;
    end else if (!decode_valid) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_qp <= '0;
      decode_rate <= '0;
      decode_tick <= '0;
      decode_hit <= '0;
      decode_hit_any <= 1'b0;
      decode_at_line <= 1'b0;
      decode_word <= '0;
    end else if (!decode_valid && waiting_valid) begin
      decode_valid <= 1'b1;
      decode_qp <= waiting_qp;
      decode_rate <= waiting_rate;
      decode_tick <= waiting_tick;
      decode_hit <= waiting_hit | (waiting_same_word ? last_allocation : '0);
      decode_hit_any <= |waiting_hit || (waiting_same_word && |last_allocation);
      decode_at_line <= waiting_at_line;
      decode_word <= waiting_word;
    end else if (!decode_valid && fetch_valid) begin
      decode_valid <= 1'b1;
      decode_qp <= fetch_qp;
      decode_rate <= fetch_rate;
      decode_tick <= fetch_tick;
      decode_hit <= fetch_hit | (fetch_same_word ? last_allocation : '0);
      decode_hit_any <= |fetch_hit || (fetch_same_word && |last_allocation);
      decode_at_line <= fetch_at_line;
      decode_word <= map_word;
    end else if (done) begin
      decode_valid <= 1'b0;
    end
  end

  // Take the word from the table when it is there
  always_comb begin
    effective_hit = decode_hit;
    hit_any = decode_hit_any;
    table_low = '0;
    table_high = '0;
    table_pending_low = 1'b0;
    table_pending_high = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (effective_hit[slot]) begin
        table_low = table_low | slot_low[slot];
        table_high = table_high | slot_high[slot];
        table_pending_low = table_pending_low | slot_pending_low[slot];
        table_pending_high = table_pending_high | slot_pending_high[slot];
      end
    end
    word_low = hit_any ? table_low : decode_word[18:0];
    word_high = hit_any ? table_high : decode_word[37:19];
    half = decode_qp[0];
    entry = half ? word_high : word_low;
    pending_self = half ? table_pending_high : table_pending_low;
  end

  // Decode the event
  always_comb begin
    mapped = entry[18];
    entry_bank = entry[17:16];
    is_release = decode_at_line && mapped;
    is_update = !decode_at_line && mapped;
    is_claim = !decode_at_line && !mapped && claim_possible;
    is_fail = !decode_at_line && !mapped && !claim_possible;
    target_bank = mapped ? entry_bank : claim_bank;
    sends_op = is_release || is_update || is_claim;
    needs_slot = (is_release || is_claim) && !hit_any;
  end

  // Find a free slot
  always_comb begin
    free_slot = '0;
    free_slot_any = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
        free_slot_any = 1'b1;
      end
    end
  end

  // Wait for an own claim in flight, a bank credit or a free slot
  assign stall = pending_self || (sends_op && !credit_available[target_bank]) || (needs_slot && !free_slot_any);
  assign done = decode_valid && !stall;

  // Tell the allocator
  assign claim = done && is_claim;
  assign claim_failed = done && is_fail;
  assign release_valid = done && is_release;
  assign release_bank = entry_bank;

  // Repeat the claim results back from the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_qp <= '0;
      return_index <= '0;
      return_generation <= '0;
    end else begin
      return_valid <= result_valid;
      return_qp <= result_qp;
      return_index <= result_index;
      return_generation <= result_generation;
    end
  end

  // Choose the next dirty slot to write
  // A write is started only while an event reads the map or none is
  // about to, so the write and its query-copy cycle never meet a read.
  // Dirty slots are written in turn from the one after the slot written
  // last, so each waits for at most SLOTS - 1 other writes however the
  // slots are reused. SLOTS is a power of two, so the slot numbers wrap.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_candidate[slot] = slot_valid[slot] && slot_dirty[slot];
    end
    write_slot = '0;
    write_index = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (write_candidate[SLOT_BITS'(write_start + SLOT_BITS'(step))]) begin
        write_slot = '0;
        write_slot[SLOT_BITS'(write_start + SLOT_BITS'(step))] = 1'b1;
        write_index = SLOT_BITS'(write_start + SLOT_BITS'(step));
      end
    end
    write_choose = !write_valid && (lookup_valid || (!fetch_valid && !launch)) && |write_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_start <= '0;
    end else if (write_choose) begin
      write_start <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
    end else begin
      write_valid <= write_choose;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_slot[slot]) begin
          write_word <= slot_word[slot];
          write_data <= {slot_high[slot], slot_low[slot]};
        end
      end
    end
  end

  assign map_write = write_valid;
  assign map_write_macro = write_word[11];
  assign map_write_address = write_word[10:0];
  assign map_write_data = write_data;

  // Free slots that nothing in flight can still need
  // A slot stays until its word is written and no event that read the
  // map before that write is left in the pipeline.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      protect[slot] = (decode_valid && effective_hit[slot]) || (waiting_valid && (waiting_hit[slot] || (waiting_same_word && last_allocation[slot])));
      free_now[slot] = slot_valid[slot] && !slot_dirty[slot] && !slot_writing[slot] && !slot_pending_low[slot] && !slot_pending_high[slot] && !lookup_valid && !fetch_valid && !protect[slot];
    end
  end

  // Update the in-flight table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_word <= '0;
      slot_low <= '0;
      slot_high <= '0;
      slot_pending_low <= '0;
      slot_pending_high <= '0;
      last_allocation <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (free_now[slot]) begin
          slot_valid[slot] <= 1'b0;
        end

        // Apply claim results
        for (int bank = 0; bank < 4; bank++) begin
          if (return_valid[bank] && slot_valid[slot] && slot_word[slot] == return_qp[bank][12:1]) begin
            if (!return_qp[bank][0] && slot_pending_low[slot]) begin
              slot_low[slot] <= {1'b1, 2'(bank), return_index[bank], return_generation[bank]};
              slot_pending_low[slot] <= 1'b0;
            end
            if (return_qp[bank][0] && slot_pending_high[slot]) begin
              slot_high[slot] <= {1'b1, 2'(bank), return_index[bank], return_generation[bank]};
              slot_pending_high[slot] <= 1'b0;
            end
          end
        end

        // Apply the decoded event
        if (done && effective_hit[slot]) begin
          if (is_release && !half) begin
            slot_low[slot] <= '0;
          end
          if (is_release && half) begin
            slot_high[slot] <= '0;
          end
          if (is_claim && !half) begin
            slot_pending_low[slot] <= 1'b1;
          end
          if (is_claim && half) begin
            slot_pending_high[slot] <= 1'b1;
          end
        end else if (done && needs_slot && free_slot[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_word[slot] <= decode_qp[12:1];
          slot_low[slot] <= (is_release && !half) ? '0 : decode_word[18:0];
          slot_high[slot] <= (is_release && half) ? '0 : decode_word[37:19];
          slot_pending_low[slot] <= is_claim && !half;
          slot_pending_high[slot] <= is_claim && half;
        end
      end

      if (done) begin
        last_allocation <= needs_slot ? free_slot : '0;
      end
    end
  end

  // Mark slots whose value is newer than the map
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_dirty[slot] = done && is_release && (effective_hit[slot] || (needs_slot && free_slot[slot]));
      for (int bank = 0; bank < 4; bank++) begin
        if (return_valid[bank] && slot_valid[slot] && slot_word[slot] == return_qp[bank][12:1]) begin
          if ((!return_qp[bank][0] && slot_pending_low[slot]) || (return_qp[bank][0] && slot_pending_high[slot])) begin
            set_dirty[slot] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_dirty <= '0;
      slot_writing <= '0;
    end else begin
      slot_dirty <= set_dirty | (slot_dirty & ~(write_choose ? write_slot : '0));
      slot_writing <= write_choose ? write_slot : '0;
    end
  end

  // Keep control credits for every bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credits_next[bank] = credits[bank] - CREDIT_BITS'(done && sends_op && target_bank == 2'(bank)) + CREDIT_BITS'(credit_return[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credits <= {4{CREDIT_BITS'(QUEUE_DEPTH)}};
      credit_available <= '1;
    end else begin
      credit_return <= bank_credit;
      credits <= credits_next;
      for (int bank = 0; bank < 4; bank++) begin
        credit_available[bank] <= credits_next[bank] != '0;
      end
    end
  end

  // Register the control op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_code <= '0;
      op_index <= '0;
      op_generation <= '0;
      op_rate <= '0;
      op_qp <= '0;
      op_tick <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        op_valid[bank] <= done && sends_op && target_bank == 2'(bank);
      end
      op_code <= is_claim ? OP_CLAIM : (is_release ? OP_RELEASE : OP_UPDATE);
      op_index <= entry[15:8];
      op_generation <= entry[7:0];
      op_rate <= decode_rate;
      op_qp <= decode_qp;
      op_tick <= decode_tick;
    end
  end

  // Send it to its bank through one repeater stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_op <= '0;
      bank_index <= '0;
      bank_generation <= '0;
      bank_rate <= '0;
      bank_qp <= '0;
      bank_tick <= '0;
    end else begin
      bank_valid <= op_valid;
      for (int bank = 0; bank < 4; bank++) begin
        bank_op[bank] <= op_code;
        bank_index[bank] <= op_index;
        bank_generation[bank] <= op_generation;
        bank_rate[bank] <= op_rate;
        bank_qp[bank] <= op_qp;
        bank_tick[bank] <= op_tick;
      end
    end
  end

endmodule

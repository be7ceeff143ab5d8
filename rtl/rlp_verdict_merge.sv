// Verdict merge

module rlp_verdict_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             crossing_rst_n,
  input  logic             scan_en,
  input  logic             tag_write,
  input  logic [4:0]       tag_seq,
  input  logic [8:0]       tag,
  input  logic [3:0]       bank_valid,
  input  logic [3:0][4:0]  bank_seq,
  input  logic [3:0]       bank_eligible,
  input  logic [3:0][15:0] bank_retry,
  input  logic             unmapped_valid,
  input  logic [4:0]       unmapped_seq,
  output logic             verdict_valid,
  input  logic             verdict_ready,
  output logic [8:0]       verdict_tag,
  output logic             verdict_eligible,
  output logic [15:0]      verdict_retry,
  output logic             verdict_taken,
  output logic [15:0]      verdicts_gray
);

  logic [3:0]       return_valid;
  logic [3:0][4:0]  return_seq;
  logic [3:0]       return_eligible;
  logic [3:0][15:0] return_retry;

  logic [31:0]       done;
  wire  [31:0]       eligible;
  wire  [31:0][15:0] retry;
  wire  [31:0][8:0]  tags;
  logic [4:0]        head;
  logic              head_done;
  logic              read;
  logic [8:0]        read_tag;
  logic              read_eligible;
  logic [15:0]       read_retry;
  logic              spare_valid;
  logic              taken_seen;
  logic [8:0]        spare_tag;
  logic              spare_eligible;
  logic [15:0]       spare_retry;
  logic              arriving;
  logic              arriving_eligible;
  logic [15:0]       arriving_retry;

  // Repeat the verdicts back from the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_seq <= '0;
      return_eligible <= '0;
      return_retry <= '0;
    end else begin
      return_valid <= bank_valid;
      return_seq <= bank_seq;
      return_eligible <= bank_eligible;
      return_retry <= bank_retry;
    end
  end

  // Write the tags in acceptance order, each entry behind its own gate
  for (genvar entry = 0; entry < 32; entry++) begin : g_tag
    logic       tag_enable;
    logic       tag_clock;
    logic [8:0] stored_tag;

    assign tag_enable = !rst_n || (tag_write && tag_seq == 5'(entry));

    rlp_clock_gate u_gate (
      .clk_in     (clk),
      .enable     (tag_enable),
      .test_enable(scan_en),
      .clk_out    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      if (!rst_n) begin
        stored_tag <= '0;
      end else begin
        stored_tag <= tag;
      end
    end

    assign tags[entry] = stored_tag;
  end

  // Find a verdict that arrives for the head entry
  // It goes straight into the output register, so the reorder buffer
  // costs no cycle when verdicts come back in order.
  always_comb begin
    arriving = unmapped_valid && unmapped_seq == head;
    arriving_eligible = 1'b1;
    arriving_retry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (return_valid[bank] && return_seq[bank] == head) begin
        arriving = 1'b1;
        arriving_eligible = return_eligible[bank];
        arriving_retry = return_retry[bank];
      end
    end
  end

  // Read the head entry
  // The read depends only on registered state, so verdict_ready reaches
  // no more than the two output registers.
  assign head_done = done[head] || arriving;
  assign read = head_done && !spare_valid;
  assign verdict_taken = verdict_valid && verdict_ready;

  always_comb begin
    read_tag = tags[head];
    read_eligible = done[head] ? eligible[head] : arriving_eligible;
    read_retry = done[head] ? retry[head] : arriving_retry;
  end

  // Write each verdict at its sequence number
  // Sequence numbers in flight are distinct, so no two ports meet on an
  // entry, and an entry is never written while it is being read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (unmapped_valid && unmapped_seq == 5'(entry)) begin
          done[entry] <= 1'b1;
        end
        for (int bank = 0; bank < 4; bank++) begin
          if (return_valid[bank] && return_seq[bank] == 5'(entry)) begin
            done[entry] <= 1'b1;
          end
        end
        if (read && head == 5'(entry)) begin
          done[entry] <= 1'b0;
        end
      end
    end
  end

  // Hold eligible and retry behind a gate per entry
  // The gate opens only for a verdict at the entry, so an unmapped one is
  // the default and a bank's replaces it.
  for (genvar entry = 0; entry < 32; entry++) begin : g_verdict
    logic [3:0] bank_hit;
    logic       unmapped_hit;
    logic        verdict_enable;
    logic        verdict_clock;
    logic        stored_eligible;
    logic [15:0] stored_retry;

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_hit[bank] = return_valid[bank] && return_seq[bank] == 5'(entry);
      end
    end

    assign unmapped_hit = unmapped_valid && unmapped_seq == 5'(entry);
    assign verdict_enable = !rst_n || unmapped_hit || |bank_hit;

    rlp_clock_gate u_gate (
      .clk_in     (clk),
      .enable     (verdict_enable),
      .test_enable(scan_en),
      .clk_out    (verdict_clock)
    );

    always_ff @(posedge verdict_clock) begin
      if (!rst_n) begin
        stored_eligible <= 1'b0;
        stored_retry <= '0;
      end else begin
        stored_eligible <= 1'b1;
        stored_retry <= '0;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_hit[bank]) begin
            stored_eligible <= return_eligible[bank];
            stored_retry <= return_retry[bank];
          end
        end
      end
    end

    assign eligible[entry] = stored_eligible;
    assign retry[entry] = stored_retry;
  end

  // Advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (read) begin
      head <= head + 5'd1;
    end
  end

  // Hold verdicts in the output register and a spare behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_tag <= '0;
      verdict_eligible <= 1'b0;
      verdict_retry <= '0;
      spare_valid <= 1'b0;
      spare_tag <= '0;
      spare_eligible <= 1'b0;
      spare_retry <= '0;
    end else begin
      if (!verdict_valid || verdict_ready) begin
        if (spare_valid) begin
          verdict_valid <= 1'b1;
          verdict_tag <= spare_tag;
          verdict_eligible <= spare_eligible;
          verdict_retry <= spare_retry;
        end else begin
          verdict_valid <= read;
          verdict_tag <= read_tag;
          verdict_eligible <= read_eligible;
          verdict_retry <= read_retry;
        end
      end
      if (verdict_valid && !verdict_ready && read) begin
        spare_valid <= 1'b1;
        spare_tag <= read_tag;
        spare_eligible <= read_eligible;
        spare_retry <= read_retry;
      end else if (!verdict_valid || verdict_ready) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Count verdicts taken a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= verdict_taken;
    end
  end

  rlp_gray_counter u_verdicts_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .crossing_rst_n(crossing_rst_n),
    .increment(taken_seen),
    .gray     (verdicts_gray)
  );

endmodule

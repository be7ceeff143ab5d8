// Rate-limiter bank

module rlp_bank #(
  parameter int QUEUE_DEPTH = 29
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [17:0] tick,
  input  logic        qry_valid,
  input  logic [7:0]  qry_index,
  input  logic [7:0]  qry_generation,
  input  logic [13:0] qry_length,
  input  logic [17:0] qry_tick,
  input  logic [4:0]  qry_seq,
  output logic        qry_credit,
  input  logic        ctl_valid,
  input  logic [1:0]  ctl_op,
  input  logic [7:0]  ctl_index,
  input  logic [7:0]  ctl_generation,
  input  logic [15:0] ctl_rate,
  input  logic [12:0] ctl_qp,
  input  logic [17:0] ctl_tick,
  output logic        ctl_credit,
  output logic        vrd_valid,
  output logic [4:0]  vrd_seq,
  output logic        vrd_eligible,
  output logic [15:0] vrd_retry,
  output logic        clm_valid,
  output logic [12:0] clm_qp,
  output logic [7:0]  clm_index,
  output logic [7:0]  clm_generation,
  output logic        clm_error
);

  // Cycles from qry_valid sampled at the input register to vrd_valid at the output register
  localparam int BANK_LATENCY = 7;

  localparam int QUERY_WIDTH = 53;
  localparam int CONTROL_WIDTH = 65;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register the reset and every input
  logic        reset_n;
  logic [17:0] tick_q;
  logic        query_in_valid;
  logic [QUERY_WIDTH-1:0] query_in;
  logic        control_in_valid;
  logic [CONTROL_WIDTH-1:0] control_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Take the raw reset here, so that an op offered in the first cycle after rst_n rises is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q           <= '0;
      query_in_valid   <= 1'b0;
      query_in         <= '0;
      control_in_valid <= 1'b0;
      control_in       <= '0;
    end else begin
      tick_q           <= tick;
      query_in_valid   <= qry_valid;
      query_in         <= {qry_index, qry_generation, qry_length, qry_tick, qry_seq};
      control_in_valid <= ctl_valid;
      control_in       <= {ctl_op, ctl_index, ctl_generation, ctl_rate, ctl_qp, ctl_tick};
    end
  end

  // Clear the token words and rebuild the free list after reset
  logic [8:0] init_count;
  logic       init_active;

  assign init_active = !init_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
    end
  end

  // Input queues
  logic                     query_pop;
  logic                     query_valid;
  logic [QUERY_WIDTH-1:0]   query_head;
  logic                     control_pop;
  logic                     control_valid;
  logic [CONTROL_WIDTH-1:0] control_head;

  rlp_bank_queue #(
    .WIDTH(QUERY_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_query_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable(scan_en),
    .push_valid (query_in_valid),
    .push_data  (query_in),
    .pop        (query_pop),
    .head_valid (query_valid),
    .head_data  (query_head)
  );

  rlp_bank_queue #(
    .WIDTH(CONTROL_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_control_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable(scan_en),
    .push_valid (control_in_valid),
    .push_data  (control_in),
    .pop        (control_pop),
    .head_valid (control_valid),
    .head_data  (control_head)
  );

  logic [7:0]  query_index;
  logic [7:0]  query_generation;
  logic [13:0] query_length;
  logic [17:0] query_tick;
  logic [4:0]  query_seq;
  logic [1:0]  control_op;
  logic [7:0]  control_index;
  logic [7:0]  control_generation;
  logic [15:0] control_rate;
  logic [12:0] control_qp;
  logic [17:0] control_tick;

  assign {query_index, query_generation, query_length, query_tick, query_seq} = query_head;
  assign {control_op, control_index, control_generation, control_rate, control_qp, control_tick} = control_head;

  // Arbiter
  logic        claim_ready;
  logic        claim_empty;
  logic [7:0]  claim_top;
  logic        claim_pop;
  logic        claim_drop;
  logic        release_checked;
  logic        release_owner_ok;
  logic        release_issue;
  logic [1:0]  issue_valid;
  logic [2:0]  issue_kind [2];
  logic [7:0]  issue_index [2];
  logic [7:0]  issue_generation [2];
  logic [17:0] issue_need [2];
  logic [17:0] issue_tick [2];
  logic [4:0]  issue_seq [2];
  logic [1:0]  issue_fused;
  logic [1:0]  issue_update_first;
  logic [15:0] issue_rate [2];
  logic [12:0] issue_qp [2];
  logic [1:0]  issue_owner_ok;
  logic [1:0]  issue_borrowed;
  logic [7:0]  read_index [2];
  logic [17:0] read_last [2];

  // Clock the token read ports and each pipeline's first stage while any op or refresh waits
  // Every issue comes from one of these, and each is a register or a count
  // compare, so the enable settles early for the gates.
  logic refresh_waiting;
  logic read_clock_enable;

  assign read_clock_enable = query_valid || control_valid || refresh_waiting;

  rlp_bank_arbiter u_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .enable            (!init_active),
    .tick              (tick_q),
    .query_valid       (query_valid),
    .query_index       (query_index),
    .query_generation  (query_generation),
    .query_length      (query_length),
    .query_tick        (query_tick),
    .query_seq         (query_seq),
    .query_pop         (query_pop),
    .control_valid     (control_valid),
    .control_op        (control_op),
    .control_index     (control_index),
    .control_generation(control_generation),
    .control_rate      (control_rate),
    .control_qp        (control_qp),
    .control_tick      (control_tick),
    .control_pop       (control_pop),
    .claim_ready       (claim_ready),
    .claim_empty       (claim_empty),
    .claim_index       (claim_top),
    .claim_pop         (claim_pop),
    .claim_drop        (claim_drop),
    .release_checked   (release_checked),
    .release_owner_ok  (release_owner_ok),
    .release_issue     (release_issue),
    .read_last         (read_last),
    .read_index        (read_index),
    .issue_borrowed    (issue_borrowed),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_index       (issue_index),
    .issue_generation  (issue_generation),
    .issue_need        (issue_need),
    .issue_tick        (issue_tick),
    .issue_seq         (issue_seq),
    .issue_fused       (issue_fused),
    .issue_update_first(issue_update_first),
    .issue_rate        (issue_rate),
    .issue_qp          (issue_qp),
    .issue_owner_ok    (issue_owner_ok),
    .refresh_waiting   (refresh_waiting)
  );

  // Refill pipelines, one per token macro
  logic [1:0]  release_valid;
  logic [1:0]  release_push;
  logic [7:0]  release_index [2];
  logic [1:0]  pipe_error;
  logic [1:0]  claim_valid;
  logic [12:0] claim_qp [2];
  logic [7:0]  claim_index [2];
  logic [7:0]  claim_generation [2];
  logic [1:0]  verdict_valid;
  logic [4:0]  verdict_seq [2];
  logic [1:0]  verdict_eligible;
  logic [15:0] verdict_retry [2];

  for (genvar m = 0; m < 2; m++) begin : g_pipe
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    rlp_bank_pipe #(
      .MACRO(1'(m))
    ) u_pipe (
      .clk               (clk),
      .reset_n           (reset_n),
      .test_enable       (scan_en),
      .init_active       (init_active),
      .init_address      (init_count[6:0]),
      .issue_clock_enable(read_clock_enable),
      .issue_valid       (issue_valid[m]),
      .issue_kind        (issue_kind[m]),
      .issue_index       (issue_index[m]),
      .issue_generation  (issue_generation[m]),
      .issue_need        (issue_need[m]),
      .issue_tick        (issue_tick[m]),
      .issue_seq         (issue_seq[m]),
      .issue_fused       (issue_fused[m]),
      .issue_update_first(issue_update_first[m]),
      .issue_rate        (issue_rate[m]),
      .issue_qp          (issue_qp[m]),
      .issue_owner_ok    (issue_owner_ok[m]),
      .issue_borrowed    (issue_borrowed[m]),
      .issue_read_index  (read_index[m]),
      .read_enable       (read_enable),
      .read_address      (read_address),
      .read_data         (read_data),
      .write_enable      (write_enable),
      .write_address     (write_address),
      .write_data        (write_data),
      .release_valid     (release_valid[m]),
      .release_push      (release_push[m]),
      .release_index     (release_index[m]),
      .error             (pipe_error[m]),
      .claim_valid       (claim_valid[m]),
      .claim_qp          (claim_qp[m]),
      .claim_index       (claim_index[m]),
      .claim_generation  (claim_generation[m]),
      .verdict_valid     (verdict_valid[m]),
      .verdict_seq       (verdict_seq[m]),
      .verdict_eligible  (verdict_eligible[m]),
      .verdict_retry     (verdict_retry[m])
    );

    assign read_last[m] = read_data[55:38];

    rlp_sram_128x64 u_tokens (
      .clk              (clk),
      .test_enable      (scan_en),
      .read_clock_enable(read_clock_enable),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data)
    );
  end

  // Free list
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        release_resolved;
  logic        release_resolved_push;
  logic [7:0]  release_resolved_index;

  assign release_resolved = |release_valid;
  assign release_resolved_push = release_valid[1] ? release_push[1] : release_push[0];
  assign release_resolved_index = release_valid[1] ? release_index[1] : release_index[0];

  rlp_bank_freelist u_freelist (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_active     (init_active),
    .init_index      (init_count[7:0]),
    .claim_pop       (claim_pop),
    .claim_qp        (control_qp),
    .claim_ready     (claim_ready),
    .claim_empty     (claim_empty),
    .claim_index     (claim_top),
    .check_request   (control_valid && control_op == 2'd1),
    .check_index     (control_index),
    .check_qp        (control_qp),
    .head_pop        (control_pop),
    .release_checked (release_checked),
    .release_owner_ok(release_owner_ok),
    .release_issue   (release_issue),
    .release_valid   (release_resolved),
    .release_push    (release_resolved_push),
    .release_index   (release_resolved_index),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data)
  );

  rlp_sram_256x32 u_owners (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // Register every output, zero while idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qry_credit     <= 1'b0;
      ctl_credit     <= 1'b0;
      vrd_valid      <= 1'b0;
      vrd_seq        <= '0;
      vrd_eligible   <= 1'b0;
      vrd_retry      <= '0;
      clm_valid      <= 1'b0;
      clm_qp         <= '0;
      clm_index      <= '0;
      clm_generation <= '0;
      clm_error      <= 1'b0;
    end else begin
      qry_credit     <= query_pop;
      ctl_credit     <= control_pop;
      vrd_valid      <= |verdict_valid;
      vrd_seq        <= verdict_valid[1] ? verdict_seq[1] : verdict_valid[0] ? verdict_seq[0] : '0;
      vrd_eligible   <= verdict_valid[1] ? verdict_eligible[1] : verdict_valid[0] && verdict_eligible[0];
      vrd_retry      <= verdict_valid[1] ? verdict_retry[1] : verdict_valid[0] ? verdict_retry[0] : '0;
      clm_valid      <= |claim_valid;
      clm_qp         <= claim_valid[1] ? claim_qp[1] : claim_valid[0] ? claim_qp[0] : '0;
      clm_index      <= claim_valid[1] ? claim_index[1] : claim_valid[0] ? claim_index[0] : '0;
      clm_generation <= claim_valid[1] ? claim_generation[1] : claim_valid[0] ? claim_generation[0] : '0;
      clm_error      <= clm_error || (|pipe_error) || claim_drop;
    end
  end

endmodule

// Ingham-RLP rate-limiter pool

module ingham_rlp (
  input  logic        query_valid,
  output logic        query_ready,
  input  logic [12:0] query_qp,
  input  logic [13:0] query_length,
  input  logic [8:0]  query_tag,
  output logic        verdict_valid,
  input  logic        verdict_ready,
  output logic [8:0]  verdict_tag,
  output logic        verdict_eligible,
  output logic [15:0] verdict_retry,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [12:0] event_qp,
  input  logic [18:0] event_rate,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  input  logic        ref_clk,
  input  logic        ring_clk,
  input  logic        test_clk,
  output logic        core_clk_out,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Keep equal to the default QUEUE_DEPTH of rlp_bank
  // The top holds one credit for every entry of each bank queue, and the
  // banks are instantiated without an override.
  localparam int QUEUE_DEPTH = 29;

  // Match the bank latency
  // A bank takes 8 edges from sampling a query to the route-back register
  // that holds its verdict, and the unmapped path is delayed to the same.
  localparam int BANK_LATENCY = 8;

  // Clocks and resets
  logic pll_clock;
  logic pll_clock_buffered;
  logic pll_lock;
  logic clk_core;
  logic clk_ring;
  logic [3:0] cfg_div;
  logic cfg_enable;
  logic core_reset_n;
  logic core_crossing_reset_n;
  logic ring_reset_n;
  logic ring_crossing_reset_n;
  logic ring_crossing_core_reset_n;
  logic pll_control_reset_n;
  logic lock_ring;
  logic [17:0] tick;
  logic [3:0][17:0] bank_tick;

  // Map
  logic        init_done;
  logic        query_map_read;
  logic        query_map_macro;
  logic [10:0] query_map_address;
  logic [37:0] query_map_word;
  logic        event_map_read;
  logic        event_map_macro;
  logic [10:0] event_map_address;
  logic [37:0] event_map_word;
  logic        map_write;
  logic        map_write_macro;
  logic [10:0] map_write_address;
  logic [37:0] map_write_data;

  // Queries and verdicts
  logic        tag_write;
  logic [4:0]  tag_seq;
  logic [8:0]  tag;
  logic        verdict_taken;
  logic        unmapped_valid;
  logic [4:0]  unmapped_seq;
  logic [3:0]       qry_valid;
  logic [3:0][7:0]  qry_index;
  logic [3:0][7:0]  qry_generation;
  logic [3:0][13:0] qry_length;
  logic [3:0][17:0] qry_tick;
  logic [3:0][4:0]  qry_seq;
  logic [3:0]       qry_credit;
  logic [3:0]       vrd_valid;
  logic [3:0][4:0]  vrd_seq;
  logic [3:0]       vrd_eligible;
  logic [3:0][15:0] vrd_retry;

  // Events, claims and control ops
  logic [15:0] line_rate;
  logic        claim_possible;
  logic [1:0]  claim_bank;
  logic        claim;
  logic        claim_failed;
  logic        release_valid;
  logic [1:0]  release_bank;
  logic [3:0][8:0]  free_count;
  logic [3:0]       ctl_valid;
  logic [3:0][1:0]  ctl_op;
  logic [3:0][7:0]  ctl_index;
  logic [3:0][7:0]  ctl_generation;
  logic [3:0][15:0] ctl_rate;
  logic [3:0][12:0] ctl_qp;
  logic [3:0][17:0] ctl_tick;
  logic [3:0]       ctl_credit;
  logic [3:0]       clm_valid;
  logic [3:0][12:0] clm_qp;
  logic [3:0][7:0]  clm_index;
  logic [3:0][7:0]  clm_generation;
  logic [3:0]       clm_error;

  // Register access and counters
  logic        ring_request_toggle;
  logic [2:0]  ring_request_address;
  logic        ring_request_write;
  logic [15:0] ring_request_data;
  logic        core_ack_toggle;
  logic [15:0] core_read_data;
  logic        core_read_error;
  logic        core_ready;
  logic [15:0] claims_gray;
  logic [15:0] releases_gray;
  logic [15:0] claim_fails_gray;
  logic [15:0] verdicts_gray;

  // Generate the core clock
  rlp_pll u_pll (
    .ref_clk   (ref_clk),
    .cfg_clk   (clk_ring),
    .cfg_div   (cfg_div),
    .cfg_enable(cfg_enable),
    .clk_out   (pll_clock),
    .lock      (pll_lock)
  );

  rlp_clock_buffer u_clock_buffer (
    .clk_in (pll_clock),
    .clk_out(pll_clock_buffered)
  );

  // Replace both clocks by the test clock in test mode
  rlp_clock_mux u_core_clock_mux (
    .clk_functional(pll_clock_buffered),
    .clk_test      (test_clk),
    .select_test   (test_mode),
    .clk_out       (clk_core)
  );

  rlp_clock_mux u_ring_clock_mux (
    .clk_functional(ring_clk),
    .clk_test      (test_clk),
    .select_test   (test_mode),
    .clk_out       (clk_ring)
  );

  assign core_clk_out = clk_core;

  // Synchronize the resets
  rlp_reset_control u_reset_control (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .lock                 (pll_lock),
    .test_mode            (test_mode),
    .core_reset_n         (core_reset_n),
    .core_crossing_reset_n(core_crossing_reset_n),
    .ring_reset_n         (ring_reset_n),
    .ring_crossing_reset_n(ring_crossing_reset_n),
    .ring_crossing_core_reset_n(ring_crossing_core_reset_n),
    .pll_control_reset_n  (pll_control_reset_n),
    .lock_ring            (lock_ring)
  );

  // Count ticks
  rlp_tick_counter u_tick_counter (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .tick     (tick),
    .bank_tick(bank_tick)
  );

  // Hold both copies of the map
  rlp_map u_map (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .query_read       (query_map_read),
    .query_macro      (query_map_macro),
    .query_address    (query_map_address),
    .query_word       (query_map_word),
    .event_read       (event_map_read),
    .event_macro      (event_map_macro),
    .event_address    (event_map_address),
    .event_word       (event_map_word),
    .write_valid      (map_write),
    .write_macro      (map_write_macro),
    .write_address    (map_write_address),
    .write_data       (map_write_data)
  );

  // Take queries and send them to the banks
  rlp_query_unit #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BANK_LATENCY(BANK_LATENCY)
  ) u_query_unit (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .init_done      (init_done),
    .tick           (tick),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_qp       (query_qp),
    .query_length   (query_length),
    .query_tag      (query_tag),
    .map_read       (query_map_read),
    .map_macro      (query_map_macro),
    .map_address    (query_map_address),
    .map_word       (query_map_word),
    .tag_write      (tag_write),
    .tag_seq        (tag_seq),
    .tag            (tag),
    .verdict_taken  (verdict_taken),
    .bank_valid     (qry_valid),
    .bank_index     (qry_index),
    .bank_generation(qry_generation),
    .bank_length    (qry_length),
    .bank_tick      (qry_tick),
    .bank_seq       (qry_seq),
    .bank_credit    (qry_credit),
    .unmapped_valid (unmapped_valid),
    .unmapped_seq   (unmapped_seq)
  );

  // Return verdicts in query order
  rlp_verdict_merge u_verdict_merge (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .crossing_rst_n  (ring_crossing_core_reset_n),
    .scan_en         (scan_en),
    .tag_write       (tag_write),
    .tag_seq         (tag_seq),
    .tag             (tag),
    .bank_valid      (vrd_valid),
    .bank_seq        (vrd_seq),
    .bank_eligible   (vrd_eligible),
    .bank_retry      (vrd_retry),
    .unmapped_valid  (unmapped_valid),
    .unmapped_seq    (unmapped_seq),
    .verdict_valid   (verdict_valid),
    .verdict_ready   (verdict_ready),
    .verdict_tag     (verdict_tag),
    .verdict_eligible(verdict_eligible),
    .verdict_retry   (verdict_retry),
    .verdict_taken   (verdict_taken),
    .verdicts_gray   (verdicts_gray)
  );

  // Turn events into claims, releases and rate updates
  rlp_event_unit #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_event_unit (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .init_done        (init_done),
    .tick             (tick),
    .line_rate        (line_rate),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_qp         (event_qp),
    .event_rate       (event_rate),
    .map_read         (event_map_read),
    .map_macro        (event_map_macro),
    .map_address      (event_map_address),
    .map_word         (event_map_word),
    .map_write        (map_write),
    .map_write_macro  (map_write_macro),
    .map_write_address(map_write_address),
    .map_write_data   (map_write_data),
    .claim_possible   (claim_possible),
    .claim_bank       (claim_bank),
    .claim            (claim),
    .claim_failed     (claim_failed),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .bank_valid       (ctl_valid),
    .bank_op          (ctl_op),
    .bank_index       (ctl_index),
    .bank_generation  (ctl_generation),
    .bank_rate        (ctl_rate),
    .bank_qp          (ctl_qp),
    .bank_tick        (ctl_tick),
    .bank_credit      (ctl_credit),
    .result_valid     (clm_valid),
    .result_qp        (clm_qp),
    .result_index     (clm_index),
    .result_generation(clm_generation)
  );

  // Spread claims over the banks
  rlp_allocator u_allocator (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .crossing_rst_n  (ring_crossing_core_reset_n),
    .claim           (claim),
    .claim_failed    (claim_failed),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .claim_possible  (claim_possible),
    .claim_bank      (claim_bank),
    .free_count      (free_count),
    .claims_gray     (claims_gray),
    .releases_gray   (releases_gray),
    .claim_fails_gray(claim_fails_gray)
  );

  // Serve register access
  rlp_core_registers u_core_registers (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .crossing_rst_n      (core_crossing_reset_n),
    .answer_rst_n        (ring_crossing_core_reset_n),
    .init_done           (init_done),
    .free_count          (free_count),
    .bank_error          (clm_error),
    .ring_request_toggle (ring_request_toggle),
    .ring_request_address(ring_request_address),
    .ring_request_write  (ring_request_write),
    .ring_request_data   (ring_request_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_read_data      (core_read_data),
    .core_read_error     (core_read_error),
    .core_ready          (core_ready),
    .line_rate           (line_rate)
  );

  rlp_ring_unit u_ring_unit (
    .clk                 (clk_ring),
    .rst_n               (ring_reset_n),
    .crossing_rst_n      (ring_crossing_reset_n),
    .pll_control_rst_n   (pll_control_reset_n),
    .lock                (lock_ring),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_data       (ring_out_data),
    .ring_request_toggle (ring_request_toggle),
    .ring_request_address(ring_request_address),
    .ring_request_write  (ring_request_write),
    .ring_request_data   (ring_request_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_read_data      (core_read_data),
    .core_read_error     (core_read_error),
    .core_ready          (core_ready),
    .claims_gray         (claims_gray),
    .releases_gray       (releases_gray),
    .claim_fails_gray    (claim_fails_gray),
    .verdicts_gray       (verdicts_gray),
    .cfg_div             (cfg_div),
    .cfg_enable          (cfg_enable)
  );

  // Place bank 0
  rlp_bank u_bank0 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .tick          (bank_tick[0]),
    .qry_valid     (qry_valid[0]),
    .qry_index     (qry_index[0]),
    .qry_generation(qry_generation[0]),
    .qry_length    (qry_length[0]),
    .qry_tick      (qry_tick[0]),
    .qry_seq       (qry_seq[0]),
    .qry_credit    (qry_credit[0]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_op        (ctl_op[0]),
    .ctl_index     (ctl_index[0]),
    .ctl_generation(ctl_generation[0]),
    .ctl_rate      (ctl_rate[0]),
    .ctl_qp        (ctl_qp[0]),
    .ctl_tick      (ctl_tick[0]),
    .ctl_credit    (ctl_credit[0]),
    .vrd_valid     (vrd_valid[0]),
    .vrd_seq       (vrd_seq[0]),
    .vrd_eligible  (vrd_eligible[0]),
    .vrd_retry     (vrd_retry[0]),
    .clm_valid     (clm_valid[0]),
    .clm_qp        (clm_qp[0]),
    .clm_index     (clm_index[0]),
    .clm_generation(clm_generation[0]),
    .clm_error     (clm_error[0])
  );

  // Place bank 1
  rlp_bank u_bank1 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .tick          (bank_tick[1]),
    .qry_valid     (qry_valid[1]),
    .qry_index     (qry_index[1]),
    .qry_generation(qry_generation[1]),
    .qry_length    (qry_length[1]),
    .qry_tick      (qry_tick[1]),
    .qry_seq       (qry_seq[1]),
    .qry_credit    (qry_credit[1]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_op        (ctl_op[1]),
    .ctl_index     (ctl_index[1]),
    .ctl_generation(ctl_generation[1]),
    .ctl_rate      (ctl_rate[1]),
    .ctl_qp        (ctl_qp[1]),
    .ctl_tick      (ctl_tick[1]),
    .ctl_credit    (ctl_credit[1]),
    .vrd_valid     (vrd_valid[1]),
    .vrd_seq       (vrd_seq[1]),
    .vrd_eligible  (vrd_eligible[1]),
    .vrd_retry     (vrd_retry[1]),
    .clm_valid     (clm_valid[1]),
    .clm_qp        (clm_qp[1]),
    .clm_index     (clm_index[1]),
    .clm_generation(clm_generation[1]),
    .clm_error     (clm_error[1])
  );

  // Place bank 2
  rlp_bank u_bank2 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .tick          (bank_tick[2]),
    .qry_valid     (qry_valid[2]),
    .qry_index     (qry_index[2]),
    .qry_generation(qry_generation[2]),
    .qry_length    (qry_length[2]),
    .qry_tick      (qry_tick[2]),
    .qry_seq       (qry_seq[2]),
    .qry_credit    (qry_credit[2]),
    .ctl_valid     (ctl_valid[2]),
    .ctl_op        (ctl_op[2]),
    .ctl_index     (ctl_index[2]),
    .ctl_generation(ctl_generation[2]),
    .ctl_rate      (ctl_rate[2]),
    .ctl_qp        (ctl_qp[2]),
    .ctl_tick      (ctl_tick[2]),
    .ctl_credit    (ctl_credit[2]),
    .vrd_valid     (vrd_valid[2]),
    .vrd_seq       (vrd_seq[2]),
    .vrd_eligible  (vrd_eligible[2]),
    .vrd_retry     (vrd_retry[2]),
    .clm_valid     (clm_valid[2]),
    .clm_qp        (clm_qp[2]),
    .clm_index     (clm_index[2]),
    .clm_generation(clm_generation[2]),
    .clm_error     (clm_error[2])
  );

  // Place bank 3
  rlp_bank u_bank3 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .tick          (bank_tick[3]),
    .qry_valid     (qry_valid[3]),
    .qry_index     (qry_index[3]),
    .qry_generation(qry_generation[3]),
    .qry_length    (qry_length[3]),
    .qry_tick      (qry_tick[3]),
    .qry_seq       (qry_seq[3]),
    .qry_credit    (qry_credit[3]),
    .ctl_valid     (ctl_valid[3]),
    .ctl_op        (ctl_op[3]),
    .ctl_index     (ctl_index[3]),
    .ctl_generation(ctl_generation[3]),
    .ctl_rate      (ctl_rate[3]),
    .ctl_qp        (ctl_qp[3]),
    .ctl_tick      (ctl_tick[3]),
    .ctl_credit    (ctl_credit[3]),
    .vrd_valid     (vrd_valid[3]),
    .vrd_seq       (vrd_seq[3]),
    .vrd_eligible  (vrd_eligible[3]),
    .vrd_retry     (vrd_retry[3]),
    .clm_valid     (clm_valid[3]),
    .clm_qp        (clm_qp[3]),
    .clm_index     (clm_index[3]),
    .clm_generation(clm_generation[3]),
    .clm_error     (clm_error[3])
  );

endmodule

// Ingham-RLP top-level testbench

`timescale 1ns/1ps

module ingham_rlp_tb;
  import rlp_tb_pkg::*;

  localparam int GUARD_BEFORE = 40;
  localparam int GUARD_AFTER = 128;
  localparam int QUIET_QP_FIRST = 8160;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int BANK_QUEUE_DEPTH = 29;
  localparam int FILL_QUERY_LIMITERS = 16;
  localparam int FILL_UPDATE_LIMITERS = 104;

  // Window of the interface for a query after an event on its QP, and the longest wait of a
  // control op in a bank's control queue, by which it widens
  localparam int EVENT_WINDOW = 32;
  localparam int CONTROL_WAIT_BOUND = 800;
  localparam int PROBE_LENGTH = 64;
  localparam int PROBE_RATE = 20000;

  typedef enum int {QUERY_OFF, QUERY_POOL, QUERY_SINGLE, QUERY_DIRECTED} query_mode_t;
  typedef enum int {EVENT_OFF, EVENT_SCRIPT, EVENT_RANDOM, EVENT_KEEP_RATE, EVENT_DIRECTED} event_mode_t;
  typedef enum int {READY_ON, READY_RANDOM, READY_OFF} ready_mode_t;

  typedef struct {
    int qp;
    int rate;
    bit window;
  } event_item_t;

  typedef struct {
    int qp;
    int value;
    longint target;
    int eligible;
    int retry_low;
    int retry_high;
    string probe;
  } directed_item_t;

  // Run selection
  string test_name;
  int unsigned seed;
  real period_ns;
  int max_errors;
  int error_count;
  rlp_random rng;
  rlp_random ring_rng;
  rlp_scoreboard model;

  // Clocks
  logic ref_clk;
  logic ring_clk;
  logic test_clk;
  real ring_period_ns;
  real ring_shift_ns = 0.0;
  int ring_jitter_pct;

  // Resets
  logic core_rst_n;
  logic ring_rst_n;

  // Scheduler and congestion-control ports
  logic query_valid;
  wire query_ready;
  logic [12:0] query_qp;
  logic [13:0] query_length;
  logic [8:0] query_tag;
  wire verdict_valid;
  logic verdict_ready;
  wire [8:0] verdict_tag;
  wire verdict_eligible;
  wire [15:0] verdict_retry;
  logic event_valid;
  wire event_ready;
  logic [12:0] event_qp;
  logic [18:0] event_rate;

  // Register ring ports
  logic ring_in_valid;
  wire ring_in_ready;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  logic ring_out_ready;
  wire [7:0] ring_out_data;

  // Test ports
  wire core_clk_out;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  ingham_rlp dut (
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_qp(query_qp),
    .query_length(query_length),
    .query_tag(query_tag),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_tag(verdict_tag),
    .verdict_eligible(verdict_eligible),
    .verdict_retry(verdict_retry),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_qp(event_qp),
    .event_rate(event_rate),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ref_clk(ref_clk),
    .ring_clk(ring_clk),
    .test_clk(test_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire core_clk = core_clk_out;

  // Core-side state
  longint cycle;
  bit core_live;
  longint reset_edges;
  longint release_cycle;
  longint ready_cycle;
  bit waiting_ready;
  int init_cycles_min;

  query_mode_t query_mode;
  int query_percent;
  int query_pool[$];
  int single_qp;
  int single_length_low;
  int single_length_high;
  bit query_free;
  int next_tag;

  event_mode_t event_mode;
  event_item_t event_script[$];
  int event_period;
  longint next_event_cycle;
  longint event_offer_cycle;
  longint query_offer_cycle;
  int query_budget;
  bit event_window;
  bit power_up;
  bit pll_restart;
  int event_pool[$];
  int claim_percent;
  int release_percent;
  bit window_queries;
  int event_accepts;
  longint first_event_accept;
  longint last_event_accept;
  longint event_max_wait;
  bit accept_log_on;
  longint accept_log[$];
  int accepts_before_refusal;

  ready_mode_t ready_mode;
  int ready_percent;

  longint qp_block_until[QP_COUNT];
  longint qp_window_until[QP_COUNT];
  longint qp_last_query[QP_COUNT];
  bit qp_ghost[QP_COUNT];

  directed_item_t directed_queries[$];
  directed_item_t directed_events[$];
  directed_item_t directed_expect[int];
  bit directed_query_due;
  bit directed_event_due;

  int outstanding;
  int outstanding_max;
  longint queries_accepted;
  longint verdicts_taken;
  int latency_max;
  int latency_min;
  bit measure_on;
  longint measure_cycles;
  longint measure_verdicts;
  longint verdict_gap_cycles;
  bit gap_watch;

  // Progress and failure reporting
  function automatic void fail(string message);
    $display("ERROR [%s] cycle %0d time %0t: %s", test_name, cycle, $time, message);
    error_count++;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Clock generation
  initial begin
    ref_clk = 0;
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      real half;

      // Follow the scan clock in test mode
      // The design then runs its ring domain on test_clk, and the ring agent
      // must sample on the same edges.
      if (test_mode) begin
        @(test_clk);
        ring_clk = test_clk;
        continue;
      end

      half = ring_period_ns / 2.0 + ring_shift_ns;
      ring_shift_ns = 0.0;
      if (ring_jitter_pct > 0)
        half = half * (100.0 + ring_rng.range(-ring_jitter_pct, ring_jitter_pct)) / 100.0;
      #(half) ring_clk = ~ring_clk;
    end
  end

  initial begin
    test_clk = 0;
    #2.1;
    forever #5.0 test_clk = ~test_clk;
  end

  // Forwarded clock
  // The PLL fixes no phase against ref_clk at a start, so the phase seen at
  // the first edge after the core becomes ready must then hold. A gap of
  // more than a ref_clk period between rising edges is a stop, after which
  // the phase is taken again.
  realtime core_clock_change = 0.0;
  realtime core_clock_rise = -1000.0;
  realtime reference_rise = 0.0;
  real core_clock_phase = 0.0;
  bit core_clock_tracking = 0;

  always @(posedge ref_clk) reference_rise = $realtime;

  always @(test_mode) begin
    core_clock_change = $realtime;
    core_clock_tracking = 0;
  end

  always @(core_clk_out) begin
    real high_time;
    real core_period;
    real since_rise;
    real phase;
    high_time = $realtime - core_clock_change;
    core_clock_change = $realtime;
    core_period = period_ns / 8.0;

    // Check the high phase at each falling edge
    if (test_mode === 1'b0 && core_clk_out === 1'b0) begin
      if (high_time > period_ns / 2.0 + 0.001)
        fail($sformatf("core_clk_out was high for %.3f ns, the longest high phase of clk_core is %.3f ns", high_time, period_ns / 2.0));
      if (core_clock_tracking && (high_time < core_period / 2.0 - 0.001 || high_time > core_period / 2.0 + 0.001))
        fail($sformatf("core_clk_out high for %.3f ns after lock, expected %.3f ns", high_time, core_period / 2.0));
    end

    // Check period and phase against ref_clk at each rising edge
    if (test_mode === 1'b0 && core_clk_out === 1'b1) begin
      since_rise = $realtime - core_clock_rise;
      phase = $realtime - reference_rise;
      phase = phase - $floor(phase / core_period + 0.0005) * core_period;
      if (!core_live || waiting_ready || since_rise > period_ns) begin
        core_clock_tracking = 0;
      end else if (!core_clock_tracking) begin
        core_clock_tracking = 1;
        core_clock_phase = phase;
        note($sformatf("core_clk_out rises %.3f ns after each rising edge of ref_clk (modulo %.3f ns)", phase, core_period));
      end else begin
        if (since_rise < core_period - 0.001 || since_rise > core_period + 0.001)
          fail($sformatf("core_clk_out period %.3f ns after lock, expected %.3f ns", since_rise, core_period));
        if (phase < core_clock_phase - 0.001 || phase > core_clock_phase + 0.001)
          fail($sformatf("core_clk_out phase against ref_clk moved from %.3f to %.3f ns after lock", core_clock_phase, phase));
      end
      core_clock_rise = $realtime;
    end
  end

  // Check that a stopped core clock rests low
  always begin
    #(1.0);
    if (test_mode === 1'b0 && core_clk_out === 1'b1 && $realtime - core_clock_change > period_ns / 2.0 + 0.001)
      fail($sformatf("core_clk_out rests high for %.3f ns in functional mode", $realtime - core_clock_change));
  end

  // Run-time options
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.4;

    // Take a core clock period as one eighth of the reference
    // The bench also judges a bank where it stands, and a bank's first clock
    // is the 0.8 ns core clock that the PLL makes from the reference.
    if (period_ns < 3.2) period_ns = period_ns * 8.0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    trace_ring = $test$plusargs("trace_ring");
    rng = new(seed);
    ring_rng = new(seed + 77);
    model = new();
    ring_period_ns = 10.0;
    ring_jitter_pct = 0;
  end

  // Pick a length near the tokens of a QP, or anywhere in range
  function automatic int pick_length(int qp);
    longint tokens;
    int length;
    tokens = model.tokens_now(qp);
    if (model.mapped[qp] && tokens >= 0 && rng.chance(60)) begin
      length = int'(tokens / 16) + rng.range(-8, 8);
      if (rng.chance(30)) length = int'(tokens / 16) + rng.range(-400, 400);
    end else begin
      length = rng.log_range(1, 16383);
    end
    if (length < 1) length = 1;
    if (length > 16383) length = 16383;
    return length;
  endfunction

  // Choose the next query, return 0 for none
  function automatic bit next_query(output int qp, output int length, output bit free);
    free = 0;
    qp = 0;
    length = 1;
    case (query_mode)
      QUERY_POOL: begin
        if (!rng.chance(query_percent) || query_pool.size() == 0) return 0;
        for (int attempt = 0; attempt < 6; attempt++) begin
          int candidate;
          candidate = query_pool[rng.range(0, query_pool.size() - 1)];
          if (cycle + 1 < qp_block_until[candidate]) continue;
          if (event_valid && event_qp == candidate) continue;
          qp = candidate;
          if (cycle + 1 < qp_window_until[candidate]) begin
            length = 16383;
            free = 1;
          end else begin
            length = pick_length(candidate);
            free = qp_ghost[candidate];
          end
          return 1;
        end
        qp = QUIET_QP_FIRST + rng.range(0, QP_COUNT - 1 - QUIET_QP_FIRST);
        length = rng.range(1, 16383);
        return 1;
      end
      QUERY_SINGLE: begin
        if (!rng.chance(query_percent)) return 0;
        qp = single_qp;
        length = rng.range(single_length_low, single_length_high);
        free = qp_ghost[qp];
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Pick a rate below the line rate
  function automatic int pick_rate();
    int limit;
    limit = model.line_rate - 1;
    if (limit < 0) limit = 0;
    case (rng.range(0, 9))
      0: return 0;
      1: return rng.range(1, 64);
      2: return limit;
      3, 4: return rng.log_range(1, limit);
      default: return rng.range(limit / 8, limit);
    endcase
  endfunction

  // Pick a rate at or above the line rate
  function automatic int pick_high_rate();
    case (rng.range(0, 3))
      0: return model.line_rate;
      1: return (1 << 19) - 1;
      default: return rng.range(model.line_rate, (1 << 19) - 1);
    endcase
  endfunction

  // Choose the next random event, return 0 for none
  function automatic bit next_random_event(output event_item_t item);
    item.window = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int candidate;
      candidate = event_pool[rng.range(0, event_pool.size() - 1)];
      if (cycle - qp_last_query[candidate] <= GUARD_BEFORE) continue;
      if (query_valid && query_qp == candidate) continue;
      item.qp = candidate;
      if (model.mapped[candidate]) begin
        item.rate = rng.chance(release_percent) ? pick_high_rate() : pick_rate();
      end else begin
        item.rate = rng.chance(claim_percent) ? pick_rate() : pick_high_rate();
        item.window = window_queries && item.rate < 20000;
      end
      return 1;
    end
    return 0;
  endfunction

  // Choose the next event, return 0 for none
  function automatic bit next_event(output event_item_t item);
    item.qp = 0;
    item.rate = 0;
    item.window = 0;
    if (cycle + 1 < next_event_cycle) return 0;
    case (event_mode)
      EVENT_SCRIPT: begin
        if (event_script.size() == 0) return 0;
        item = event_script.pop_front();
        return 1;
      end
      EVENT_RANDOM: return next_random_event(item);
      EVENT_KEEP_RATE: begin
        item.qp = single_qp;
        item.rate = model.rate[single_qp];
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_ON: return 1;
      READY_RANDOM: return rng.chance(ready_percent);
      default: return 0;
    endcase
  endfunction

  // Core-side driver, monitor and scoreboard
  always @(posedge core_clk) begin : core_side
    bit query_taken;
    bit event_taken;
    bit verdict_taken;
    int qp;
    int length;
    bit free;
    event_item_t item;
    rlp_expect expect_item;
    event_action_t action;
    int latency;

    cycle = cycle + 1;
    query_taken = query_valid && query_ready;
    event_taken = event_valid && event_ready;
    verdict_taken = verdict_valid && verdict_ready;

    // Track the core reset and the initialization after it
    if (pll_restart && core_live && !waiting_ready && !query_ready && !event_ready) begin
      note("core held in reset while the PLL is unlocked");
      waiting_ready = 1;
      core_live = 0;
      release_cycle = cycle;
      pll_restart = 0;
    end
    if (!core_rst_n) begin
      if (core_live) note("core reset seen, traffic in flight is dropped");
      core_live = 0;
      waiting_ready = 1;
      reset_edges++;
      if (reset_edges > (power_up ? 8 : 3) && (query_ready || event_ready || verdict_valid))
        fail($sformatf("query_ready %0d event_ready %0d verdict_valid %0d at edge %0d of the core reset",
                       query_ready, event_ready, verdict_valid, reset_edges));
      release_cycle = cycle;
    end else begin
      reset_edges = 0;
      if (waiting_ready) begin
        if (!core_live) begin
          model.clear(cycle);
          outstanding = 0;
          core_live = 1;
        end
        if (query_ready || event_ready) begin
          ready_cycle = cycle;
          waiting_ready = 0;
          power_up = 0;
          note($sformatf("ready %0d cycles after the core reset was released", ready_cycle - release_cycle));
          if (ready_cycle - release_cycle < init_cycles_min)
            fail($sformatf("ready after %0d cycles, initialization takes %0d", ready_cycle - release_cycle, init_cycles_min));
        end
        if (verdict_valid) fail("verdict_valid during initialization");
      end
    end

    // Check for unknown values on the core outputs
    if (core_live && !waiting_ready && $isunknown({query_ready, event_ready, verdict_valid}))
      fail($sformatf("unknown handshake output: query_ready %b event_ready %b verdict_valid %b",
                     query_ready, event_ready, verdict_valid));
    if (core_live && verdict_taken && $isunknown({verdict_tag, verdict_eligible, verdict_retry}))
      fail($sformatf("unknown verdict: tag %h eligible %b retry %h", verdict_tag, verdict_eligible, verdict_retry));

    // Accepted query
    if (query_taken && core_live) begin
      expect_item = model.apply_query(query_tag, query_qp, query_length, cycle, query_free);
      qp_last_query[query_qp] = cycle;
      queries_accepted++;
      outstanding++;
      if (outstanding > outstanding_max) outstanding_max = outstanding;
      if (outstanding > ROB_ENTRIES) fail($sformatf("%0d verdicts outstanding, the reorder buffer has %0d", outstanding, ROB_ENTRIES));
      if (directed_query_due) begin
        directed_item_t entry;
        entry = directed_queries.pop_front();
        directed_expect[query_tag] = entry;
      end
    end else if (directed_query_due && core_live) begin
      fail($sformatf("directed query on qp %0d not accepted at cycle %0d", query_qp, cycle));
    end
    directed_query_due = 0;

    // Accepted event
    if (event_taken && core_live) begin
      action = model.apply_event(event_qp, event_rate, cycle);
      event_accepts++;
      if (first_event_accept < 0) first_event_accept = cycle;
      last_event_accept = cycle;
      if (cycle - event_offer_cycle > event_max_wait) event_max_wait = cycle - event_offer_cycle;
      if (event_window && action == EVENT_CLAIM
          && longint'(model.rate[event_qp]) * ((GUARD_AFTER + GUARD_BEFORE) / TICK_CYCLES + 3) < 16 * 16383) begin
        qp_block_until[event_qp] = cycle;
        qp_window_until[event_qp] = cycle + GUARD_AFTER;
      end else begin
        qp_block_until[event_qp] = cycle + GUARD_AFTER;
      end
      if (directed_event_due) void'(directed_events.pop_front());
      if (accept_log_on) accept_log.push_back(cycle);
    end else if (directed_event_due && core_live) begin
      fail($sformatf("directed event on qp %0d not accepted at cycle %0d", event_qp, cycle));
    end
    directed_event_due = 0;
    if (accept_log_on && event_valid && !event_ready && accepts_before_refusal < 0)
      accepts_before_refusal = accept_log.size();

    // Verdict
    if (verdict_taken && core_live) begin
      expect_item = model.pending.size() > 0 ? model.pending[0] : null;

      // Judge a refill probe ahead of the scoreboard, so that its own description is reported
      if (directed_expect.exists(verdict_tag) && directed_expect[verdict_tag].probe != "") begin
        directed_item_t entry;
        entry = directed_expect[verdict_tag];
        directed_expect.delete(verdict_tag);
        if (verdict_eligible != entry.eligible || verdict_retry < entry.retry_low || verdict_retry > entry.retry_high)
          fail($sformatf("%s: got eligible %0d retry %0d, expected eligible %0d retry %0d..%0d",
                         entry.probe, verdict_eligible, verdict_retry, entry.eligible, entry.retry_low, entry.retry_high));
      end
      if (!model.check_verdict(verdict_tag, verdict_eligible, verdict_retry, cycle)) begin
        fail(model.last_error);
      end else begin
        latency = int'(cycle - expect_item.accept_cycle);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (directed_expect.exists(verdict_tag)) begin
          directed_item_t entry;
          entry = directed_expect[verdict_tag];
          directed_expect.delete(verdict_tag);
          if (verdict_eligible != entry.eligible || verdict_retry < entry.retry_low || verdict_retry > entry.retry_high)
            fail($sformatf("directed case qp %0d length %0d: got eligible %0d retry %0d, case file expects eligible %0d retry %0d..%0d",
                           entry.qp, entry.value, verdict_eligible, verdict_retry, entry.eligible, entry.retry_low, entry.retry_high));
        end
      end
      verdicts_taken++;
      outstanding--;
    end

    // Throughput and gap measurement
    if (measure_on) begin
      measure_cycles++;
      if (verdict_taken) measure_verdicts++;
    end
    if (gap_watch && core_live && !verdict_taken) verdict_gap_cycles++;

    // Watchdogs on the core side
    if (core_live && model.pending.size() > 0) begin
      rlp_expect oldest;
      oldest = model.pending[0];
      if (cycle - oldest.accept_cycle > 4000)
        fail($sformatf("no verdict for tag %0d (qp %0d) accepted at cycle %0d", oldest.tag, oldest.qp, oldest.accept_cycle));
    end
    if (core_live && !waiting_ready && query_valid && !query_taken && cycle - query_offer_cycle > 5000)
      fail($sformatf("query on qp %0d offered since cycle %0d is not accepted", query_qp, query_offer_cycle));
    if (core_live && !waiting_ready && event_valid && !event_taken && cycle - event_offer_cycle > 20000)
      fail($sformatf("event on qp %0d offered since cycle %0d is not accepted", event_qp, event_offer_cycle));

    // Next query
    if (!query_valid || query_taken) begin
      if (query_mode == QUERY_DIRECTED) begin
        if (directed_queries.size() > 0 && directed_queries[0].target == cycle + 1) begin
          query_valid <= 1;
          query_qp <= 13'(directed_queries[0].qp);
          query_length <= 14'(directed_queries[0].value);
          query_tag <= 9'(next_tag);
          query_free <= 0;
          next_tag = (next_tag + 1) % 512;
          directed_query_due = 1;
        end else begin
          query_valid <= 0;
        end
      end else if (query_budget != 0 && next_query(qp, length, free)) begin
        if (query_budget > 0) query_budget--;
        query_offer_cycle = cycle + 1;
        query_valid <= 1;
        query_qp <= 13'(qp);
        query_length <= 14'(length);
        query_tag <= 9'(next_tag);
        query_free <= free;
        next_tag = (next_tag + 1) % 512;
        qp_last_query[qp] = cycle + 1;
      end else begin
        query_valid <= 0;
      end
    end

    // Next event
    if (!event_valid || event_taken) begin
      if (event_mode == EVENT_DIRECTED) begin
        if (directed_events.size() > 0 && directed_events[0].target == cycle + 1) begin
          event_valid <= 1;
          event_qp <= 13'(directed_events[0].qp);
          event_rate <= 19'(directed_events[0].value);
          event_window <= 0;
          event_offer_cycle = cycle + 1;
          directed_event_due = 1;
        end else begin
          event_valid <= 0;
        end
      end else if (next_event(item)) begin
        event_valid <= 1;
        event_qp <= 13'(item.qp);
        event_rate <= 19'(item.rate);
        event_window <= item.window;
        event_offer_cycle = cycle + 1;
        if (event_mode != EVENT_KEEP_RATE) qp_block_until[item.qp] = NEVER;
        next_event_cycle = cycle + 1 + event_period;
      end else begin
        event_valid <= 0;
      end
    end

    verdict_ready <= choose_ready();
  end

  // Ring side
  int ring_busy;
  string ring_current;
  int ring_received;
  logic [7:0] ring_first_byte;
  bit trace_ring;
  longint ring_cycle;
  int ring_out_percent;
  int ring_gap_max;
  longint verdicts_at_ring_cycle[64];

  int ring_resets;
  bit ring_started;

  always @(negedge ring_rst_n) ring_resets++;

  // Times of the last request byte taken and of the first response byte offered
  realtime request_taken = 0.0;
  realtime response_offered = 0.0;
  bit response_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) request_taken = $realtime;
    if (ring_out_valid && !response_seen) begin
      response_offered = $realtime;
      response_seen = 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    verdicts_at_ring_cycle[ring_cycle % 64] = model.verdicts;
    if (ring_rst_n && ring_started && $isunknown({ring_in_ready, ring_out_valid}))
      fail($sformatf("unknown ring handshake: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    if (ring_out_valid && ring_out_ready && $isunknown(ring_out_data))
      fail("unknown response byte on the ring");
    if (ring_out_valid && ring_out_ready && ring_busy == 0 && ring_rst_n)
      fail($sformatf("response byte %02x with no access in progress", ring_out_data));
  end

  // Ring inputs change 0.2 ns after an edge, so that no edge sees them move
  task automatic ring_step();
    @(posedge ring_clk);
    #0.2;
  endtask

  // Send one byte, return 0 when a ring reset drops the frame
  task automatic ring_send(input logic [7:0] data, input int resets, output bit sent);
    int gap;
    int wait_cycles;
    gap = (ring_gap_max > 0) ? ring_rng.range(0, ring_gap_max) : 0;
    repeat (gap) ring_step();
    ring_in_valid = 1;
    ring_in_data = data;
    wait_cycles = 0;
    sent = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_resets != resets) break;
      if (ring_in_ready && ring_rst_n) begin
        sent = 1;
        break;
      end
      if (ring_rst_n) wait_cycles++;
      if (wait_cycles > 5000) begin
        fail($sformatf("ring_in_ready stays 0 during the %s", ring_current));
        break;
      end
    end
    #0.2;
    ring_in_valid = 0;
  endtask

  // Receive one byte, return 0 when a ring reset drops the frame
  task automatic ring_receive(input int resets, output logic [7:0] data, output bit received);
    int wait_cycles;
    wait_cycles = 0;
    received = 0;
    data = 0;
    forever begin
      ring_out_ready = ring_rng.chance(ring_out_percent);
      @(posedge ring_clk);
      if (ring_resets != resets) break;
      if (ring_out_valid && ring_out_ready) begin
        data = ring_out_data;
        received = 1;
        if (ring_received == 0) ring_first_byte = data;
        ring_received++;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 5000) begin
        fail($sformatf("no response byte on the ring for the %s after %0d response bytes (first %02x)", ring_current, ring_received, ring_first_byte));
        break;
      end
      #0.2;
    end
    #0.2;
    ring_out_ready = 1;
  endtask

  // Perform one register access, with done at 0 when a ring reset dropped it
  task automatic ring_transfer(input bit write, input int address, input int data,
                               output int read_data, output bit error, output bit done);
    logic [7:0] header;
    logic [7:0] high;
    logic [7:0] low;
    bit ok;
    int resets;
    ring_step();
    if (write) ring_current = $sformatf("write of %02x", address);
    else ring_current = $sformatf("read of %02x", address);
    ring_received = 0;
    resets = ring_resets;
    ring_busy++;
    read_data = 0;
    error = 0;
    done = 0;
    ring_send({write, 7'(address)}, resets, ok);
    if (ok && write) ring_send(8'(data >> 8), resets, ok);
    if (ok && write) ring_send(8'(data), resets, ok);
    if (ok) ring_receive(resets, header, ok);
    if (ok && !write) ring_receive(resets, high, ok);
    if (ok && !write) ring_receive(resets, low, ok);
    ring_busy--;
    if (trace_ring) note($sformatf("ring %s: %s header %02x data %02x%02x", ring_current, ok ? "done" : "dropped", header, high, low));
    if (!ok) return;
    done = 1;
    error = header[7];
    if (header[6:0] != 7'(address))
      fail($sformatf("response header %02x for an access to address %02x", header, address));
    if (!write) begin
      read_data = {high, low};
      if (error && read_data != 0) fail($sformatf("error response to a read of %02x carries data %04x", address, read_data));
    end
  endtask

  // Ring agent, the only process that drives the register ring
  typedef struct {
    int id;
    bit write;
    int address;
    int data;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int ring_next_id;
  int ring_read_data[int];
  bit ring_error[int];
  bit ring_done[int];
  bit ring_finished[int];

  initial begin : ring_agent
    ring_request_t request;
    int read_data;
    bit error;
    bit done;
    forever begin
      @(posedge ring_clk);
      if (ring_requests.size() == 0) continue;
      request = ring_requests.pop_front();
      ring_transfer(request.write, request.address, request.data, read_data, error, done);
      ring_read_data[request.id] = read_data;
      ring_error[request.id] = error;
      ring_done[request.id] = done;
      ring_finished[request.id] = 1;
    end
  end

  task automatic ring_access(input bit write, input int address, input int data,
                             output int read_data, output bit error, output bit done);
    ring_request_t request;
    request.id = ring_next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    ring_next_id++;
    ring_requests.push_back(request);
    while (!ring_finished.exists(request.id)) @(posedge ring_clk);
    read_data = ring_read_data[request.id];
    error = ring_error[request.id];
    done = ring_done[request.id];
    ring_finished.delete(request.id);
  endtask

  task automatic reg_read(input int address, output int value, output bit error);
    bit done;
    ring_access(0, address, 0, value, error, done);
    if (!done) fail($sformatf("read of %02x dropped without a ring reset", address));
  endtask

  task automatic reg_write(input int address, input int value, output bit error);
    int unused;
    bit done;
    ring_access(1, address, value, unused, error, done);
    if (!done) fail($sformatf("write of %02x dropped without a ring reset", address));
  endtask

  task automatic expect_read(input int address, input int expected, input string name);
    int value;
    bit error;
    reg_read(address, value, error);
    if (error) fail($sformatf("read of %s (%02x) answered with an error", name, address));
    else if (value != expected) fail($sformatf("%s (%02x) reads %04x, expected %04x", name, address, value, expected));
  endtask

  task automatic expect_write(input int address, input int value, input bit expected_error, input string name);
    bit error;
    reg_write(address, value, error);
    if (error != expected_error)
      fail($sformatf("write of %04x to %s (%02x) gives error %0d, expected %0d", value, name, address, error, expected_error));
  endtask

  task automatic expect_read_error(input int address, input string name);
    int value;
    bit error;
    reg_read(address, value, error);
    if (!error) fail($sformatf("read of %s (%02x) returned %04x without an error", name, address, value));
  endtask

  // Core-side steps used by the runs
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (!core_live || waiting_ready) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail("core never became ready");
        return;
      end
    end
  endtask

  // Stop new traffic and wait until every verdict is taken and every event has settled
  task automatic quiesce();
    int guard;
    query_mode = QUERY_OFF;
    event_mode = EVENT_OFF;
    ready_mode = READY_ON;
    guard = 0;
    while (query_valid || event_valid || model.pending.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 10000) begin
        fail($sformatf("traffic does not drain: %0d verdicts pending", model.pending.size()));
        return;
      end
    end
    wait_core(300);
    repeat (8) @(posedge ring_clk);
  endtask

  // Offer a list of events back to back or at a fixed period, and wait until all are accepted
  task automatic send_events(input event_item_t items[$], input int period);
    int guard;
    event_period = period;
    foreach (items[i]) event_script.push_back(items[i]);
    event_mode = EVENT_SCRIPT;
    guard = 0;
    while (event_script.size() > 0 || event_valid) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("scripted events are not accepted");
        return;
      end
    end
    event_mode = EVENT_OFF;
    event_period = 0;
  endtask

  task automatic claim_qps(input int qps[$], input int rate_low, input int rate_high);
    event_item_t items[$];
    foreach (qps[i]) begin
      event_item_t item;
      item.qp = qps[i];
      item.rate = rng.range(rate_low, rate_high);
      item.window = 0;
      items.push_back(item);
    end
    send_events(items, 0);
  endtask

  // Read every core register and compare with the model
  task automatic check_registers(input string where);
    int counts[BANKS];
    int value;
    bit error;
    note($sformatf("register check %s", where));
    for (int b = 0; b < BANKS; b++) begin
      reg_read(REG_FREE_COUNT0 + b, counts[b], error);
      if (error) fail($sformatf("FREE_COUNT%0d read error", b));
    end
    if (!model.check_free_counts(counts))
      fail($sformatf("FREE_COUNT0-3 read %0d %0d %0d %0d, the allocator gives %0d %0d %0d %0d",
                     counts[0], counts[1], counts[2], counts[3],
                     model.expected_free(0), model.expected_free(1), model.expected_free(2), model.expected_free(3)));
    expect_read(REG_CLAIMS, model.claims & 'hFFFF, "CLAIMS");
    expect_read(REG_RELEASES, model.releases & 'hFFFF, "RELEASES");
    expect_read(REG_CLAIM_FAILS, model.claim_fails & 'hFFFF, "CLAIM_FAILS");
    expect_read(REG_VERDICTS, model.verdicts & 'hFFFF, "VERDICTS");
    expect_read(REG_BANK_ERROR, 0, "BANK_ERROR");
    expect_read(REG_LINE_RATE, model.line_rate, "LINE_RATE");
    note($sformatf("claims %0d releases %0d failed claims %0d verdicts %0d free %0d %0d %0d %0d",
                   model.claims, model.releases, model.claim_fails, model.verdicts,
                   counts[0], counts[1], counts[2], counts[3]));
  endtask

  // Change LINE_RATE with no event in flight
  task automatic set_line_rate(input int value);
    bit error;
    reg_write(REG_LINE_RATE, value, error);
    if (error) fail("LINE_RATE write answered with an error");
    model.line_rate = value;
    repeat (4) @(posedge ring_clk);
  endtask

  // Power-up, reset release and initialization
  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    #200;
    ring_rst_n = 1;
    #100;
    ring_started = 1;
    core_rst_n = 1;
    note("resets released, waiting for the PLL and the initialization");
    wait_core_ready();
    note("core ready");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 3, "STATUS");
  endtask

  // Distinct QPs spread over both map halves and many words
  function automatic void spread_qps(output int qps[$], input int count, input int first);
    qps.delete();
    for (int i = 0; i < count; i++) qps.push_back((first + i * 37) % QUIET_QP_FIRST);
  endfunction

  // QPs that appear in none of the given lists
  function automatic void fresh_qps(output int qps[$], input int count, input int used[$]);
    bit taken[int];
    foreach (used[i]) taken[used[i]] = 1;
    qps.delete();
    for (int q = QUIET_QP_FIRST - 1; q >= 0 && qps.size() < count; q--)
      if (!taken.exists(q)) qps.push_back(q);
  endfunction

  // Start measuring verdicts per cycle
  task automatic measure_start();
    measure_cycles = 0;
    measure_verdicts = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    measure_on = 1;
  endtask

  function automatic real measure_pct();
    if (measure_cycles == 0) return 0.0;
    return 100.0 * measure_verdicts / measure_cycles;
  endfunction

  // Find the tick phase with a rate of one byte a tick and a query each cycle
  task automatic calibrate_phase(input int qp);
    int qps[$];
    qps.push_back(qp);
    claim_qps(qps, 16, 16);
    wait_core(GUARD_AFTER + 8);
    single_qp = qp;
    single_length_low = 1;
    single_length_high = 1;
    query_percent = 100;
    query_mode = QUERY_SINGLE;
    wait_core(96);
    quiesce();
    note($sformatf("%0d tick phases left after calibration", model.phases_alive()));
    if (model.phases_alive() != 1) fail("calibration leaves the tick phase undecided");
  endtask

  // Read a directed case written by the reference model and schedule it
  logic [95:0] case_words [0:4095];

  task automatic run_case(input string file);
    int phase;
    int base_tick;
    longint base_cycle;
    int count;
    int guard;
    for (int i = 0; i < 4096; i++) case_words[i] = '1;
    $readmemh(file, case_words);
    phase = -1;
    for (int p = 0; p < TICK_CYCLES; p++) if (model.phase_alive[p]) begin
      phase = p;
      break;
    end
    base_tick = model.tick_of(phase, cycle) + 4;
    base_cycle = longint'(base_tick) * TICK_CYCLES + model.anchor - phase;
    count = 0;
    for (int i = 0; i < 4096 && case_words[i][95:92] != 4'hF; i++) begin
      directed_item_t entry;
      entry.qp = int'(case_words[i][91:76]);
      entry.value = int'(case_words[i][75:56]);
      entry.target = base_cycle + longint'(case_words[i][55:40]) * TICK_CYCLES + case_words[i][39:36];
      entry.eligible = int'(case_words[i][35:32]);
      entry.retry_low = int'(case_words[i][31:16]);
      entry.retry_high = int'(case_words[i][15:0]);
      if (case_words[i][95:92] == 0) directed_queries.push_back(entry);
      else directed_events.push_back(entry);
      count++;
    end
    note($sformatf("directed case %s: %0d queries and %0d events from tick %0d", file,
                   directed_queries.size(), directed_events.size(), base_tick));
    if (count == 0) fail($sformatf("directed case %s is empty or missing", file));
    query_mode = QUERY_DIRECTED;
    event_mode = EVENT_DIRECTED;
    guard = 0;
    while (directed_queries.size() > 0 || directed_events.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("directed case does not finish");
        break;
      end
    end
    quiesce();
    if (directed_expect.size() != 0) fail($sformatf("%0d directed verdicts not seen", directed_expect.size()));
  endtask

  // Runs

  task automatic run_workload();
    int qps[$];
    real phase1_pct;
    real phase2_pct;
    int phase1_latency;
    int phase2_latency;
    start_up();
    spread_qps(qps, 256, 11);
    claim_qps(qps, 2000, 20000);
    wait_core(GUARD_AFTER);
    note("phase 1: one query per cycle over 256 QPs in every bank, a rate update every 4 cycles");
    query_pool = qps;
    event_pool = qps;
    query_percent = 100;
    claim_percent = 100;
    release_percent = 0;
    event_period = 4;
    ready_mode = READY_ON;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(200);
    measure_start();
    wait_core(3000);
    measure_on = 0;
    phase1_pct = measure_pct();
    phase1_latency = latency_max;
    note($sformatf("phase 1: %0d verdicts in %0d cycles (%.1f%%), latency %0d to %0d cycles",
                   measure_verdicts, measure_cycles, phase1_pct, latency_min, latency_max));
    quiesce();
    note("phase 2: one query per cycle on one QP, which takes a rate update every 4 cycles");
    single_qp = qps[5];
    single_length_low = 1;
    single_length_high = 2 * (model.rate[single_qp] / 256) + 2;
    query_percent = 100;
    event_period = 4;
    query_mode = QUERY_SINGLE;
    event_mode = EVENT_KEEP_RATE;
    wait_core(200);
    measure_start();
    wait_core(3000);
    measure_on = 0;
    phase2_pct = measure_pct();
    phase2_latency = latency_max;
    note($sformatf("phase 2: %0d verdicts in %0d cycles (%.1f%%), latency %0d to %0d cycles",
                   measure_verdicts, measure_cycles, phase2_pct, latency_min, latency_max));
    quiesce();
    check_registers("after the workload");
    $display("FIGURE sustained_verdict_pct %.1f", (phase1_pct < phase2_pct) ? phase1_pct : phase2_pct);
    $display("FIGURE workload_latency_max_cycles %0d", (phase1_latency > phase2_latency) ? phase1_latency : phase2_latency);
    $display("FIGURE cycles %0d", cycle);
    if (phase1_pct < 100.0 || phase2_pct < 100.0) fail("sustained verdict rate below one per cycle");
    if (phase1_latency > 16 || phase2_latency > 16) fail("workload latency exceeds the bound of 16 cycles");
  endtask

  // Offer one query alone and return its latency
  task automatic single_query_latency(input int qp, output int latency);
    single_qp = qp;
    single_length_low = 1;
    single_length_high = 64;
    query_percent = 100;
    latency_max = 0;
    query_budget = 1;
    query_mode = QUERY_SINGLE;
    while (query_budget != 0 || query_valid) @(posedge core_clk);
    quiesce();
    query_budget = -1;
    latency = latency_max;
  endtask

  task automatic run_latency();
    int qps[$];
    int latency;
    int overall;
    int reference;
    start_up();
    spread_qps(qps, 8, 501);
    claim_qps(qps, 20000, 20000);
    wait_core(GUARD_AFTER);
    check_registers("after 8 claims");
    overall = 0;
    reference = -1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++) begin
        int qp;
        string kind;
        qp = (i < 8) ? qps[i] : QUIET_QP_FIRST + i + round;
        kind = (i < 8) ? $sformatf("claim %0d of 8, bank position %0d", i, i % 4) : "unmapped";
        single_query_latency(qp, latency);
        note($sformatf("qp %0d (%s): latency %0d cycles", qp, kind, latency));
        if (reference < 0) reference = latency;
        if (latency != reference) fail($sformatf("latency %0d for qp %0d differs from %0d", latency, qp, reference));
        if (latency > overall) overall = latency;
      end
    end
    if (overall != 14) note($sformatf("uncontended latency is %0d cycles, the nominal figure is 14", overall));
    if (overall > 16) fail($sformatf("latency %0d cycles exceeds the bound of 16", overall));
    $display("FIGURE latency_max_cycles %0d", overall);
    idle_refill(qps);
  endtask

  // Check the refill after 512 idle ticks or more
  // Only such a gap sets the high half of the refill product (rate times
  // elapsed ticks / 512). Each rate keeps its bucket below full, so every bit
  // of the product reaches the verdict. A burst of queries drains the bucket,
  // asks for one byte more than it holds, then for exactly its whole bytes.
  task automatic idle_refill(input int latency_qps[$]);
    int qps[$];
    int used[$];
    int gap[$];
    longint order[$];
    event_item_t items[$];
    int phase;
    int start;
    int count;
    int probes;
    int full;
    int guard;
    longint next_cycle;
    int bank_limiters[BANKS];
    int idle_low[BANKS];
    int idle_high[BANKS];
    int bits_set[BANKS][13];
    qps = {};
    used = latency_qps;
    gap = {};
    order = {};
    items = {};
    phase = -1;
    start = -1;
    count = 0;
    probes = 0;
    full = 0;
    guard = 0;
    next_cycle = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_limiters[b] = 0;
      idle_low[b] = TICK_MOD;
      idle_high[b] = 0;
      for (int bit_index = 0; bit_index < 13; bit_index++) bits_set[b][bit_index] = 0;
    end

    // Calibrate the tick phase on a fresh QP
    fresh_qps(qps, 1, used);
    note($sformatf("idle refill: calibrating the tick phase on qp %0d", qps[0]));
    calibrate_phase(qps[0]);
    used.push_back(qps[0]);
    check_registers("after the calibration claim");
    for (int p = TICK_CYCLES - 1; p >= 0; p--) if (model.phase_alive[p]) phase = p;
    for (int s = BANKS - 1; s >= 0; s--) if (model.start_alive[s]) start = s;
    if (phase < 0 || start < 0) begin
      fail("idle refill: no tick phase or allocator start is left");
      return;
    end

    // Claim every free limiter
    // The index of a limiter is not seen at the ports, so the whole pool is
    // taken, which puts limiters on both token macros of every bank.
    count = model.free_total();
    fresh_qps(qps, count, used);
    foreach (qps[i]) begin
      event_item_t item;
      gap.push_back(512 * rng.range(1, 8) + rng.range(0, 127));
      item.qp = qps[i];
      item.rate = rng.range(1, int'((BUCKET - 1) / (gap[i] + 64)));
      item.window = 0;
      items.push_back(item);
    end
    note($sformatf("idle refill: claiming the %0d free limiters, each to be left idle for 512 to 4,223 ticks", count));
    send_events(items, 0);
    check_registers("with every limiter claimed");

    // Order the limiters by the cycle at which each has been idle long enough
    foreach (qps[i]) begin
      longint due;
      due = (longint'(model.last[phase][qps[i]]) + gap[i]) * TICK_CYCLES + model.anchor - phase;
      order.push_back(due * 2048 + i);
    end
    order.sort();

    // Plan each limiter's burst: drain, one byte over, then exactly its whole bytes
    next_cycle = cycle + 64;
    for (int n = 0; n < order.size(); n++) begin
      int slot;
      int qp;
      int bank;
      int rate;
      int last;
      int idle;
      int product;
      longint tokens;
      longint at;
      bit over_asked;
      bit done;
      string limiter;
      slot = int'(order[n] % 2048);
      qp = qps[slot];
      bank = model.bank_of[start][qp];
      rate = model.rate[qp];
      last = model.last[phase][qp];
      tokens = model.tokens[phase][qp];
      at = order[n] / 2048;
      if (at < next_cycle) at = next_cycle;
      idle = (model.tick_of(phase, at) - last) & (TICK_MOD - 1);
      refill(tokens, last, rate, model.tick_of(phase, at));
      product = rate * (idle / 512);
      if (tokens == BUCKET) full++;
      bank_limiters[bank]++;
      if (idle < idle_low[bank]) idle_low[bank] = idle;
      if (idle > idle_high[bank]) idle_high[bank] = idle;
      for (int bit_index = 0; bit_index < 13; bit_index++) bits_set[bank][bit_index] += (product >> bit_index) & 1;
      limiter = $sformatf("idle refill of qp %0d in bank %0d (rate %0d, %0d ticks idle, high product %0d)",
                          qp, bank, rate, idle, product);
      over_asked = 0;
      done = 0;
      while (!done) begin
        directed_item_t entry;
        int low;
        int high;
        refill(tokens, last, rate, model.tick_of(phase, at));
        entry.qp = qp;
        entry.target = at;
        entry.eligible = 1;
        entry.retry_low = 0;
        entry.retry_high = 0;
        low = 0;
        high = 0;
        if (tokens >= 16 * 16383) begin
          entry.value = (tokens / 16 - 8192 < 16383) ? int'(tokens / 16 - 8192) : 16383;
          entry.probe = $sformatf("%s, draining query of length %0d against %0d tokens", limiter, entry.value, tokens);
          tokens -= 16 * entry.value;
        end else if (!over_asked) begin
          entry.value = int'(tokens / 16) + 1;
          retry_bounds(16 * longint'(entry.value), tokens, rate, low, high);
          entry.eligible = 0;
          entry.retry_low = low;
          entry.retry_high = high;
          entry.probe = $sformatf("%s, query of length %0d one byte over %0d tokens", limiter, entry.value, tokens);
          over_asked = 1;
        end else begin
          entry.value = int'(tokens / 16);
          entry.probe = $sformatf("%s, query of length %0d against %0d tokens", limiter, entry.value, tokens);
          tokens -= 16 * entry.value;
          done = 1;
        end
        if (entry.value > 0) begin
          directed_queries.push_back(entry);
          probes++;
          at++;
        end
      end
      next_cycle = at;
    end

    // Report how the idle ticks and high product bits spread over the banks
    for (int b = 0; b < BANKS; b++) begin
      string counts;
      counts = "";
      for (int bit_index = 0; bit_index < 13; bit_index++) counts = {counts, $sformatf(" %0d", bits_set[b][bit_index])};
      note($sformatf("idle refill: bank %0d has %0d limiters idle %0d to %0d ticks, high product bits 0 to 12 set on%s",
                     b, bank_limiters[b], idle_low[b], idle_high[b], counts));
    end
    if (full > 0) note($sformatf("idle refill: %0d limiters reach a full bucket, their queries start later than planned", full));

    // Run the bursts at their planned cycles
    note($sformatf("idle refill: %0d queries from cycle %0d to %0d", probes, directed_queries[0].target, next_cycle - 1));
    query_mode = QUERY_DIRECTED;
    while (directed_queries.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("idle refill: the planned queries do not finish");
        break;
      end
    end
    quiesce();
    if (directed_expect.size() != 0) fail($sformatf("idle refill: %0d verdicts not seen", directed_expect.size()));
    note($sformatf("idle refill: %0d queries on %0d limiters checked", probes, count));
    check_registers("after the idle-refill queries");
  endtask

  task automatic run_claims();
    int held[$];
    int burst[$];
    int pool[$];
    event_item_t items[$];
    real pct;
    real interval;
    start_up();
    spread_qps(held, 64, 3);
    claim_qps(held, 4000, 20000);
    wait_core(GUARD_AFTER);

    // Queries on the same map half as the burst, at one per cycle
    foreach (held[i]) if (held[i] < 4096) pool.push_back(held[i]);
    for (int i = 0; i < 32; i++) pool.push_back(3000 + i);
    for (int q = 2048; q < 2048 + 256; q++) burst.push_back(q);
    foreach (burst[i]) qp_block_until[burst[i]] = NEVER;
    query_pool = pool;
    query_percent = 100;
    ready_mode = READY_ON;
    query_mode = QUERY_POOL;
    wait_core(100);

    note("claim burst: 256 claims on neighbouring QPs, one every 4 cycles");
    foreach (burst[i]) begin
      event_item_t item;
      item.qp = burst[i];
      item.rate = 1000 + 37 * i;
      item.window = 0;
      items.push_back(item);
    end
    event_accepts = 0;
    first_event_accept = -1;
    event_max_wait = 0;
    measure_start();
    send_events(items, 4);
    wait_core(40);
    measure_on = 0;
    pct = measure_pct();
    interval = real'(last_event_accept - first_event_accept) / (event_accepts - 1);
    note($sformatf("claim burst: %0d verdicts in %0d cycles (%.1f%%), one event every %.2f cycles, longest wait %0d",
                   measure_verdicts, measure_cycles, pct, interval, event_max_wait));
    $display("FIGURE claim_verdict_pct %.1f", pct);
    $display("FIGURE claim_event_interval_cycles %.2f", interval);
    if (pct < 100.0) fail($sformatf("verdict rate %.1f%% during the claim burst", pct));
    if (interval > 4.05) fail($sformatf("claims accepted every %.2f cycles, offered every 4", interval));

    // Query the claimed QPs as well, once they are past the window
    wait_core(GUARD_AFTER);
    foreach (burst[i]) begin
      qp_block_until[burst[i]] = 0;
      query_pool.push_back(burst[i]);
    end
    wait_core(600);

    note("release burst on the same QPs, one every 4 cycles");
    foreach (burst[i]) qp_block_until[burst[i]] = NEVER;
    items.delete();
    foreach (burst[i]) begin
      event_item_t item;
      item.qp = burst[i];
      item.rate = (i % 3 == 0) ? 20480 : 300000 + i;
      item.window = 0;
      items.push_back(item);
    end
    event_accepts = 0;
    first_event_accept = -1;
    measure_start();
    wait_core(GUARD_BEFORE);
    send_events(items, 4);
    wait_core(40);
    measure_on = 0;
    pct = measure_pct();
    interval = real'(last_event_accept - first_event_accept) / (event_accepts - 1);
    note($sformatf("release burst: %.1f%% verdicts, one event every %.2f cycles", pct, interval));
    if (pct < 100.0) fail($sformatf("verdict rate %.1f%% during the release burst", pct));
    if (interval > 4.05) fail($sformatf("releases accepted every %.2f cycles, offered every 4", interval));
    quiesce();

    // Claims with queries inside the window see the QP unmapped or mapped
    note("claims with queries inside the window");
    query_pool.delete();
    for (int q = 2048; q < 2048 + 64; q++) query_pool.push_back(q);
    foreach (query_pool[i]) qp_block_until[query_pool[i]] = 0;
    event_pool = query_pool;
    window_queries = 1;
    claim_percent = 100;
    release_percent = 50;
    event_period = 4;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(3000);
    quiesce();
    window_queries = 0;

    // Release with queries on the QP in flight
    note("releases with queries in flight on the same QP");
    for (int k = 0; k < 8; k++) begin
      int qp;
      event_item_t release_items[$];
      event_item_t item;
      qp = held[k];
      if (!model.mapped[qp]) continue;
      qp_ghost[qp] = 1;
      single_qp = qp;
      single_length_low = 1;
      single_length_high = 200;
      query_percent = 100;
      query_mode = QUERY_SINGLE;
      wait_core(10 + k);
      item.qp = qp;
      item.rate = 20480;
      item.window = 0;
      release_items.push_back(item);
      send_events(release_items, 0);
      wait_core(20);
      query_mode = QUERY_OFF;
      quiesce();
      qp_ghost[qp] = 0;
    end
    check_registers("after the bursts");
    claims_before_releases();
  endtask

  // Claim burst and then a release stream, both offered every cycle
  // Each release writes its map entry at once and each claim when its result
  // returns, so the release stream competes with the claims for map writes.
  // The last claims must still be mapped one widened window after their
  // acceptance, while the releases go on.
  localparam int STREAM_SETTLED = 340;
  localparam int STREAM_CLAIMS = 120;
  localparam int STREAM_RELEASES = 330;
  localparam int STREAM_SETTLED_RATE = 2000;
  localparam int STREAM_CLAIM_RATE = 1500;
  localparam int STREAM_PROBES = 4;

  task automatic claims_before_releases();
    int settled[$];
    int claimed[$];
    event_item_t items[$];
    longint last_claim;
    longint probe_base;
    longint probe_end;
    real claim_pace;
    real release_pace;

    // Settle the QPs to be released
    for (int q = 4096; settled.size() < STREAM_SETTLED; q++) if (!model.mapped[q]) settled.push_back(q);
    for (int q = 0; claimed.size() < STREAM_CLAIMS; q++) if (!model.mapped[q]) claimed.push_back(q);
    note($sformatf("claim and release stream: settling qp %0d to %0d at rate %0d",
                   settled[0], settled[STREAM_SETTLED - 1], STREAM_SETTLED_RATE));
    claim_qps(settled, STREAM_SETTLED_RATE, STREAM_SETTLED_RATE);
    wait_core(GUARD_AFTER);
    if (model.free_total() < STREAM_CLAIMS) fail($sformatf("%0d limiters free, the stream claims %0d", model.free_total(), STREAM_CLAIMS));

    // Offer the claims and then the releases, one per cycle until accepted
    foreach (claimed[i]) begin
      event_item_t item;
      item.qp = claimed[i];
      item.rate = STREAM_CLAIM_RATE;
      item.window = 0;
      items.push_back(item);
    end
    for (int i = 0; i < STREAM_RELEASES; i++) begin
      event_item_t item;
      item.qp = settled[i];
      item.rate = 30000;
      item.window = 0;
      items.push_back(item);
    end
    note($sformatf("claim and release stream: %0d claims on qp %0d to %0d, then %0d releases, offered every cycle",
                   STREAM_CLAIMS, claimed[0], claimed[STREAM_CLAIMS - 1], STREAM_RELEASES));
    accept_log.delete();
    accepts_before_refusal = -1;
    accept_log_on = 1;
    query_mode = QUERY_DIRECTED;
    fork
      send_events(items, 0);
      plan_stream_probes(claimed, probe_base);
    join
    accept_log_on = 0;

    // Wait for the probes, then check that the releases outlasted them
    while (directed_queries.size() > 0) @(posedge core_clk);
    probe_end = probe_base + STREAM_PROBES - 1;
    quiesce();
    if (directed_expect.size() != 0) fail($sformatf("%0d probes of the claim and release stream have no verdict", directed_expect.size()));
    last_claim = accept_log[STREAM_CLAIMS - 1];
    claim_pace = real'(last_claim - accept_log[0]) / (STREAM_CLAIMS - 1);
    release_pace = real'(accept_log[accept_log.size() - 1] - accept_log[STREAM_CLAIMS]) / (STREAM_RELEASES - 1);
    note($sformatf("claim and release stream: claims accepted from cycle %0d to %0d (one every %.2f cycles), releases to cycle %0d (one every %.2f cycles)",
                   accept_log[0], last_claim, claim_pace, accept_log[accept_log.size() - 1], release_pace));
    if (accept_log[accept_log.size() - 1] <= probe_end)
      fail($sformatf("the release stream ended at cycle %0d, before the last probe at cycle %0d",
                     accept_log[accept_log.size() - 1], probe_end));
    check_registers("after the claim and release stream");
  endtask

  // Query the last claims one widened window after their acceptance
  // The port refuses an event only with its queue full, so the queue holds at
  // most the events accepted before the first refusal. Events leave it in
  // order, so the last claim has left it once that many more are accepted,
  // and its map write follows within W + C of that acceptance.
  task automatic plan_stream_probes(input int claimed[$], output longint base);
    int capacity;
    while (accepts_before_refusal < 0 || accept_log.size() < STREAM_CLAIMS + accepts_before_refusal) @(posedge core_clk);
    capacity = accepts_before_refusal;
    base = accept_log[STREAM_CLAIMS - 1 + capacity] + EVENT_WINDOW + CONTROL_WAIT_BOUND;
    note($sformatf("claim and release stream: last claim accepted at cycle %0d, %0d events before the first refusal, the %0dth after it at cycle %0d; probes from cycle %0d",
                   accept_log[STREAM_CLAIMS - 1], capacity, capacity, accept_log[STREAM_CLAIMS - 1 + capacity], base));
    for (int k = 0; k < STREAM_PROBES; k++) begin
      directed_item_t probe;
      int qp;
      int low;
      int high;
      qp = claimed[STREAM_CLAIMS - STREAM_PROBES + k];
      probe.qp = qp;
      probe.value = 16383;
      probe.target = base + k;
      probe.eligible = 0;
      low = RETRY_MAX;
      high = 0;

      // Take the retry bounds of every tick phase left
      for (int p = 0; p < TICK_CYCLES; p++) begin
        longint tokens;
        int last;
        int phase_low;
        int phase_high;
        if (!model.phase_alive[p]) continue;
        tokens = model.tokens[p][qp];
        last = model.last[p][qp];
        refill(tokens, last, model.rate[qp], model.tick_of(p, probe.target));
        if (tokens >= 16 * 16383) fail($sformatf("qp %0d would hold %0d tokens at its probe", qp, tokens));
        retry_bounds(16 * 16383, tokens, model.rate[qp], phase_low, phase_high);
        if (phase_low < low) low = phase_low;
        if (phase_high > high) high = phase_high;
      end
      probe.retry_low = low;
      probe.retry_high = high;
      probe.probe = $sformatf("query on qp %0d claimed at rate %0d, %0d cycles after its acceptance with releases still offered",
                              qp, model.rate[qp], probe.target - accept_log[STREAM_CLAIMS - STREAM_PROBES + k]);
      directed_queries.push_back(probe);
    end
  endtask

  // Query every mapped QP of a list past its tokens
  // Each QP gets queries of the longest length, back to back, two more than
  // its refilled tokens cover, so that the model expects at least one
  // refusal. A QP whose limiter was claimed again for another QP gets stale
  // verdicts (eligible, no debit) and fails at its first expected refusal.
  task automatic drain_every_qp(input int qps[$], input string where);
    int swept;
    int sent;
    swept = 0;
    sent = 0;
    foreach (qps[i]) begin
      longint tokens;
      int count;
      if (!model.mapped[qps[i]]) continue;
      tokens = model.tokens_refilled(qps[i], cycle + 1);
      count = int'(tokens / (16 * 16383)) + 3;
      single_qp = qps[i];
      single_length_low = 16383;
      single_length_high = 16383;
      query_percent = 100;
      query_budget = count;
      query_mode = QUERY_SINGLE;
      while (query_budget != 0 || query_valid) @(posedge core_clk);
      swept++;
      sent += count;
    end
    quiesce();
    query_budget = -1;
    // The last query of each QP must have been expected to be refused
    foreach (qps[i])
      if (model.mapped[qps[i]] && model.tokens_now(qps[i]) >= 16 * 16383)
        fail($sformatf("drain of qp %0d ends with %0d tokens, no refusal expected", qps[i], model.tokens_now(qps[i])));
    note($sformatf("%0d queries of 16383 draining each of %0d mapped QPs %s", sent, swept, where));
  endtask

  task automatic run_exhaust();
    int qps[$];
    int extra[$];
    int reuse[$];
    int counts[BANKS];
    int early[$];
    event_item_t items[$];
    start_up();
    spread_qps(qps, 1064, 1);

    // Claim 64 QPs and release them all before the pool fills
    // Each release pushes its limiter onto a free list that still holds about
    // 240 entries, and the fill below takes every entry of every list, down
    // to the bottom ones. A push that disturbs any other entry of its list
    // hands one limiter to two QPs, and the queries that drain every QP after
    // the fill find the earlier QP answered as stale.
    fresh_qps(early, 64, qps);
    note("claiming 64 QPs and releasing them while the free lists are deep");
    claim_qps(early, 100, 20000);
    quiesce();
    begin
      event_item_t releases[$];
      foreach (early[i]) begin
        event_item_t item;
        item.qp = early[i];
        item.rate = 20480;
        item.window = 0;
        releases.push_back(item);
      end
      send_events(releases, 0);
    end
    quiesce();
    check_registers("after the early claims and releases");

    note("claiming 1064 QPs back to back, 40 more than the pool holds");
    claim_qps(qps, 100, 20000);
    quiesce();
    if (model.claim_fails != 40) fail($sformatf("model counts %0d failed claims", model.claim_fails));
    check_registers("with the pool exhausted");
    expect_read(REG_FREE_COUNT0, 0, "FREE_COUNT0");
    drain_every_qp(qps, "with the pool exhausted");

    // Queries on mapped and failed QPs
    query_pool = qps;
    query_percent = 70;
    query_mode = QUERY_POOL;
    wait_core(2000);
    quiesce();

    // Release and claim in alternation while the pool is full
    note("release and claim alternating with the pool full");
    fresh_qps(extra, 30, qps);
    for (int i = 0; i < 24; i++) begin
      event_item_t item;
      item.qp = qps[i * 41];
      item.rate = 20480 + i;
      item.window = 0;
      items.push_back(item);
      item.qp = extra[i];
      item.rate = 500 + i;
      items.push_back(item);
    end
    for (int i = 0; i < 6; i++) begin
      event_item_t item;
      item.qp = extra[24 + i];
      item.rate = 700;
      item.window = 0;
      items.push_back(item);
    end
    send_events(items, 0);
    quiesce();
    if (model.claim_fails != 46) fail($sformatf("model counts %0d failed claims", model.claim_fails));
    check_registers("after release and claim at a full pool");

    // Release a limiter with queries in flight and claim it again at once for another QP,
    // so that queries of the old QP that reach the bank late must be found stale
    note("release and immediate reuse of a limiter with queries in flight on the old QP");
    foreach (extra[i]) qps.push_back(extra[i]);
    fresh_qps(reuse, 16, qps);
    for (int k = 0; k < 8; k++) begin
      int old_qp;
      event_item_t pair[$];
      event_item_t item;
      old_qp = qps[500 + 37 * k];
      if (!model.mapped[old_qp]) continue;
      qp_ghost[old_qp] = 1;
      single_qp = old_qp;
      single_length_low = 1;
      single_length_high = 16;
      query_percent = 100;
      query_mode = QUERY_SINGLE;
      wait_core(8);
      item.window = 0;
      item.qp = old_qp;
      item.rate = 20480;
      pair.push_back(item);
      item.qp = reuse[k];
      item.rate = 3000 + k;
      pair.push_back(item);
      send_events(pair, 0);
      wait_core(24);
      query_mode = QUERY_OFF;
      quiesce();
      qp_ghost[old_qp] = 0;
    end

    // Release eight in a row at a full pool, then claim eight in a row
    items.delete();
    for (int k = 0; k < 8; k++) begin
      event_item_t item;
      item.window = 0;
      item.qp = qps[600 + 11 * k];
      item.rate = 30000;
      items.push_back(item);
    end
    for (int k = 8; k < 16; k++) begin
      event_item_t item;
      item.window = 0;
      item.qp = reuse[k];
      item.rate = 900 + k;
      items.push_back(item);
    end
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    check_registers("after reuse at a full pool");

    // Release and claim in pairs within one bank at a time, pool full
    // Every claim then goes to that bank and waits behind the free-list
    // accesses of the releases, so claims of both map halves pile up in the
    // event unit's in-flight table.
    foreach (reuse[i]) qps.push_back(reuse[i]);
    for (int bank = 0; bank < BANKS; bank++) begin
      int start;
      int freed[$];
      int claimed[$];
      bit taken[int];
      start = 0;
      while (!model.start_alive[start]) start++;
      foreach (qps[i]) begin
        taken[qps[i] >> 1] = 1;
        if (model.mapped[qps[i]] && model.bank_of[start][qps[i]] == bank && freed.size() < 16)
          freed.push_back(qps[i]);
      end
      for (int q = 7900 - 64 * bank; claimed.size() < freed.size(); q -= 2)
        if (!taken.exists(q >> 1)) claimed.push_back(q + (claimed.size() % 4 == 1 ? 1 : 0));
      note($sformatf("release and claim %0d pairs in bank %0d", freed.size(), bank));
      items.delete();
      foreach (freed[k]) begin
        event_item_t item;
        item.window = 0;
        item.qp = freed[k];
        item.rate = 20480;
        items.push_back(item);
        item.qp = claimed[k];
        item.rate = 400 + 50 * k;
        items.push_back(item);
      end
      send_events(items, 0);
      wait_core(GUARD_AFTER);
      foreach (claimed[k]) qps.push_back(claimed[k]);
      check_registers($sformatf("after the pairs in bank %0d", bank));
    end

    // Release spread over the banks, then claim in groups with no-op events between
    // The no-ops shift the claims against the round-robin order, so that
    // every bank returns results into every slot of the in-flight table.
    note("claim bursts with no-op events between groups");
    items.delete();
    for (int k = 0; k < 96; k++) begin
      event_item_t item;
      item.window = 0;
      item.qp = qps[3 * k];
      item.rate = 20480;
      if (model.mapped[item.qp]) items.push_back(item);
    end
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    begin
      int burst[$];
      int group;
      bit taken[int];
      foreach (qps[i]) taken[qps[i] >> 1] = 1;
      items.delete();
      group = 0;
      for (int q = 7000; burst.size() < 80; q -= 2) begin
        event_item_t item;
        if (taken.exists(q >> 1)) continue;
        item.window = 0;
        item.qp = q + (burst.size() % 5 == 4 ? 1 : 0);
        item.rate = 300 + burst.size();
        items.push_back(item);
        burst.push_back(item.qp);
        group++;
        if (group == 2 + burst.size() / 16) begin
          item.qp = QUIET_QP_FIRST + burst.size() % 16;
          item.rate = 70000;
          items.push_back(item);
          group = 0;
        end
      end
      send_events(items, 0);
      wait_core(GUARD_AFTER);
      foreach (burst[i]) qps.push_back(burst[i]);
    end
    check_registers("after the claim bursts");

    // Queries over every QP touched
    query_pool = qps;
    query_percent = 100;
    query_mode = QUERY_POOL;
    wait_core(3000);
    quiesce();
    check_registers("at the end");
  endtask

  // Claim both QPs of a map word behind two updates on the first
  // The updates wait for the first claim's result. The second claim then
  // reads the map in the cycle after the last update has decoded, when the
  // word's slot in the event unit's in-flight table is already written back.
  // That slot must stay allocated until the second claim has decoded, or the
  // second claim's result is lost. The claims ahead of the word put it in
  // each of the first six slots in turn.
  task automatic claims_behind_updates();
    int words[$];
    for (int round = 0; round < 6; round++) begin
      event_item_t items[$];
      event_item_t item;
      int word_qp;
      item.window = 0;
      for (int k = 0; k < round; k++) begin
        item.qp = 7300 + 16 * round + 2 * k;
        item.rate = 600 + 10 * k;
        items.push_back(item);
      end
      word_qp = 7200 + 2 * round;
      words.push_back(word_qp);
      item.qp = word_qp;
      item.rate = 20 + round;
      items.push_back(item);
      item.rate = 30 + round;
      items.push_back(item);
      item.rate = 40 + round;
      items.push_back(item);
      item.qp = word_qp + 1;
      item.rate = 50 + round;
      items.push_back(item);
      send_events(items, 0);
      wait_core(GUARD_AFTER);
    end

    // Query both QPs of every word for more than their tokens
    foreach (words[i]) begin
      for (int half = 0; half < 2; half++) begin
        single_qp = words[i] + half;
        single_length_low = 16383;
        single_length_high = 16383;
        query_percent = 100;
        query_budget = 1;
        query_mode = QUERY_SINGLE;
        while (query_budget != 0 || query_valid) @(posedge core_clk);
      end
    end
    quiesce();
    query_budget = -1;
    check_registers("after the claims behind updates");

    // Release both QPs of every word
    begin
      event_item_t items[$];
      foreach (words[i]) begin
        event_item_t item;
        item.window = 0;
        item.qp = words[i];
        item.rate = 30000;
        items.push_back(item);
        item.qp = words[i] + 1;
        items.push_back(item);
      end
      send_events(items, 0);
      wait_core(GUARD_AFTER);
    end
    check_registers("after releasing the words");
  endtask

  task automatic run_back_to_back();
    int qps[$];
    start_up();
    calibrate_phase(4000);
    note("directed case from the reference model");
    run_case("tests/cases/back_to_back.hex");
    note("random lengths on one limiter, one query per cycle, updates outside the window");
    spread_qps(qps, 4, 900);
    claim_qps(qps, 8000, 8000);
    wait_core(GUARD_AFTER);
    for (int round = 0; round < 6; round++) begin
      event_item_t items[$];
      event_item_t item;
      single_qp = qps[round % 4];
      single_length_low = 1;
      single_length_high = 1 + model.rate[single_qp] / 64;
      query_percent = (round % 2 == 0) ? 100 : 60;
      query_mode = QUERY_SINGLE;
      wait_core(400);
      query_mode = QUERY_OFF;
      quiesce();
      item.qp = single_qp;
      item.rate = rng.range(0, 20479);
      item.window = 0;
      items.push_back(item);
      send_events(items, 0);
      wait_core(GUARD_AFTER);
    end
    check_registers("after the back-to-back queries");
    note("claims on both QPs of a map word behind two updates, after 0 to 5 other claims");
    claims_behind_updates();
  endtask

  task automatic run_one_macro();
    int qps[$];
    int same[$];
    int query_set[$];
    int update_set[$];
    real pct;
    start_up();
    spread_qps(qps, 256, 77);
    claim_qps(qps, 4000, 20000);
    wait_core(GUARD_AFTER);

    // Claims 0, 8, 16 and on land in one bank. Every other pop of a bank
    // has the same index bit 0 when its free list is in index order.
    for (int i = 0; i < 256; i += 8) same.push_back(qps[i]);
    for (int i = 0; i < 16; i++) query_set.push_back(same[i]);
    for (int i = 16; i < 32; i++) update_set.push_back(same[i]);
    note("queries on 16 limiters of one bank, updates every 4 cycles on 16 others of the same bank");
    query_pool = query_set;
    event_pool = update_set;
    query_percent = 100;
    claim_percent = 100;
    release_percent = 0;
    event_period = 4;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(300);
    measure_start();
    wait_core(3000);
    measure_on = 0;
    pct = measure_pct();
    note($sformatf("one macro: %0d verdicts in %0d cycles (%.1f%%)", measure_verdicts, measure_cycles, pct));
    $display("FIGURE one_macro_verdict_pct %.1f", pct);
    if (pct < 79.5) fail($sformatf("verdict rate %.1f%% is below the stated 80%%", pct));
    quiesce();
    check_registers("after the one-macro stream");

    // Stream queries on one QP of each bank, first alone and then with a rate update every 4 cycles
    // A stream on one limiter lends its read to each refresh check, which then finds the limiter
    // recently refilled and takes no slot. Each update keeps the rate and fuses into a query, so
    // every cycle must give a verdict.
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < BANKS; k++) begin
        string events;
        events = (pass == 0) ? "without events" : "with its own updates";
        single_qp = qps[k];
        single_length_low = 1;
        single_length_high = 2 * (model.rate[single_qp] / 256) + 2;
        query_percent = 100;
        query_mode = QUERY_SINGLE;
        if (pass == 1) begin
          event_period = 4;
          event_mode = EVENT_KEEP_RATE;
        end
        wait_core(100);
        measure_start();
        wait_core(1500);
        measure_on = 0;
        pct = measure_pct();
        note($sformatf("one QP %0d %s: %0d verdicts in %0d cycles (%.1f%%)", single_qp, events, measure_verdicts, measure_cycles, pct));
        if (pct < 100.0) fail($sformatf("verdict rate %.1f%% on one QP %s", pct, events));
        quiesce();
      end
    end
    stream_refresh_slots(qps);
    fused_behind_backlog(same);
  endtask

  // Gapless query streams on one token macro of each bank, with no event
  // The streams go to 8 limiters, so few queries lend their read to a refresh check and most
  // visits to the streamed macro take a slot. At most one slot in a bank may go every 256 ticks.
  localparam int REFRESH_STREAM_CYCLES = 4200;

  task automatic stream_refresh_slots(input int qps[$]);
    for (int k = 0; k < BANKS; k++) begin
      int stream[$];
      int phase;
      int first_tick;
      int last_tick;
      int lost;
      int allowed;

      // Claims k, k + 8, k + 16 and on are even pops of one bank
      for (int j = 0; j < 8; j++) stream.push_back(qps[k + 8 * j]);
      query_pool = stream;
      query_percent = 100;
      query_mode = QUERY_POOL;
      wait_core(100);
      phase = -1;
      for (int p = 0; p < TICK_CYCLES; p++) if (model.phase_alive[p] && phase < 0) phase = p;
      first_tick = model.tick_of(phase, cycle);
      measure_start();
      wait_core(REFRESH_STREAM_CYCLES);
      measure_on = 0;
      last_tick = model.tick_of(phase, cycle);
      lost = int'(measure_cycles - measure_verdicts);
      allowed = last_tick / 256 - first_tick / 256 + 1;
      note($sformatf("stream on 8 QPs of one macro from qp %0d: %0d verdicts in %0d cycles over ticks %0d to %0d, %0d slots lost, refresh may take %0d",
                     stream[0], measure_verdicts, measure_cycles, first_tick, last_tick, lost, allowed));
      if (lost > allowed)
        fail($sformatf("%0d query slots lost in %0d ticks of a gapless stream from qp %0d, refresh may take one every 256 ticks (%0d)",
                       lost, last_tick - first_tick, stream[0], allowed));
      quiesce();
    end
  endtask

  // Rate updates of one QP fused into its own stream behind a backlog of queries
  // Updates of other limiters on the same token macro each take a query slot and leave a backlog.
  // Own updates then reach the bank stamped up to a tick after the query at the head of its queue,
  // and take effect first. Each verdict is checked under every offset between an update and the
  // query it meets, and the run needs one offset to explain them all.
  localparam int FUSED_OTHER_UPDATES = 40;
  localparam int FUSED_OWN_UPDATES = 300;
  localparam int FUSED_START_RATE = 600;

  task automatic fused_behind_backlog(input int same[$]);
    event_item_t items[$];
    event_item_t item;
    int qp;
    int base_latency;
    int low;
    int high;
    int shifts;
    longint held;
    int held_last;
    int held_rate;
    int held_fused;
    int phase;
    qp = same[0];
    note($sformatf("qp %0d: own updates behind a backlog of queries, after %0d updates of other QPs on its macro",
                   qp, FUSED_OTHER_UPDATES));

    // Lower the rate, then stream 500 to 2,000 bytes a cycle, which keeps the bucket nearly empty
    item.qp = qp;
    item.rate = FUSED_START_RATE;
    item.window = 0;
    items.push_back(item);
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    single_qp = qp;
    single_length_low = 500;
    single_length_high = 2000;
    query_percent = 100;
    query_mode = QUERY_SINGLE;
    wait_core(300);
    measure_start();
    wait_core(100);
    measure_on = 0;
    base_latency = latency_min;

    // Build the backlog with updates of other QPs that keep their rates
    items.delete();
    for (int i = 0; i < FUSED_OTHER_UPDATES; i++) begin
      item.qp = same[16 + i % 16];
      item.rate = model.rate[item.qp];
      items.push_back(item);
    end
    send_events(items, 4);

    // Hand the QP to the order model once those updates have left the control queue
    wait_core(EVENT_WINDOW + CONTROL_WAIT_BOUND);
    model.order_start(qp);
    wait_core(-SHIFT_LOW + 8);

    // Own updates at rates of about 350 and 2,800 in turn
    items.delete();
    for (int i = 0; i < FUSED_OWN_UPDATES; i++) begin
      item.qp = qp;
      item.rate = (i % 2 == 0) ? rng.range(300, 400) : rng.range(2600, 3000);
      items.push_back(item);
    end
    measure_start();
    send_events(items, 4);
    measure_on = 0;
    wait_core(80);
    quiesce();
    shifts = model.order.shifts_alive(low, high);
    phase = -1;
    for (int p = 0; p < TICK_CYCLES; p++) if (model.phase_alive[p] && phase < 0) phase = p;
    model.order.state_of(phase, held, held_last, held_rate, held_fused);
    model.order_stop();
    note($sformatf("qp %0d: %0d verdicts in %0d cycles, latency %0d to %0d cycles against %0d alone",
                   qp, measure_verdicts, measure_cycles, latency_min, latency_max, base_latency));
    note($sformatf("qp %0d: %0d update offsets left (%0d to %0d cycles), %0d queries fused behind an update with a later tick",
                   qp, shifts, low, high, held_fused));
    if (latency_min < base_latency + 12)
      fail($sformatf("latency of %0d cycles against %0d alone, the updates of other QPs left no backlog", latency_min, base_latency));
    if (held_fused < 50)
      fail($sformatf("only %0d queries fused behind an update with a later tick", held_fused));
  endtask

  task automatic run_backpressure();
    int qps[$];
    start_up();
    spread_qps(qps, 128, 23);
    claim_qps(qps, 1000, 20000);
    wait_core(GUARD_AFTER);
    query_pool = qps;
    event_pool = qps;
    query_percent = 100;
    claim_percent = 80;
    release_percent = 20;
    event_period = 6;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    for (int round = 0; round < 6; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 20 + 15 * round;
      wait_core(800);
      note($sformatf("verdict_ready held at 0 for 200 cycles"));
      ready_mode = READY_OFF;
      wait_core(200);
      if (outstanding != ROB_ENTRIES)
        fail($sformatf("%0d verdicts outstanding with verdict_ready held at 0, expected %0d", outstanding, ROB_ENTRIES));
      if (query_ready) fail("query_ready is 1 with 32 verdicts outstanding");
      ready_mode = READY_ON;
      wait_core(200);
    end
    quiesce();
    note($sformatf("most verdicts outstanding: %0d", outstanding_max));
    check_registers("after back-pressure");
    note("control queue fill in every bank");
    fill_control_queues();
    note("rate update and claim behind a backed-up control queue in bank 0");
    control_wait();
    note("rate update behind releases in bank 3 while refresh visits its limiter");
    refresh_behind_old_update();
  endtask

  // Fill one bank's control queue behind a query stream on the same token macro
  // Each update goes to its own limiter, claimed at rate 0, with a rate of its
  // own. An update lost or replaced in the queue leaves its limiter at rate 0
  // or at another's rate, which the probe query's retry shows.
  task automatic fill_control_queue(input int bank, input int query_set[$], input int update_set[$]);
    event_item_t items[$];
    int stalls;
    int accepts;
    int paced;
    longint last_accept;
    longint first_paced;
    int guard;
    real interval;

    // Start one query per cycle on the query limiters
    note($sformatf("bank %0d: queries on %0d limiters of one token macro", bank, query_set.size()));
    query_pool = query_set;
    query_percent = 100;
    ready_mode = READY_ON;
    query_mode = QUERY_POOL;
    wait_core(100);

    // Offer every update back to back
    // An update accepted 8 or more cycles after the one before is taken to
    // follow the full control queue, which lets one control op go every 9
    // cycles. Before the queue fills the event port takes one every few cycles.
    foreach (update_set[i]) begin
      event_item_t item;
      item.qp = update_set[i];
      item.rate = 100 + 13 * ((37 * i) % update_set.size());
      item.window = 0;
      items.push_back(item);
    end
    note($sformatf("bank %0d: %0d rate updates back to back on other limiters of the same macro", bank, items.size()));
    stalls = 0;
    accepts = 0;
    paced = 0;
    last_accept = cycle;
    first_paced = -1;
    guard = 0;
    event_period = 0;
    foreach (items[i]) event_script.push_back(items[i]);
    event_mode = EVENT_SCRIPT;
    while (event_script.size() > 0 || event_valid) begin
      @(posedge core_clk);
      if (event_valid && !event_ready) stalls++;
      if (event_valid && event_ready) begin
        if (accepts > 0 && cycle - last_accept >= 8) begin
          if (first_paced < 0) first_paced = last_accept;
          paced++;
        end
        accepts++;
        last_accept = cycle;
      end
      guard++;
      if (guard > 20000) begin
        fail($sformatf("bank %0d: updates are not accepted", bank));
        break;
      end
    end
    event_mode = EVENT_OFF;

    // Check that the full queue held event_ready low
    interval = (paced > 0) ? real'(last_accept - first_paced) / paced : 0.0;
    note($sformatf("bank %0d: %0d updates accepted, event_ready low for %0d cycles, %0d accepted at the full queue's pace (one every %.2f cycles)",
                   bank, accepts, stalls, paced, interval));
    if (paced == 0)
      fail($sformatf("bank %0d: event_ready never held the updates to the control queue's pace of one in 9 cycles", bank));
    else if (paced < BANK_QUEUE_DEPTH)
      fail($sformatf("bank %0d: the control queue stayed full for %0d pops, fewer than its %0d entries",
                     bank, paced, BANK_QUEUE_DEPTH));

    // Let the queue drain
    query_mode = QUERY_OFF;
    quiesce();
    wait_core(GUARD_AFTER);

    // Probe every updated limiter with a query larger than its tokens
    note($sformatf("bank %0d: one query of 16383 bytes on each updated QP", bank));
    single_length_low = 16383;
    single_length_high = 16383;
    query_percent = 100;
    foreach (update_set[i]) begin
      single_qp = update_set[i];
      query_budget = 1;
      query_mode = QUERY_SINGLE;
      while (query_budget != 0 || query_valid) @(posedge core_clk);
    end
    quiesce();
    query_budget = -1;
    check_registers($sformatf("after the fill of bank %0d", bank));
  endtask

  task automatic fill_control_queues();
    int claimed[$];
    int claimed_bank[$];
    int claimed_pop[$];
    int pops[BANKS];
    int start;
    int first_bank;
    int value;
    bit error;
    event_item_t items[$];
    event_item_t item;

    // Reset the core so that every bank pops its limiters in index order
    note("core reset, which restores each bank's free list");
    core_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    core_rst_n = 1;
    wait_core_ready();
    value = 0;
    while ((value & 2) == 0) reg_read(REG_STATUS, value, error);

    // Learn the allocator's next bank from one claim
    spread_qps(claimed, BANKS * (2 * (FILL_QUERY_LIMITERS + FILL_UPDATE_LIMITERS) - 1), 4001);
    item.qp = claimed[0];
    item.rate = 5000;
    item.window = 0;
    items.push_back(item);
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    check_registers("after the first claim");
    if (model.starts_alive() != 1) fail("the free counts leave the allocator's next bank undecided");
    start = 0;
    while (start < BANKS - 1 && !model.start_alive[start]) start++;
    first_bank = model.bank_of[start][claimed[0]];
    note($sformatf("qp %0d took a limiter of bank %0d", claimed[0], first_bank));

    // Claim the rest in round-robin order
    // Pops of one bank alternate between the token macros. The even pops of
    // each bank give the query limiters first and then the update limiters,
    // which start at rate 0. The odd pops are not used.
    for (int b = 0; b < BANKS; b++) pops[b] = 0;
    pops[first_bank] = 1;
    claimed_bank.push_back(first_bank);
    claimed_pop.push_back(0);
    items.delete();
    for (int k = 1; k < claimed.size(); k++) begin
      int bank;
      bank = (first_bank + k) % BANKS;
      item.qp = claimed[k];
      if (pops[bank] % 2 == 1 || pops[bank] / 2 < FILL_QUERY_LIMITERS) item.rate = rng.range(2000, 12000);
      else item.rate = 0;
      items.push_back(item);
      claimed_bank.push_back(bank);
      claimed_pop.push_back(pops[bank]);
      pops[bank]++;
    end
    note($sformatf("claiming %0d more QPs, %0d limiters of one macro in each bank", items.size(),
                   FILL_QUERY_LIMITERS + FILL_UPDATE_LIMITERS));
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    check_registers("after the claims for the fill");
    foreach (claimed[k])
      if (model.bank_of[start][claimed[k]] != claimed_bank[k])
        fail($sformatf("qp %0d is in bank %0d, round-robin order gives bank %0d", claimed[k], model.bank_of[start][claimed[k]], claimed_bank[k]));

    // Fill each bank's control queue in turn
    for (int bank = 0; bank < BANKS; bank++) begin
      int query_set[$];
      int update_set[$];
      foreach (claimed[k]) begin
        if (claimed_bank[k] != bank || claimed_pop[k] % 2 == 1) continue;
        if (claimed_pop[k] / 2 < FILL_QUERY_LIMITERS) query_set.push_back(claimed[k]);
        else update_set.push_back(claimed[k]);
      end
      fill_control_queue(bank, query_set, update_set);
    end
  endtask

  // Queue releases and claims in bank 0 ahead of a rate update and a claim, then query both
  // With every other bank full, each claim of the burst goes to bank 0. Each release there holds
  // the free list for 11 cycles, so the update and the last claim wait in its control queue.
  task automatic control_wait();
    bit old_window;
    int window;
    int start;
    int fresh[$];
    int bank_zero[$];
    int claims[$];
    int updated;
    int fails;
    longint base;
    longint update_cycle;
    longint claim_cycle;
    directed_item_t probe;

    // Query at the widened window, at the old one with +old_window, or at +window=N
    old_window = $test$plusargs("old_window");
    window = old_window ? EVENT_WINDOW : EVENT_WINDOW + CONTROL_WAIT_BOUND;
    void'($value$plusargs("window=%d", window));

    if (model.starts_alive() != 1) fail("the allocator's next bank is undecided before the control queue wait");
    start = 0;
    while (start < BANKS - 1 && !model.start_alive[start]) start++;

    // Fill the pool at rate 0, on QPs of distinct map words
    for (int q = QUIET_QP_FIRST - 2; q >= 0 && fresh.size() < model.free_total() + 3; q -= 2)
      if (!model.mapped[q]) fresh.push_back(q);
    for (int i = 0; i < 3; i++) claims.push_back(fresh.pop_back());
    note($sformatf("filling the pool with %0d claims at rate 0", fresh.size()));
    fails = model.claim_fails;
    claim_qps(fresh, 0, 0);
    wait_core(GUARD_AFTER);
    if (model.free_total() != 0 || model.claim_fails != fails) fail("the pool is not full after the fill");
    foreach (fresh[i]) if (model.bank_of[start][fresh[i]] == 0) bank_zero.push_back(fresh[i]);
    if (bank_zero.size() < 9) fail($sformatf("%0d of the fill's QPs are in bank 0, 9 are needed", bank_zero.size()));
    updated = bank_zero[8];

    // Offer the burst one event every 4 cycles and the two queries a window after their events
    base = cycle + 8;
    for (int k = 0; k < 12; k++) begin
      directed_item_t entry;
      entry.target = base + 4 * k;
      entry.eligible = 0;
      entry.retry_low = 0;
      entry.retry_high = 0;
      entry.probe = "";
      case (k)
        4: begin entry.qp = claims[0]; entry.value = 0; end
        5: begin entry.qp = claims[1]; entry.value = 0; end
        10: begin entry.qp = updated; entry.value = PROBE_RATE; end
        11: begin entry.qp = claims[2]; entry.value = 0; end
        default: begin entry.qp = bank_zero[(k < 4) ? k : k - 2]; entry.value = model.line_rate; end
      endcase
      directed_events.push_back(entry);
    end
    update_cycle = base + 40;
    claim_cycle = base + 44;
    probe.qp = updated;
    probe.value = PROBE_LENGTH;
    probe.target = update_cycle + window;
    probe.eligible = 1;
    probe.retry_low = 0;
    probe.retry_high = 0;
    probe.probe = $sformatf("query on qp %0d %0d cycles after its update from rate 0 to %0d behind 8 releases and 2 claims in bank 0",
                            updated, window, PROBE_RATE);
    directed_queries.push_back(probe);
    probe.qp = claims[2];
    probe.target = claim_cycle + window;
    probe.eligible = 0;
    probe.retry_low = RETRY_MAX;
    probe.retry_high = RETRY_MAX;
    probe.probe = $sformatf("query on qp %0d %0d cycles after its claim at rate 0 behind the same ops", claims[2], window);
    directed_queries.push_back(probe);
    note($sformatf("4 releases, claims of qp %0d and %0d and 4 releases in bank 0, then the update of qp %0d at cycle %0d and the claim of qp %0d at cycle %0d; queries %0d cycles after each%s",
                   claims[0], claims[1], updated, update_cycle, claims[2], claim_cycle, window,
                   old_window ? ", the window without the queue's wait" : ""));
    query_mode = QUERY_DIRECTED;
    event_mode = EVENT_DIRECTED;
    while (directed_queries.size() > 0 || directed_events.size() > 0) @(posedge core_clk);
    quiesce();
    if (directed_expect.size() != 0) fail($sformatf("%0d queries of the control queue wait have no verdict", directed_expect.size()));
    check_registers("after the control queue wait");
  endtask

  // Rate update that waits in bank 3's control queue while refresh visits its limiter
  // After a core reset a bank visits limiter n when the tick passes 256 * (n + 1)
  // and pops its limiters in index order, so bank 3's second claim holds
  // limiter 1, which is visited at tick 512. Releases on the queried macro hold
  // the update behind them for about 40 ticks, across the visit. A refresh
  // refills only up to 64 ticks before the tick, so the update must still
  // refill to its own tick at the old rate, and a query on its QP must see
  // exactly that.
  localparam int OLD_UPDATE_BANK = 3;
  localparam int OLD_UPDATE_STREAM = 16;
  localparam int OLD_UPDATE_RELEASES = 48;
  localparam int OLD_UPDATE_NO_OPS = 16;
  localparam int OLD_UPDATE_RATE = 2000;
  localparam int OLD_UPDATE_VISIT_TICK = 512;

  // Offer the releases this many cycles before the visit
  // The update is then accepted about 36 ticks before the visit and issues about 5
  // ticks after it, as a scratch copy of the RTL that printed its issues showed.
  localparam int OLD_UPDATE_LEAD = 774;

  task automatic refresh_behind_old_update();
    int start;
    int calibration_bank;
    int pops[BANKS];
    int claimed[$];
    int stream[$];
    int released[$];
    int updated;
    int value;
    int phase;
    int capacity;
    bit error;
    longint visit;
    longint update_accept;
    longint probe_cycle;
    event_item_t items[$];
    event_item_t item;

    // Reset the core, so that bank 3 visits and pops its limiters from limiter 0
    note("core reset, which restarts the refresh visits and the free lists");
    core_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    core_rst_n = 1;
    wait_core_ready();
    value = 0;
    while ((value & 2) == 0) reg_read(REG_STATUS, value, error);

    // Find the tick phase and the allocator's next bank
    calibrate_phase(QUIET_QP_FIRST - 1);
    check_registers("after the calibration claim");
    if (model.starts_alive() != 1) fail("the free counts leave the allocator's next bank undecided");
    start = 0;
    while (start < BANKS - 1 && !model.start_alive[start]) start++;
    phase = 0;
    while (phase < TICK_CYCLES - 1 && !model.phase_alive[phase]) phase++;
    calibration_bank = model.bank_of[start][QUIET_QP_FIRST - 1];

    // Claim in round-robin order until bank 3 holds the limiters of the stream, the releases and the update
    // Even pops are on the even macro. The second pop of bank 3 is limiter 1, claimed at rate 0.
    for (int b = 0; b < BANKS; b++) pops[b] = 0;
    pops[calibration_bank] = 1;
    items.delete();
    item.window = 0;
    for (int k = 0; stream.size() + released.size() < OLD_UPDATE_STREAM + OLD_UPDATE_RELEASES || pops[OLD_UPDATE_BANK] < 2; k++) begin
      int bank;
      bank = (calibration_bank + 1 + k) % BANKS;
      item.qp = 5000 + k;
      item.rate = 3000 + 7 * k;
      if (bank == OLD_UPDATE_BANK && pops[bank] == 1) begin
        item.rate = 0;
        updated = item.qp;
      end else if (bank == OLD_UPDATE_BANK && pops[bank] >= 2 && pops[bank] % 2 == 0) begin
        if (stream.size() < OLD_UPDATE_STREAM) stream.push_back(item.qp);
        else released.push_back(item.qp);
      end
      items.push_back(item);
      claimed.push_back(item.qp);
      pops[bank]++;
    end
    note($sformatf("claiming %0d QPs: in bank %0d, qp %0d holds limiter 1, %0d even limiters take queries and %0d are released",
                   items.size(), OLD_UPDATE_BANK, updated, stream.size(), released.size()));
    send_events(items, 0);
    wait_core(GUARD_AFTER);
    check_registers("after the claims for the old update");
    foreach (stream[i])
      if (model.bank_of[start][stream[i]] != OLD_UPDATE_BANK) fail($sformatf("qp %0d is not in bank %0d", stream[i], OLD_UPDATE_BANK));
    if (model.bank_of[start][updated] != OLD_UPDATE_BANK) fail($sformatf("qp %0d is not in bank %0d", updated, OLD_UPDATE_BANK));

    // Stream queries on the even limiters
    visit = model.anchor + longint'(TICK_CYCLES) * OLD_UPDATE_VISIT_TICK - phase;
    if (cycle + 200 > visit - OLD_UPDATE_LEAD) fail($sformatf("setup ends at cycle %0d, after the releases were due", cycle));
    query_pool = stream;
    query_percent = 100;
    ready_mode = READY_ON;
    query_mode = QUERY_POOL;
    while (cycle < visit - OLD_UPDATE_LEAD) @(posedge core_clk);

    // Offer the releases, the update and no-op events back to back
    items.delete();
    foreach (released[i]) begin
      item.qp = released[i];
      item.rate = 30000;
      items.push_back(item);
    end
    item.qp = updated;
    item.rate = OLD_UPDATE_RATE;
    items.push_back(item);
    for (int i = 0; i < OLD_UPDATE_NO_OPS; i++) begin
      item.qp = QUIET_QP_FIRST + i;
      item.rate = 70000;
      items.push_back(item);
    end
    note($sformatf("%0d releases in bank %0d, the update of qp %0d from rate 0 to %0d and %0d no-op events, offered every cycle; bank %0d visits limiter 1 at cycle %0d",
                   released.size(), OLD_UPDATE_BANK, updated, OLD_UPDATE_RATE, OLD_UPDATE_NO_OPS, OLD_UPDATE_BANK, visit));
    accept_log.delete();
    accepts_before_refusal = -1;
    accept_log_on = 1;
    send_events(items, 0);
    accept_log_on = 0;
    update_accept = accept_log[released.size()];
    capacity = accepts_before_refusal;
    if (capacity < 0 || capacity > OLD_UPDATE_NO_OPS) fail($sformatf("%0d events accepted before the first refusal", capacity));

    // Probe the updated QP once the update has certainly taken effect
    // One byte over its tokens must not be eligible, and exactly its whole bytes must be.
    probe_cycle = accept_log[released.size() + capacity] + EVENT_WINDOW + CONTROL_WAIT_BOUND;
    note($sformatf("update accepted at cycle %0d (%0d cycles before the visit), queries on it from cycle %0d",
                   update_accept, visit - update_accept, probe_cycle));
    while (cycle < probe_cycle - 400) @(posedge core_clk);
    quiesce();
    if (cycle + 8 > probe_cycle) probe_cycle = cycle + 8;
    begin
      longint tokens;
      int last;
      directed_item_t probe;
      int low;
      int high;
      tokens = model.tokens[phase][updated];
      last = model.last[phase][updated];
      probe.qp = updated;
      probe.target = probe_cycle;
      refill(tokens, last, model.rate[updated], model.tick_of(phase, probe.target));
      probe.value = int'(tokens / 16) + 1;
      retry_bounds(16 * longint'(probe.value), tokens, model.rate[updated], low, high);
      probe.eligible = 0;
      probe.retry_low = low;
      probe.retry_high = high;
      probe.probe = $sformatf("query of %0d bytes on qp %0d, one byte over its %0d tokens after its update", probe.value, updated, tokens);
      directed_queries.push_back(probe);
      probe.target = probe_cycle + 1;
      refill(tokens, last, model.rate[updated], model.tick_of(phase, probe.target));
      probe.value = int'(tokens / 16);
      probe.eligible = 1;
      probe.retry_low = 0;
      probe.retry_high = 0;
      probe.probe = $sformatf("query of %0d bytes on qp %0d, all of its %0d tokens after its update", probe.value, updated, tokens);
      directed_queries.push_back(probe);
    end
    query_mode = QUERY_DIRECTED;
    while (directed_queries.size() > 0) @(posedge core_clk);
    quiesce();
    if (directed_expect.size() != 0) fail($sformatf("%0d queries on the updated QP have no verdict", directed_expect.size()));
    check_registers("after the old update");
  endtask

  // Core reset against a core register read, swept across the request's last byte
  // Each point first gives the register a value of its own and leaves the core's answer toggle at
  // the parity of the point, then reads it with core_rst_n falling at an offset from the ring edge
  // that takes the request byte. The ring clock is moved by 0.2 ns at each point, so the edge meets
  // clk_core at four phases. A read without the error status must return a value that the register
  // held. Each point waits for the initialization before the next.
  localparam real SWEEP_RING_SHIFT_NS = 0.2;
  localparam int SWEEP_LINE_RATE = 5817;
  localparam int SWEEP_SCRATCH = 16'h3A5C;
  localparam int SWEEP_VERDICTS = 5;

  typedef enum int {PARITY_ODD, PARITY_EVEN, PARITY_BOTH} parity_mode_t;

  int sweep_errors;
  int sweep_held;
  int sweep_reset_values;
  real sweep_phase_seen[$];
  real sweep_answer_low;
  real sweep_answer_high;

  task automatic read_across_reset(input int address, input string name, input real offset, input bit odd,
                                   input int held, input int reset_value);
    int value;
    bit error;
    bit done;
    int status;
    real edge_time;
    real phase;
    bit seen;
    int accesses;
    string noun;

    // Wait for the core, then give the register its value and the toggle its parity
    wait_core_ready();
    status = 0;
    while ((status & 2) == 0) reg_read(REG_STATUS, status, error);
    if (address == REG_VERDICTS) begin
      single_qp = QUIET_QP_FIRST + 1;
      single_length_low = 1;
      single_length_high = 1;
      query_percent = 100;
      query_budget = held;
      query_mode = QUERY_SINGLE;
      while (query_budget != 0 || query_valid || model.pending.size() > 0) @(posedge core_clk);
      query_mode = QUERY_OFF;
      query_budget = -1;
      repeat (6) @(posedge ring_clk);
      if (model.verdicts != held) fail($sformatf("%0d verdicts counted before the read, expected %0d", model.verdicts, held));
      accesses = 0;
    end else begin
      expect_write(address, held, 0, name);
      if (!odd) expect_read(address, held, name);
      accesses = odd ? 1 : 2;
    end

    // Read, with the core reset placed against the edge that takes the request byte
    // A request queued just after a ring edge is offered at the next edge but one and taken at
    // the edge after that, so the reset can fall up to three ring cycles ahead of it.
    ring_shift_ns = SWEEP_RING_SHIFT_NS;
    repeat (2) @(posedge ring_clk);
    edge_time = $realtime + 3.0 * ring_period_ns;
    response_seen = 0;
    fork
      begin
        #0.1;
        ring_access(0, address, 0, value, error, done);
      end
      begin
        #(edge_time + offset - $realtime);
        core_rst_n = 0;
        #(40.0 + 10.0 * ($rtoi(offset + 100.0) % 3));
        core_rst_n = 1;
      end
    join
    if (request_taken < edge_time - 0.01 || request_taken > edge_time + 0.01)
      fail($sformatf("request byte taken at %.3f ns, the reset was placed against %.3f ns", request_taken, edge_time));
    if (!done) fail($sformatf("read of %s dropped without a ring reset", name));

    // Note the phase of the ring edge against clk_core and when the answer came
    phase = edge_time - core_clock_rise;
    phase = phase - $floor(phase / (period_ns / 8.0)) * (period_ns / 8.0);
    seen = 0;
    foreach (sweep_phase_seen[i]) if (sweep_phase_seen[i] > phase - 0.01 && sweep_phase_seen[i] < phase + 0.01) seen = 1;
    if (!seen) sweep_phase_seen.push_back(phase);
    if (!error && response_seen) begin
      if (response_offered - edge_time < sweep_answer_low) sweep_answer_low = response_offered - edge_time;
      if (response_offered - edge_time > sweep_answer_high) sweep_answer_high = response_offered - edge_time;
    end

    // Judge the answer
    noun = (accesses == 1) ? "access" : "accesses";
    if (trace_ring)
      note($sformatf("%s read with %0d earlier core register %s, reset %.1f ns after the request byte, phase %.2f ns: error %0d data %04x, response after %.1f ns",
                     name, accesses, noun, offset, phase, error, value, response_seen ? response_offered - edge_time : -1.0));
    if (error) begin
      sweep_errors++;
    end else if (value == held) begin
      sweep_held++;
    end else if (value == reset_value) begin
      sweep_reset_values++;
    end else begin
      fail($sformatf("read of %s (%02x) with %0d earlier core register %s, core_rst_n falling %.1f ns after its request byte: no error and data %04x, expected the error status, %04x or %04x",
                     name, address, accesses, noun, offset, value, held, reset_value));
    end
  endtask

  task automatic sweep_reads(input int address, input string name, input int held, input int reset_value,
                             input int first_ns, input int last_ns, input parity_mode_t parity);
    sweep_errors = 0;
    sweep_held = 0;
    sweep_reset_values = 0;
    sweep_phase_seen.delete();
    sweep_answer_low = 1000.0;
    sweep_answer_high = -1000.0;
    for (int offset = first_ns; offset <= last_ns; offset++) begin
      bit odd;
      odd = (parity == PARITY_ODD) || (parity == PARITY_BOTH && offset % 2 != 0);
      read_across_reset(address, name, real'(offset), odd, held, reset_value);
    end
    note($sformatf("%s across core resets %0d to %0d ns after the request byte: %0d errors, %0d old values, %0d reset values",
                   name, first_ns, last_ns, sweep_errors, sweep_held, sweep_reset_values));
    if (sweep_answer_low <= sweep_answer_high)
      note($sformatf("%s: %0d phases of the request edge against clk_core, first response byte without error %.1f to %.1f ns after the request byte",
                     name, sweep_phase_seen.size(), sweep_answer_low, sweep_answer_high));
    else
      note($sformatf("%s: %0d phases of the request edge against clk_core, every response with the error status",
                     name, sweep_phase_seen.size()));
  endtask

  task automatic run_core_reset();
    int old_qps[$];
    int new_qps[$];
    int value;
    bit error;
    bit done;
    start_up();
    expect_write(REG_SCRATCH_RING, 16'h5A5A, 0, "SCRATCH_RING");
    expect_write(REG_SCRATCH_CORE, 16'h1234, 0, "SCRATCH_CORE");
    spread_qps(old_qps, 700, 5);
    claim_qps(old_qps, 200, 20000);
    wait_core(GUARD_AFTER);
    query_pool = old_qps;
    event_pool = old_qps;
    query_percent = 100;
    claim_percent = 70;
    release_percent = 20;
    event_period = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(1500);

    // Reset in mid-traffic, with a core register write in flight
    note("core reset in mid-traffic with a register write in flight");
    fork
      begin
        ring_access(1, REG_SCRATCH_CORE, 16'hBEEF, value, error, done);
        if (!done) fail("write in flight at the core reset was dropped");
        else if (!error) fail("write in flight at the core reset answered without the error status");
      end
      begin
        // Hit the handshake after the last request byte, before the core can answer
        while (!(ring_in_valid && ring_in_ready && ring_busy > 0 && ring_in_data == 8'hEF)) @(posedge ring_clk);
        #0.4;
        core_rst_n = 0;
      end
    join

    // Traffic keeps being offered during the reset and the initialization
    #300;
    expect_read_error(REG_LINE_RATE, "LINE_RATE during core reset");
    expect_read(REG_SCRATCH_RING, 16'h5A5A, "SCRATCH_RING during core reset");
    expect_read(REG_ID, ID_VALUE, "ID during core reset");
    expect_read(REG_STATUS, 1, "STATUS during core reset");
    query_mode = QUERY_OFF;
    event_mode = EVENT_OFF;
    ready_mode = READY_ON;
    @(posedge core_clk);
    @(posedge core_clk);
    query_pool.delete();
    for (int i = 0; i < 16; i++) query_pool.push_back(old_qps[i]);
    query_pool.push_back(8000);
    core_rst_n = 1;
    note("core reset released, a query and a claim are offered until accepted");
    begin
      event_item_t items[$];
      event_item_t item;
      item.qp = 8000;
      item.rate = 5000;
      item.window = 0;
      items.push_back(item);
      event_period = 0;
      foreach (items[i]) event_script.push_back(items[i]);
      qp_block_until[8000] = NEVER;
      single_qp = 8001;
      single_length_low = 100;
      single_length_high = 100;
      query_percent = 100;
      query_mode = QUERY_SINGLE;
      event_mode = EVENT_SCRIPT;
    end
    expect_read_error(REG_SCRATCH_CORE, "SCRATCH_CORE during initialization");
    while (waiting_ready) @(posedge core_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    query_mode = QUERY_OFF;
    event_mode = EVENT_OFF;

    // First core access once STATUS shows the core ready
    value = 0;
    while ((value & 2) == 0) begin
      bit status_error;
      reg_read(REG_STATUS, value, status_error);
    end
    expect_read(REG_SCRATCH_CORE, 0, "SCRATCH_CORE after core reset");
    expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after core reset");
    expect_read(REG_SCRATCH_RING, 16'h5A5A, "SCRATCH_RING after core reset");
    quiesce();
    check_registers("after the core reset");

    // Send releases and queries to QPs mapped before the reset
    note("events and queries on QPs mapped before the reset");
    begin
      event_item_t items[$];
      for (int i = 16; i < 80; i++) begin
        event_item_t item;
        item.qp = old_qps[i];
        item.rate = 30000;
        item.window = 0;
        items.push_back(item);
      end
      send_events(items, 0);
    end
    query_pool = old_qps;
    query_mode = QUERY_POOL;
    wait_core(600);
    quiesce();

    // Claim every limiter on new QPs and check that each QP owns its own
    note("claim burst over the whole pool checks ownership");
    spread_qps(new_qps, 1024, 2500);
    claim_qps(new_qps, 300, 20000);
    wait_core(GUARD_AFTER);
    check_registers("after claiming the whole pool");
    query_pool = new_qps;
    event_pool = new_qps;
    claim_percent = 100;
    release_percent = 0;
    event_period = 8;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(4000);
    quiesce();
    check_registers("after the ownership check");

    // Read the counters across a second core reset, which must take them to 0 without a glitch
    note("counter reads across a core reset");
    begin
      int claims_before;
      int verdicts_before;
      int reads;
      claims_before = model.claims & 'hFFFF;
      verdicts_before = model.verdicts & 'hFFFF;
      reads = 0;
      fork
        repeat (40) begin
          int address;
          int expected;
          address = (reads % 2 == 0) ? REG_CLAIMS : REG_VERDICTS;
          expected = (reads % 2 == 0) ? claims_before : verdicts_before;
          reg_read(address, value, error);
          if (!error && value != expected && value != 0)
            fail($sformatf("counter %02x reads %04x across a core reset, expected %04x or 0", address, value, expected));
          reads++;
        end
        begin
          repeat (60) @(posedge ring_clk);
          core_rst_n = 0;
          repeat (30) @(posedge ring_clk);
          core_rst_n = 1;
        end
      join
    end
    wait_core_ready();
    quiesce();
    check_registers("at the end");

    // Sweep a core reset across reads of core registers
    note("core resets swept across register reads");
    sweep_reads(REG_LINE_RATE, "LINE_RATE", SWEEP_LINE_RATE, LINE_RATE_RESET, -2, 62, PARITY_ODD);
    sweep_reads(REG_LINE_RATE, "LINE_RATE", SWEEP_LINE_RATE, LINE_RATE_RESET, -2, 26, PARITY_EVEN);
    sweep_reads(REG_SCRATCH_CORE, "SCRATCH_CORE", SWEEP_SCRATCH, 0, 20, 40, PARITY_BOTH);
    sweep_reads(REG_VERDICTS, "VERDICTS", SWEEP_VERDICTS, 0, -24, 2, PARITY_ODD);
    wait_core_ready();
    quiesce();
    check_registers("after the swept resets");
  endtask

  task automatic run_ring_reset();
    int qps[$];
    int value;
    bit error;
    bit done;
    start_up();
    expect_write(REG_SCRATCH_RING, 16'hC3C3, 0, "SCRATCH_RING");
    expect_write(REG_SCRATCH_CORE, 16'h0101, 0, "SCRATCH_CORE");
    set_line_rate(20000);
    spread_qps(qps, 128, 9);
    claim_qps(qps, 500, 19999);
    wait_core(GUARD_AFTER);
    query_pool = qps;
    event_pool = qps;
    query_percent = 100;
    claim_percent = 80;
    release_percent = 0;
    event_period = 4;
    ready_mode = READY_ON;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(300);

    for (int round = 0; round < 4; round++) begin
      int hit;
      note($sformatf("ring reset %0d in mid-traffic, verdicts must continue without a gap", round));
      verdict_gap_cycles = 0;
      gap_watch = 1;
      hit = ring_rng.range(0, 40);
      fork
        begin
          if (round % 2 == 0) ring_access(1, REG_SCRATCH_CORE, 16'h0202 + round, value, error, done);
          else ring_access(0, REG_LINE_RATE, 0, value, error, done);
          if (done && error) fail("access completed before the ring reset answered with an error");
        end
        begin
          repeat (2 + round) @(posedge ring_clk);
          #(0.5 + hit);
          ring_rst_n = 0;
        end
      join
      #50;
      repeat (2) @(posedge ring_clk);
      if (ring_in_ready) fail("ring_in_ready is 1 during the ring reset");
      if (ring_out_valid) fail("ring_out_valid is 1 during the ring reset");

      // A read offered before the release goes through in the first ready cycle
      fork
        begin
          ring_access(0, REG_SCRATCH_CORE, 0, value, error, done);
          if (!done || error) fail("first access after the ring reset failed");
          else if (value != 16'h0101 && value != 16'h0202 + round)
            fail($sformatf("SCRATCH_CORE reads %04x after the ring reset", value));
        end
        begin
          #40;
          ring_rst_n = 1;
        end
      join
      expect_write(REG_SCRATCH_CORE, 16'h0101, 0, "SCRATCH_CORE");
      expect_read(REG_SCRATCH_CORE, 16'h0101, "SCRATCH_CORE");
      expect_read(REG_SCRATCH_RING, 0, "SCRATCH_RING after ring reset");
      expect_read(REG_LINE_RATE, 20000, "LINE_RATE after ring reset");
      expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after ring reset");
      expect_read(REG_STATUS, 3, "STATUS after ring reset");
      expect_write(REG_SCRATCH_RING, 16'hC3C3, 0, "SCRATCH_RING");
      wait_core(100);
      gap_watch = 0;
      note($sformatf("cycles without a verdict around the ring reset: %0d", verdict_gap_cycles));
      if (verdict_gap_cycles != 0) fail($sformatf("%0d cycles without a verdict around a ring reset", verdict_gap_cycles));
    end
    quiesce();
    check_registers("after the ring resets");
    test_mode_ring_reset();
  endtask

  // Pulse the ring reset in test mode, where each reset pin acts on its registers directly
  task automatic test_mode_ring_reset();
    note("ring reset in test mode, with the core held in reset");
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(posedge ring_clk);
    test_mode = 1;
    repeat (6) @(posedge test_clk);
    #0.2;
    ring_rst_n = 1;
    expect_write(REG_SCRATCH_RING, 16'h5AA5, 0, "SCRATCH_RING in test mode");
    expect_read(REG_SCRATCH_RING, 16'h5AA5, "SCRATCH_RING in test mode");

    // Check ready and the scratch register around the pulse
    ring_step();
    ring_rst_n = 0;
    repeat (2) @(posedge test_clk);
    #0.5;
    if (ring_in_ready) fail("ring_in_ready is 1 during a ring reset in test mode");
    repeat (2) @(posedge test_clk);
    #0.2;
    ring_rst_n = 1;
    expect_read(REG_SCRATCH_RING, 0, "SCRATCH_RING after a ring reset in test mode");

    // Return to functional mode through both resets
    ring_rst_n = 0;
    repeat (6) @(posedge test_clk);
    test_mode = 0;
    #200;
    ring_rst_n = 1;
    #100;
    core_rst_n = 1;
    wait_core_ready();
    expect_read(REG_STATUS, 3, "STATUS after test mode");
    expect_read(REG_SCRATCH_RING, 0, "SCRATCH_RING after test mode");
    check_registers("after test mode");
  endtask

  // Read every register, write the RW ones, and provoke each error response
  task automatic register_map(input bit traffic);
    int value;
    bit error;
    int unknown[$] = '{'h04, 'h0F, 'h17, 'h1F, 'h24, 'h40, 'h7F};
    int patterns[$] = '{'hFFFF, 'h0000, 'hA5C3, 'h3C5A};
    int first_unknown;
    int counts[BANKS];
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL");
    expect_read(REG_STATUS, 3, "STATUS");
    expect_read(REG_SCRATCH_RING, 0, "SCRATCH_RING");
    expect_read(REG_LINE_RATE, model.line_rate, "LINE_RATE");
    expect_read(REG_SCRATCH_CORE, 0, "SCRATCH_CORE");
    for (int b = 0; b < BANKS; b++) begin
      reg_read(REG_FREE_COUNT0 + b, counts[b], error);
      if (error) fail("FREE_COUNT read error");
    end
    if (!model.check_free_counts(counts))
      fail($sformatf("FREE_COUNT0-3 read %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]));
    expect_read(REG_BANK_ERROR, 0, "BANK_ERROR");
    expect_read(REG_CLAIMS, model.claims & 'hFFFF, "CLAIMS");
    expect_read(REG_RELEASES, model.releases & 'hFFFF, "RELEASES");
    expect_read(REG_CLAIM_FAILS, model.claim_fails & 'hFFFF, "CLAIM_FAILS");

    // VERDICTS moves with the traffic, so accept a count held in the last 16 ring cycles
    begin
      longint low;
      longint high;
      low = verdicts_at_ring_cycle[(ring_cycle + 48) % 64];
      reg_read(REG_VERDICTS, value, error);
      high = model.verdicts;
      if (error) fail("VERDICTS read error");
      else if (((value - low) & 'hFFFF) > ((high - low) & 'hFFFF))
        fail($sformatf("VERDICTS reads %0d, the count was %0d to %0d", value, low & 'hFFFF, high & 'hFFFF));
    end

    // Writable registers
    foreach (patterns[i]) begin
      int pattern;
      pattern = patterns[i];
      expect_write(REG_SCRATCH_RING, pattern, 0, "SCRATCH_RING");
      expect_read(REG_SCRATCH_RING, pattern, "SCRATCH_RING");
      expect_write(REG_SCRATCH_CORE, pattern, 0, "SCRATCH_CORE");
      expect_read(REG_SCRATCH_CORE, pattern, "SCRATCH_CORE");
    end
    expect_write(REG_PLL_CTRL, PLL_CTRL_RESET, 0, "PLL_CTRL");
    expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL");

    // Read-only registers refuse writes and keep their values
    expect_write(REG_ID, 16'h1111, 1, "ID");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_write(REG_STATUS, 16'h0000, 1, "STATUS");
    expect_write(REG_FREE_COUNT0 + 2, 16'h0000, 1, "FREE_COUNT2");
    expect_write(REG_BANK_ERROR, 16'h000F, 1, "BANK_ERROR");
    expect_read(REG_BANK_ERROR, 0, "BANK_ERROR");
    expect_write(REG_CLAIMS, 16'h0000, 1, "CLAIMS");
    expect_write(REG_RELEASES, 16'h0000, 1, "RELEASES");
    expect_write(REG_CLAIM_FAILS, 16'h0000, 1, "CLAIM_FAILS");
    expect_write(REG_VERDICTS, 16'h0000, 1, "VERDICTS");
    expect_read(REG_CLAIMS, model.claims & 'hFFFF, "CLAIMS");

    // Unknown addresses
    if ($value$plusargs("unknown_first=%d", first_unknown))
      while (unknown[0] != first_unknown && first_unknown >= 0) unknown.push_back(unknown.pop_front());
    foreach (unknown[i]) begin
      expect_read_error(unknown[i], "an unknown address");
      expect_write(unknown[i], 16'h1234, 1, "an unknown address");
    end
    expect_write(REG_SCRATCH_RING, 0, 0, "SCRATCH_RING");
    expect_write(REG_SCRATCH_CORE, 0, 0, "SCRATCH_CORE");
  endtask

  // Stop the PLL through PLL_CTRL, which the ring side must treat as a core reset
  task automatic pll_lock_low();
    int value;
    bit error;
    int polls;
    quiesce();
    note("PLL disabled through PLL_CTRL");
    pll_restart = 1;
    expect_write(REG_PLL_CTRL, PLL_CTRL_RESET & ~'h10, 0, "PLL_CTRL");
    value = 3;
    polls = 0;
    while ((value & 1) != 0 && polls < 100) begin
      reg_read(REG_STATUS, value, error);
      polls++;
    end
    if ((value & 3) != 0) fail($sformatf("STATUS reads %04x after the PLL was disabled", value));
    expect_write(REG_SCRATCH_CORE, 16'h7777, 1, "SCRATCH_CORE with the PLL unlocked");
    expect_read_error(REG_LINE_RATE, "LINE_RATE with the PLL unlocked");
    expect_read(REG_SCRATCH_RING, 0, "SCRATCH_RING with the PLL unlocked");
    expect_write(REG_PLL_CTRL, PLL_CTRL_RESET, 0, "PLL_CTRL");
    note("PLL enabled again, waiting for lock and the initialization");
    polls = 0;
    while (value != 3 && polls < 2000) begin
      reg_read(REG_STATUS, value, error);
      polls++;
    end
    if (value != 3) fail($sformatf("STATUS reads %04x, the core does not come back after the PLL relocks", value));
    if (pll_restart) fail("query_ready and event_ready stayed 1 while the PLL was unlocked");
    wait_core_ready();
    expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL");
    expect_read(REG_LINE_RATE, LINE_RATE_RESET, "LINE_RATE after the PLL relocked");
    expect_read(REG_SCRATCH_CORE, 0, "SCRATCH_CORE after the PLL relocked");
  endtask

  task automatic run_ring();
    int qps[$];
    real periods[$] = '{4.0, 23.0, 10.0, 6.5, 15.0};
    int line_rates[$] = '{12000, 65535, 20480};
    start_up();
    note("register map at the nominal ring clock");
    register_map(0);
    spread_qps(qps, 200, 31);
    claim_qps(qps, 300, 20000);
    wait_core(GUARD_AFTER);
    query_pool = qps;
    query_percent = 90;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    query_mode = QUERY_POOL;

    // Fast, slow and jittered ring clocks with byte gaps and response back-pressure
    ring_gap_max = 3;
    ring_out_percent = 40;
    foreach (periods[i]) begin
      ring_period_ns = periods[i];
      ring_jitter_pct = (i >= 2) ? 30 : 0;
      note($sformatf("register map with a ring clock of %.1f ns, jitter %0d%%", ring_period_ns, ring_jitter_pct));
      register_map(1);
    end
    ring_period_ns = 10.0;
    ring_jitter_pct = 0;
    ring_gap_max = 0;
    ring_out_percent = 100;
    quiesce();

    // LINE_RATE decides between claim, update, release and no action
    note("events against a lowered and a raised LINE_RATE");
    query_mode = QUERY_POOL;
    event_pool = qps;
    claim_percent = 70;
    release_percent = 30;
    event_period = 6;
    foreach (line_rates[i]) begin
      quiesce();
      set_line_rate(line_rates[i]);
      query_mode = QUERY_POOL;
      event_mode = EVENT_RANDOM;
      wait_core(1500);
    end
    quiesce();
    check_registers("after the ring run");

    // A lost lock resets the core, and traffic resumes after it
    pll_lock_low();
    query_pool = qps;
    query_mode = QUERY_POOL;
    event_mode = EVENT_RANDOM;
    wait_core(1500);
    quiesce();
    check_registers("after the PLL relocked");
  endtask

  task automatic run_random();
    int qps[$];
    start_up();
    spread_qps(qps, 96, 1 + seed * 13);
    for (int i = 0; i < 8; i++) qps.push_back(qps[i] ^ 1);
    query_pool = qps;
    event_pool = qps;
    for (int round = 0; round < 5; round++) begin
      query_percent = rng.range(50, 100);
      claim_percent = rng.range(60, 95);
      release_percent = rng.range(10, 40);
      event_period = rng.range(0, 12);
      window_queries = rng.chance(50);
      ready_mode = rng.chance(50) ? READY_ON : READY_RANDOM;
      ready_percent = rng.range(30, 95);
      note($sformatf("round %0d: queries %0d%%, event period %0d, window queries %0d, verdict_ready %0d%%",
                     round, query_percent, event_period, window_queries,
                     ready_mode == READY_ON ? 100 : ready_percent));
      query_mode = QUERY_POOL;
      event_mode = EVENT_RANDOM;
      wait_core(2500);
      if (round == 2) begin
        quiesce();
        set_line_rate(rng.range(5000, 30000));
      end
    end

    // Back-to-back events on one QP and on both QPs of a map word
    quiesce();
    note("back-to-back events on one QP and on the two QPs of a map word");
    for (int k = 0; k < 6; k++) begin
      event_item_t items[$];
      event_item_t item;
      int qp;
      qp = 6000 + 2 * k;
      item.window = 0;
      item.qp = qp;       item.rate = 1000 + k; items.push_back(item);
      item.qp = qp + 1;   item.rate = 2000 + k; items.push_back(item);
      item.qp = qp;       item.rate = 3000 + k; items.push_back(item);
      item.qp = qp;       item.rate = 70000;    items.push_back(item);
      item.qp = qp + 1;   item.rate = 4000 + k; items.push_back(item);
      item.qp = qp;       item.rate = 5000 + k; items.push_back(item);
      send_events(items, 0);
    end
    wait_core(GUARD_AFTER);
    query_pool.delete();
    for (int q = 6000; q < 6012; q++) query_pool.push_back(q);
    query_percent = 100;
    query_mode = QUERY_POOL;
    wait_core(1500);
    quiesce();

    // Bursts of events on the QPs of four map words, each burst checked by queries
    note("event bursts on four map words");
    for (int round = 0; round < 12; round++) begin
      event_item_t items[$];
      repeat (rng.range(4, 16)) begin
        event_item_t item;
        item.window = 0;
        item.qp = 6100 + rng.range(0, 7);
        item.rate = rng.chance(25) ? pick_high_rate() : pick_rate();
        items.push_back(item);
      end
      send_events(items, rng.range(0, 2));
      wait_core(GUARD_AFTER);
      query_pool.delete();
      for (int q = 6100; q < 6108; q++) query_pool.push_back(q);
      query_mode = QUERY_POOL;
      wait_core(64);
      quiesce();
    end

    // Claim both QPs of sixteen map words back to back, in both orders
    note("claims on both QPs of a map word while the first is in flight");
    for (int pass = 0; pass < 4; pass++) begin
      event_item_t items[$];
      for (int w = 0; w < 16; w++) begin
        event_item_t item;
        item.window = 0;
        item.qp = 6200 + 2 * w + ((pass == 2) ? 1 : 0);
        item.rate = (pass % 2 == 1) ? 20480 : 2000 + 500 * w;
        items.push_back(item);
        item.qp = item.qp ^ 1;
        item.rate = (pass % 2 == 1) ? 40000 : 9000 + 300 * w;
        items.push_back(item);
      end
      send_events(items, 0);
      wait_core(GUARD_AFTER);
      query_pool.delete();
      for (int q = 6200; q < 6232; q++) query_pool.push_back(q);
      query_mode = QUERY_POOL;
      wait_core(400);
      quiesce();
    end
    check_registers("after the random run");
  endtask

  // Run control
  initial begin
    cycle = 0;
    core_live = 0;
    waiting_ready = 1;
    // Count ready from the last edge that samples the reset low: the 2,053 cycles of the
    // interface, which start at the first edge after the rise, and the edge that samples ready
    init_cycles_min = 2054;
    reset_edges = 0;
    query_valid = 0;
    query_qp = 0;
    query_length = 1;
    query_tag = 0;
    query_free = 0;
    event_valid = 0;
    event_qp = 0;
    event_rate = 0;
    event_window = 0;
    verdict_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_out_ready = 1;
    ring_busy = 0;
    ring_next_id = 0;
    ring_cycle = 0;
    ring_out_percent = 100;
    ring_gap_max = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    query_mode = QUERY_OFF;
    event_mode = EVENT_OFF;
    ready_mode = READY_ON;
    query_percent = 100;
    event_period = 0;
    next_event_cycle = 0;
    claim_percent = 80;
    release_percent = 20;
    window_queries = 0;
    next_tag = 0;
    outstanding = 0;
    outstanding_max = 0;
    measure_on = 0;
    gap_watch = 0;
    first_event_accept = -1;
    accept_log_on = 0;
    accepts_before_refusal = -1;
    query_budget = -1;
    power_up = 1;
    pll_restart = 0;
    ring_resets = 0;
    ring_started = 0;
    for (int q = 0; q < QP_COUNT; q++) begin
      qp_block_until[q] = 0;
      qp_window_until[q] = 0;
      qp_last_query[q] = -1000;
      qp_ghost[q] = 0;
    end
    #0.1;
    note($sformatf("seed %0d, ref_clk period %.3f ns", seed, period_ns));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "claims": run_claims();
      "exhaust": run_exhaust();
      "back_to_back": run_back_to_back();
      "one_macro": run_one_macro();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce();
    note($sformatf("%0d queries, %0d verdicts, %0d tick phases and %0d allocator starts consistent",
                   queries_accepted, verdicts_taken, model.phases_alive(), model.starts_alive()));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    #1;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = (test_name == "core_reset") ? 500.0 : 200.0;
    #(limit_us * 1000.0 - 1.0);
    $display("ERROR [%s] watchdog: the run did not finish within %.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

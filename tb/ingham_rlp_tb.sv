// Ingham-RLP top-level testbench

`timescale 1ns/1ps

module ingham_rlp_tb;
  import rlp_tb_pkg::*;

  localparam int GUARD_BEFORE = 40;
  localparam int GUARD_AFTER = 128;
  localparam int QUIET_QP_FIRST = 8160;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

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

      half = ring_period_ns / 2.0;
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
    end else if (directed_event_due && core_live) begin
      fail($sformatf("directed event on qp %0d not accepted at cycle %0d", event_qp, cycle));
    end
    directed_event_due = 0;

    // Verdict
    if (verdict_taken && core_live) begin
      expect_item = model.pending.size() > 0 ? model.pending[0] : null;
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
  endtask

  task automatic run_exhaust();
    int qps[$];
    int extra[$];
    int reuse[$];
    int counts[BANKS];
    event_item_t items[$];
    start_up();
    spread_qps(qps, 1064, 1);
    note("claiming 1064 QPs back to back, 40 more than the pool holds");
    claim_qps(qps, 100, 20000);
    quiesce();
    if (model.claim_fails != 40) fail($sformatf("model counts %0d failed claims", model.claim_fails));
    check_registers("with the pool exhausted");
    expect_read(REG_FREE_COUNT0, 0, "FREE_COUNT0");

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

    // Stream queries on one QP of each bank with no events
    // No limiter can be due for refresh within 2**16 ticks of the reset, so a
    // refresh op never takes a query slot and every cycle must give a verdict.
    for (int k = 0; k < BANKS; k++) begin
      single_qp = qps[k];
      single_length_low = 1;
      single_length_high = 2 * (model.rate[single_qp] / 256) + 2;
      query_percent = 100;
      query_mode = QUERY_SINGLE;
      wait_core(100);
      measure_start();
      wait_core(1500);
      measure_on = 0;
      pct = measure_pct();
      note($sformatf("one QP %0d without events: %0d verdicts in %0d cycles (%.1f%%)", single_qp, measure_verdicts, measure_cycles, pct));
      if (pct < 100.0) fail($sformatf("verdict rate %.1f%% on one QP without events", pct));
      quiesce();
    end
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
    init_cycles_min = 2048;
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
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 200.0;
    #(limit_us * 1000.0);
    $display("ERROR [%s] watchdog: the run did not finish within %.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

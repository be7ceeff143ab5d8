// Ingham-RLP bank testbench

`timescale 1ns/1ps

module rlp_bank_tb;
  import rlp_tb_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int SEQUENCES = 32;
  localparam int OP_CLAIM = 0;
  localparam int OP_RELEASE = 1;
  localparam int OP_UPDATE = 2;

  // Ticks after the visit's multiple of 256 at which to drive a query that issues right behind the
  // refresh op: one edge each for the tick's input register and the visit's pending flag, then the
  // query's input register. Visit n starts at tick 256 * (n + 1) and goes to limiter n mod 256, except
  // that the first comes at the end of the initialization.
  localparam int REFRESH_FOLLOW_DELAY = 2;
  localparam int REFRESH_ROUND_TICKS = 1 << 16;

  typedef struct {
    int index;
    int generation;
    int length;
    longint tick;
    bit fixed;
    bit fixed_eligible;
    int fixed_retry;
    int fixed_rate;
  } query_op_t;

  typedef struct {
    int op;
    int index;
    int generation;
    int rate;
    int qp;
    longint tick;
  } control_op_t;

  typedef struct {
    int op;
    int qp;
    longint drive;
    longint credit;
  } control_record_t;

  string test_name;
  int unsigned seed;
  real period_ns;
  int error_count;
  int max_errors;
  rlp_random rng;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [17:0] tick;
  logic qry_valid;
  logic [7:0] qry_index;
  logic [7:0] qry_generation;
  logic [13:0] qry_length;
  logic [17:0] qry_tick;
  logic [4:0] qry_seq;
  wire qry_credit;
  logic ctl_valid;
  logic [1:0] ctl_op;
  logic [7:0] ctl_index;
  logic [7:0] ctl_generation;
  logic [15:0] ctl_rate;
  logic [12:0] ctl_qp;
  logic [17:0] ctl_tick;
  wire ctl_credit;
  wire vrd_valid;
  wire [4:0] vrd_seq;
  wire vrd_eligible;
  wire [15:0] vrd_retry;
  wire clm_valid;
  wire [12:0] clm_qp;
  wire [7:0] clm_index;
  wire [7:0] clm_generation;
  wire clm_error;

  rlp_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tick(tick),
    .qry_valid(qry_valid),
    .qry_index(qry_index),
    .qry_generation(qry_generation),
    .qry_length(qry_length),
    .qry_tick(qry_tick),
    .qry_seq(qry_seq),
    .qry_credit(qry_credit),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_index(ctl_index),
    .ctl_generation(ctl_generation),
    .ctl_rate(ctl_rate),
    .ctl_qp(ctl_qp),
    .ctl_tick(ctl_tick),
    .ctl_credit(ctl_credit),
    .vrd_valid(vrd_valid),
    .vrd_seq(vrd_seq),
    .vrd_eligible(vrd_eligible),
    .vrd_retry(vrd_retry),
    .clm_valid(clm_valid),
    .clm_qp(clm_qp),
    .clm_index(clm_index),
    .clm_generation(clm_generation),
    .clm_error(clm_error)
  );

  // Limiter state as the contract computes it, with ticks unwrapped
  bit allocated[BANK_LIMITERS];
  bit generation_known[BANK_LIMITERS];
  int generation[BANK_LIMITERS];
  int owner[BANK_LIMITERS];
  int rate[BANK_LIMITERS];
  longint tokens[BANK_LIMITERS];
  longint last[BANK_LIMITERS];
  int free_limiters;
  bit error_expected;

  // Pairs driven together are fused in the order that the bank gives them
  bit fuse_pairs;

  // Limiter whose queries are checked against every order of its updates that the bank can give
  bit order_on;
  int order_index;
  bit order_phases[TICK_CYCLES];
  rlp_order_model order;

  // Verdicts in flight, by sequence number
  bit seq_busy[SEQUENCES];
  bit seq_eligible[SEQUENCES];
  int seq_low[SEQUENCES];
  int seq_high[SEQUENCES];
  int seq_index[SEQUENCES];
  int seq_length[SEQUENCES];
  int seq_rate[SEQUENCES];
  longint seq_tokens[SEQUENCES];
  bit seq_ordered[SEQUENCES];
  longint seq_tick[SEQUENCES];
  int next_seq;

  query_op_t query_script[$];
  control_op_t control_script[$];
  int claimed_index[int];
  int pending_rate[int];
  longint pending_tick[int];

  longint cycle;
  longint tick_now;
  int tick_step;
  int tick_period;
  int tick_count;
  int query_credits;
  int query_depth;
  int control_credits;
  int control_depth;
  int control_period;
  longint next_control_cycle;
  longint next_query_cycle;
  longint reset_cycle;
  longint verdicts_seen;
  longint queries_sent;
  bit outputs_live;
  bit measure_on;
  longint measure_cycles;
  longint measure_verdicts;
  longint measure_eligible;
  longint measure_queries;
  longint measure_controls[3];
  longint measure_ticks;
  logic [17:0] tick_seen;
  longint tick_driven;
  longint refresh_ticks[longint];
  longint seq_sent[SEQUENCES];
  int latency_min;
  int latency_max;

  // Control ops from drive to credit, in queue order
  control_record_t control_waiting[$];
  control_record_t control_done[$];
  longint control_drive[int];

  function automatic void fail(string message);
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    error_count++;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d tick %0d: %s", test_name, cycle, tick_now, message);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    rng = new(seed);
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Refill to an unwrapped tick, which refresh makes the bank match
  function automatic void refill_to(int index, longint op_tick);
    longint sum;
    if (op_tick > last[index]) begin
      sum = tokens[index] + longint'(rate[index]) * (op_tick - last[index]);
      tokens[index] = (sum > BUCKET) ? BUCKET : sum;
      last[index] = op_tick;
    end
  endfunction

  // Predict a query when it is sent
  function automatic void predict_query(int seq, query_op_t op);
    longint need;
    seq_busy[seq] = 1;
    seq_index[seq] = op.index;
    seq_length[seq] = op.length;
    seq_rate[seq] = rate[op.index];
    seq_tick[seq] = op.tick;
    seq_ordered[seq] = 0;
    if (op.fixed) begin
      seq_eligible[seq] = op.fixed_eligible;
      seq_low[seq] = op.fixed_retry;
      seq_high[seq] = op.fixed_retry;
      seq_tokens[seq] = 0;
      seq_rate[seq] = op.fixed_rate;
      return;
    end
    if (!allocated[op.index] || op.generation != generation[op.index]) begin
      seq_eligible[seq] = 1;
      seq_low[seq] = 0;
      seq_high[seq] = 0;
      seq_tokens[seq] = -1;
      return;
    end
    seq_ordered[seq] = order_on && op.index == order_index;
    refill_to(op.index, op.tick);
    need = 16 * longint'(op.length);
    seq_tokens[seq] = tokens[op.index];
    if (tokens[op.index] >= need) begin
      tokens[op.index] -= need;
      seq_eligible[seq] = 1;
      seq_low[seq] = 0;
      seq_high[seq] = 0;
    end else begin
      seq_eligible[seq] = 0;
      retry_bounds(need, tokens[op.index], rate[op.index], seq_low[seq], seq_high[seq]);
    end
  endfunction

  // Apply a release or update when it is sent
  function automatic void predict_control(control_op_t op);
    bit owner_match;
    owner_match = allocated[op.index] && op.generation == generation[op.index];
    case (op.op)
      OP_RELEASE: begin
        if (!owner_match || owner[op.index] != op.qp) begin
          error_expected = 1;
        end else begin
          allocated[op.index] = 0;
          generation[op.index] = (generation[op.index] + 1) % 256;
          free_limiters++;
        end
      end
      OP_UPDATE: begin
        if (!owner_match) begin
          error_expected = 1;
        end else begin
          refill_to(op.index, op.tick);
          rate[op.index] = op.rate;
          if (order_on && op.index == order_index) begin
            int ticks[TICK_CYCLES];
            ticks[0] = int'(op.tick % TICK_MOD);
            order.add_update(cycle, op.rate, ticks);
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Drive, sample and check
  always @(posedge clk) begin : bank_side
    query_op_t driven_query;
    control_op_t driven_control;
    int driven_seq;
    bit query_driven;
    bit control_driven;
    cycle = cycle + 1;
    query_driven = 0;
    control_driven = 0;

    // Judge the outputs only once the reset has acted, since a netlist starts in a random state
    if (outputs_live) begin
      if (qry_credit) query_credits++;
      if (ctl_credit) begin
        control_credits++;
        if (control_waiting.size() > 0) begin
          control_record_t record;
          record = control_waiting.pop_front();
          record.credit = cycle;
          control_done.push_back(record);
        end
      end
      if (query_credits > query_depth) fail("more query credits returned than queries sent");
      if (control_credits > control_depth) fail("more control credits returned than control ops sent");

      // Verdicts
      if (vrd_valid) begin
        int seq;
        seq = vrd_seq;
        verdicts_seen++;
        if (!seq_busy[seq]) begin
          fail($sformatf("verdict for sequence %0d, which has no query", seq));
        end else begin
          if (measure_on) begin
            if (cycle - seq_sent[seq] > latency_max) latency_max = int'(cycle - seq_sent[seq]);
            if (cycle - seq_sent[seq] < latency_min) latency_min = int'(cycle - seq_sent[seq]);
          end
          if (seq_ordered[seq]) begin
            int ticks[TICK_CYCLES];
            ticks[0] = int'(seq_tick[seq] % TICK_MOD);
            if (!order.check(seq_sent[seq], ticks, 16 * longint'(seq_length[seq]), vrd_eligible, vrd_retry, cycle, order_phases))
              fail($sformatf("limiter %0d length %0d sent at cycle %0d tick %0d: %s", seq_index[seq], seq_length[seq],
                             seq_sent[seq], seq_tick[seq], order.last_error));
          end else if (vrd_eligible != seq_eligible[seq] || vrd_retry < seq_low[seq] || vrd_retry > seq_high[seq])
            fail($sformatf("limiter %0d length %0d (tokens %0d rate %0d): got eligible %0d retry %0d, expected eligible %0d retry %0d..%0d",
                           seq_index[seq], seq_length[seq], seq_tokens[seq], seq_rate[seq],
                           vrd_eligible, vrd_retry, seq_eligible[seq], seq_low[seq], seq_high[seq]));
          seq_busy[seq] = 0;
        end
      end

      // Claim results
      if (clm_valid) begin
        int index;
        index = clm_index;
        if (!claimed_index.exists(clm_qp) || claimed_index[clm_qp] != -1) begin
          fail($sformatf("claim result for qp %0d, which has no claim pending", clm_qp));
        end else if (allocated[index]) begin
          fail($sformatf("claim for qp %0d got limiter %0d, which belongs to qp %0d", clm_qp, index, owner[index]));
        end else begin
          if (generation_known[index] && clm_generation != (generation[index] + 1) % 256)
            fail($sformatf("limiter %0d claimed with generation %0d after %0d", index, clm_generation, generation[index]));
          allocated[index] = 1;
          rate[index] = pending_rate[clm_qp];
          tokens[index] = 0;
          last[index] = pending_tick[clm_qp];
          free_limiters--;
          generation_known[index] = 1;
          generation[index] = clm_generation;
          owner[index] = clm_qp;
          claimed_index[clm_qp] = index;
        end
      end

      if (clm_error && !error_expected) fail("clm_error set with no stale release or update");
    end
    if (measure_on) begin
      measure_cycles++;
      if (vrd_valid) measure_verdicts++;
      if (vrd_valid && vrd_eligible) measure_eligible++;
      if (qry_valid) measure_queries++;
      if (ctl_valid && ctl_op <= 2'd2) measure_controls[ctl_op]++;
      if (tick != tick_seen) measure_ticks++;
    end
    tick_seen = tick;

    // Tick
    tick_count++;
    if (tick_count >= tick_period) begin
      tick_count = 0;
      tick_now = tick_now + tick_step;
    end
    tick <= 18'(tick_now % TICK_MOD);
    if (tick_now / 256 != tick_driven / 256) refresh_ticks[cycle] = tick_now;
    tick_driven = tick_now;

    // Next query
    qry_valid <= 0;
    if (rst_n && query_script.size() > 0 && query_credits > 0 && !seq_busy[next_seq] && cycle >= next_query_cycle) begin
      query_op_t op;
      op = query_script.pop_front();
      if (op.tick < 0) op.tick = tick_now;
      if (op.index < 0) op.index = claimed_index[-op.index - 1];
      if (op.generation < 0) op.generation = generation[op.index];
      driven_query = op;
      driven_seq = next_seq;
      query_driven = 1;
      seq_sent[next_seq] = cycle;
      qry_valid <= 1;
      qry_index <= 8'(op.index);
      qry_generation <= 8'(op.generation);
      qry_length <= 14'(op.length);
      qry_tick <= 18'(op.tick % TICK_MOD);
      qry_seq <= 5'(next_seq);
      next_seq = (next_seq + 1) % SEQUENCES;
      query_credits--;
      queries_sent++;
    end

    // Next control op
    ctl_valid <= 0;
    if (rst_n && control_script.size() > 0 && control_credits > 0 && cycle >= next_control_cycle) begin
      control_op_t op;
      op = control_script.pop_front();
      if (op.tick < 0) op.tick = tick_now;
      if (op.op != OP_CLAIM && op.index < 0) op.index = claimed_index[-op.index - 1];
      if (op.op != OP_CLAIM && op.generation < 0) op.generation = generation[op.index];
      if (op.op == OP_CLAIM) begin
        claimed_index[op.qp] = -1;
        pending_tick[op.qp] = op.tick;
      end else begin
        driven_control = op;
        control_driven = 1;
      end
      ctl_valid <= 1;
      ctl_op <= 2'(op.op);
      ctl_index <= 8'(op.index);
      ctl_generation <= 8'(op.generation);
      ctl_rate <= 16'(op.rate);
      ctl_qp <= 13'(op.qp);
      ctl_tick <= 18'(op.tick % TICK_MOD);
      control_credits--;
      control_drive[op.qp] = cycle;
      begin
        control_record_t record;
        record.op = op.op;
        record.qp = op.qp;
        record.drive = cycle;
        record.credit = -1;
        control_waiting.push_back(record);
      end
      next_control_cycle = cycle + control_period;
    end

    // Predict this cycle's ops, a query and an update of its limiter in the order of their fused op
    if (query_driven && control_driven && fuse_pairs && driven_control.op == OP_UPDATE
        && driven_control.index == driven_query.index && driven_control.tick > driven_query.tick) begin
      predict_control(driven_control);
      predict_query(driven_seq, driven_query);
    end else begin
      if (query_driven) predict_query(driven_seq, driven_query);
      if (control_driven) predict_control(driven_control);
    end
  end


  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (query_script.size() > 0 || control_script.size() > 0 || busy_sequences() > 0 || pending_claims() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("%0d verdicts and %0d claims still pending", busy_sequences(), pending_claims()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  function automatic int busy_sequences();
    int count = 0;
    for (int s = 0; s < SEQUENCES; s++) count += seq_busy[s];
    return count;
  endfunction

  function automatic int pending_claims();
    int count = 0;
    foreach (claimed_index[qp]) if (claimed_index[qp] == -1) count++;
    return count;
  endfunction

  // Queue a claim for qp, sent with the tick of its cycle
  task automatic claim(input int qp, input int limiter_rate);
    control_op_t op;
    op.op = OP_CLAIM;
    op.index = 0;
    op.generation = 0;
    op.rate = limiter_rate;
    op.qp = qp;
    op.tick = -1;
    pending_rate[qp] = limiter_rate;
    control_script.push_back(op);
  endtask

  task automatic control(input int op_code, input int qp, input int limiter_rate);
    control_op_t op;
    op.op = op_code;
    op.index = -qp - 1;
    op.generation = -1;
    op.rate = limiter_rate;
    op.qp = qp;
    op.tick = -1;
    control_script.push_back(op);
  endtask

  task automatic query(input int qp, input int length, input longint op_tick = -1);
    query_op_t op;
    op.index = -qp - 1;
    op.generation = -1;
    op.length = length;
    op.tick = op_tick;
    query_script.push_back(op);
  endtask

  // Pin the tokens of a limiter to within one byte and empty it, with the tick held
  task automatic probe(input int qp, input longint target, input string what);
    int index;
    longint held;
    longint whole;
    index = claimed_index[qp];
    while (tick_now < target) @(posedge clk);
    tick_step = 0;
    wait_cycles(4);
    held = tokens[index];
    if (target > last[index]) held = held + longint'(rate[index]) * (target - last[index]);
    if (held > BUCKET) held = BUCKET;
    note($sformatf("%s: limiter %0d at rate %0d holds %0d tokens", what, index, rate[index], held));
    while (held >= 16) begin
      whole = held / 16;
      if (whole + 1 <= 16383) begin
        query(qp, int'(whole + 1), target);
        query(qp, int'(whole), target);
        held -= 16 * whole;
      end else begin
        query(qp, 16383, target);
        held -= 16 * 16383;
      end
    end
    query(qp, 1, target);
    drain();
    tick_step = 1;
  endtask

  task automatic start_up();
    rst_n = 0;
    wait_cycles(8);
    rst_n = 1;
    outputs_live = 1;
    reset_cycle = cycle;
    note("reset released");
  endtask

  // Bank 0's share of the top-level +test=workload, at the cycles after rst_n at which it arrives there
  // The top sends no op during its own 2,048-cycle map clear, so the claims start late. The
  // second phase of the top's run goes to one QP in bank 1, which leaves bank 0 idle.
  localparam int WORKLOAD_LIMITERS = 64;
  localparam int WORKLOAD_CLAIM_START = 2238;
  localparam int WORKLOAD_CLAIM_INTERVAL = 12;
  localparam int WORKLOAD_TRAFFIC_START = 3110;
  localparam int WORKLOAD_TRAFFIC_CYCLES = 3200;
  localparam int WORKLOAD_END = 11904;
  localparam int WORKLOAD_QUERIES = 785;
  localparam int WORKLOAD_UPDATES = 208;
  localparam int WORKLOAD_LATENCY = 9;
  localparam int GUARD_BEFORE = 40;
  localparam int GUARD_AFTER = 128;

  task automatic measure_start();
    measure_cycles = 0;
    measure_verdicts = 0;
    measure_eligible = 0;
    measure_queries = 0;
    measure_ticks = 0;
    for (int op = 0; op < 3; op++) measure_controls[op] = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    measure_on = 1;
  endtask

  // Tokens of a limiter at the current tick
  function automatic longint tokens_at_tick(int index);
    longint held;
    held = tokens[index];
    if (tick_now > last[index]) held += longint'(rate[index]) * (tick_now - last[index]);
    return (held > BUCKET) ? BUCKET : held;
  endfunction

  // Pick a length near the tokens of a limiter, or anywhere in range, as the top's workload does
  function automatic int workload_length(int qp);
    int length;
    if (rng.chance(60)) begin
      length = int'(tokens_at_tick(claimed_index[qp]) / 16) + rng.range(-8, 8);
      if (rng.chance(30)) length = int'(tokens_at_tick(claimed_index[qp]) / 16) + rng.range(-400, 400);
    end else begin
      length = rng.log_range(1, 16383);
    end
    if (length < 1) length = 1;
    if (length > 16383) length = 16383;
    return length;
  endfunction

  // Pick an update rate below the line rate, as the top's workload does
  function automatic int workload_rate();
    int limit;
    limit = LINE_RATE_RESET - 1;
    case (rng.range(0, 9))
      0: return 0;
      1: return rng.range(1, 64);
      2: return limit;
      3, 4: return rng.log_range(1, limit);
      default: return rng.range(limit / 8, limit);
    endcase
  endfunction

  task automatic run_workload();
    int qps[$];
    longint last_query[WORKLOAD_LIMITERS];
    longint blocked_until[WORKLOAD_LIMITERS];
    longint rate_sum;
    longint claim_cycles;
    real query_rate;
    real update_rate;
    real tick_rate;
    int cycles_left;
    int queries_left;
    int updates_left;
    tick_period = TICK_CYCLES;
    start_up();

    // Claim the limiters at the pace at which bank 0 receives its claims
    while (cycle < reset_cycle + WORKLOAD_CLAIM_START) @(posedge clk);
    measure_start();
    for (int i = 0; i < WORKLOAD_LIMITERS; i++) begin
      qps.push_back(1000 + i);
      claim(1000 + i, rng.range(2000, 20000));
      last_query[i] = 0;
      blocked_until[i] = 0;
      if (i < WORKLOAD_LIMITERS - 1) wait_cycles(WORKLOAD_CLAIM_INTERVAL);
    end
    while (pending_claims() > 0 || control_script.size() > 0) @(posedge clk);
    measure_on = 0;
    claim_cycles = measure_cycles;
    note($sformatf("%0d claims in %0d cycles, %0d limiters free", measure_controls[OP_CLAIM], claim_cycles, free_limiters));
    if (free_limiters != BANK_LIMITERS - WORKLOAD_LIMITERS) fail($sformatf("%0d limiters free after the claims", free_limiters));

    // Send queries and rate updates over the claimed limiters
    // A limiter is not updated within 40 cycles of a query, nor queried within 128 cycles of an
    // update, so that the order of the two is fixed.
    while (cycle < reset_cycle + WORKLOAD_TRAFFIC_START) @(posedge clk);
    measure_start();
    rate_sum = 0;
    cycles_left = WORKLOAD_TRAFFIC_CYCLES;
    queries_left = WORKLOAD_QUERIES;
    updates_left = WORKLOAD_UPDATES;
    while (cycles_left > 0) begin
      if (rng.range(1, cycles_left) <= queries_left) begin
        for (int attempt = 0; attempt < 6; attempt++) begin
          int pick;
          pick = rng.range(0, WORKLOAD_LIMITERS - 1);
          if (cycle < blocked_until[pick]) continue;
          query(qps[pick], workload_length(qps[pick]));
          last_query[pick] = cycle;
          queries_left--;
          break;
        end
      end
      if (rng.range(1, cycles_left) <= updates_left) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          int pick;
          int new_rate;
          pick = rng.range(0, WORKLOAD_LIMITERS - 1);
          if (cycle - last_query[pick] <= GUARD_BEFORE || cycle < blocked_until[pick]) continue;
          new_rate = workload_rate();
          control(OP_UPDATE, qps[pick], new_rate);
          rate_sum += new_rate;
          blocked_until[pick] = cycle + GUARD_AFTER;
          updates_left--;
          break;
        end
      end
      cycles_left--;
      @(posedge clk);
    end
    measure_on = 0;
    query_rate = real'(measure_queries) / measure_cycles;
    update_rate = real'(measure_controls[OP_UPDATE]) / measure_cycles;
    tick_rate = real'(measure_ticks) / measure_cycles;
    note($sformatf("traffic: %0d cycles, %.4f queries per cycle, %.4f rate updates per cycle (mean rate %0d), %0d claims, %0d releases, %.4f ticks per cycle",
                   measure_cycles, query_rate, update_rate,
                   (measure_controls[OP_UPDATE] > 0) ? rate_sum / measure_controls[OP_UPDATE] : 0,
                   measure_controls[OP_CLAIM], measure_controls[OP_RELEASE], tick_rate));
    note($sformatf("traffic: %0d verdicts, latency %0d to %0d cycles", measure_verdicts, latency_min, latency_max));
    if (latency_max > WORKLOAD_LATENCY)
      fail($sformatf("workload latency of %0d cycles, the uncontended latency is %0d", latency_max, WORKLOAD_LATENCY));
    drain();

    // Stay idle while the top's second phase runs on another bank
    while (cycle < reset_cycle + WORKLOAD_END) @(posedge clk);
    if (queries_sent != WORKLOAD_QUERIES) fail($sformatf("%0d queries sent, %0d planned", queries_sent, WORKLOAD_QUERIES));
    $display("FIGURE workload_query_rate %.4f", query_rate);
    $display("FIGURE workload_update_rate %.4f", update_rate);
    $display("FIGURE workload_latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_basic();
    int qps[$];
    start_up();
    for (int i = 0; i < 12; i++) begin
      qps.push_back(100 + i);
      claim(100 + i, (i == 0) ? 0 : rng.range(1, 20479));
    end
    drain();
    note($sformatf("%0d limiters claimed", 12));
    wait_cycles(200);

    // Back-to-back queries on one limiter and spread over all twelve
    for (int round = 0; round < 40; round++) begin
      int qp;
      qp = qps[rng.range(0, qps.size() - 1)];
      repeat (rng.range(1, 20)) query(qp, rng.log_range(1, 16383));
      repeat (rng.range(0, 20)) query(qps[rng.range(0, qps.size() - 1)], rng.range(1, 400));
      drain();
      if (round % 5 == 4) begin
        control(OP_UPDATE, qp, rng.range(0, 65535));
        drain();
      end
    end

    // Release, stale queries, and a claim that reuses the limiter
    note("release and reuse");
    begin
      int index;
      int old_generation;
      query_op_t op;
      index = claimed_index[qps[3]];
      old_generation = generation[index];
      control(OP_RELEASE, qps[3], 0);
      drain();
      op.index = index;
      op.generation = old_generation;
      op.length = 16383;
      op.tick = -1;
      query_script.push_back(op);
      drain();
      claimed_index.delete(qps[3]);
      claim(900, 5000);
      drain();
      if (claimed_index[900] != index) note($sformatf("claim after release took limiter %0d, not %0d", claimed_index[900], index));
      wait_cycles(100);
      query(900, 1);
      query(900, 16383);
      drain();
    end

    // An overtaken query, with a tick before the last refill, gets no refill
    note("overtaken tick");
    begin
      query_op_t op;
      op.index = claimed_index[qps[5]];
      op.generation = generation[op.index];
      op.length = 1;
      op.tick = tick_now - 50;
      query_script.push_back(op);
      query(qps[5], 1);
      drain();
    end

    // Stale release and update set the sticky error
    note("stale release and update");
    begin
      control_op_t op;
      op.op = OP_RELEASE;
      op.index = claimed_index[qps[6]];
      op.generation = (generation[op.index] + 7) % 256;
      op.rate = 0;
      op.qp = qps[6];
      op.tick = -1;
      control_script.push_back(op);
      drain();
      wait_cycles(20);
      if (!clm_error) fail("clm_error not set by a stale release");
      query(qps[6], 1);
      drain();
      wait_cycles(100);
      if (!clm_error) fail("clm_error is not sticky");
    end
  endtask

  // Idle periods across the refresh thresholds and the tick wrap (DR-9)
  // Pushes onto a deep and onto an empty free list, then a claim on the empty list
  task automatic run_free_list();
    start_up();

    // Claim 16 limiters and release every second one while the list is deep
    // Each release pushes onto a list of about 240 entries, and the claims
    // below take every entry, down to the bottom of the list. A push that
    // disturbs another entry of the list hands out a limiter that is held,
    // which the claim monitor reports, or loses a free one.
    for (int i = 0; i < 16; i++) claim(1000 + i, 50 + i);
    drain();
    note("release of 8 of 16 claimed limiters while the free list is deep");
    for (int i = 1; i < 16; i += 2) control(OP_RELEASE, 1000 + i, 0);
    drain();
    for (int i = 1; i < 16; i += 2) claimed_index.delete(1000 + i);
    if (free_limiters != BANK_LIMITERS - 8) fail($sformatf("%0d limiters free after the releases", free_limiters));

    for (int i = 0; i < BANK_LIMITERS - 8; i++) claim(2000 + i, 100 + i);
    drain();
    note($sformatf("%0d limiters claimed, %0d free", BANK_LIMITERS, free_limiters));
    if (free_limiters != 0) fail($sformatf("%0d limiters free after claiming all", free_limiters));
    for (int i = 0; i < BANK_LIMITERS; i++)
      if (!allocated[i]) fail($sformatf("limiter %0d was never handed out", i));
    for (int i = 0; i < 16; i += 2) begin
      query(1000 + i, 1);
      query(1000 + i, 16383);
    end
    drain();

    // Release into the empty list and claim the only free limiter back
    for (int round = 0; round < 2; round++) begin
      int index;
      index = claimed_index[2000 + round];
      control(OP_RELEASE, 2000 + round, 0);
      drain();
      claimed_index.delete(2000 + round);
      claim(3000 + round, 500 + round);
      drain();
      if (claimed_index[3000 + round] != index)
        fail($sformatf("claim after a release into the empty list took limiter %0d, the free one is %0d",
                       claimed_index[3000 + round], index));
      wait_cycles(50);
      query(3000 + round, 1);
      query(3000 + round, 16383);
      drain();
    end

    // Send a release and a claim back to back on the full pool
    // The claim must wait for the push of the release and then take that limiter.
    begin
      int index;
      index = claimed_index[2002];
      note($sformatf("release of limiter %0d and a claim back to back", index));
      control(OP_RELEASE, 2002, 0);
      claim(3002, 502);
      drain();
      claimed_index.delete(2002);
      if (claimed_index[3002] != index)
        fail($sformatf("claim behind a release took limiter %0d, the released one is %0d", claimed_index[3002], index));
    end

    // Follow a rate update with a release 1 to 3 cycles later
    // Only the release reads the owner table, so an update must leave its owner check alone.
    for (int gap = 1; gap <= 3; gap++) begin
      int updated_qp;
      int released_qp;
      int index;
      updated_qp = 2002 + 2 * gap;
      released_qp = updated_qp + 1;
      index = claimed_index[released_qp];
      note($sformatf("rate update of limiter %0d, then release of limiter %0d at a spacing of %0d cycles",
                     claimed_index[updated_qp], index, gap));
      control_period = gap;
      control(OP_UPDATE, updated_qp, 700 + gap);
      control(OP_RELEASE, released_qp, 0);
      drain();
      control_period = 0;
      claimed_index.delete(released_qp);
      if (free_limiters != 1) fail($sformatf("%0d limiters free after the release", free_limiters));
      claim(3000 + released_qp, 500 + gap);
      drain();
      if (claimed_index[3000 + released_qp] != index)
        fail($sformatf("claim after the release took limiter %0d, the released one is %0d",
                       claimed_index[3000 + released_qp], index));
      query(3000 + released_qp, 1);
      query(updated_qp, 16383);
      drain();
    end

    // Claim on the empty list
    note("claim on the empty free list");
    error_expected = 1;
    claim(4000, 600);
    wait_cycles(100);
    if (!clm_error) fail("clm_error not set by a claim on an empty free list");
    if (claimed_index[4000] != -1) fail($sformatf("a claim on the empty free list got limiter %0d", claimed_index[4000]));
    claimed_index.delete(4000);
  endtask

  task automatic run_refresh();
    int idle[$] = '{(1 << 16) + (1 << 6) - 1, (1 << 16) + (1 << 6), (1 << 16) + (1 << 6) + 1,
                    (1 << 17) - 1, (1 << 17) + 100, (1 << 17) + (1 << 16)};
    int rates[$] = '{31, 29, 13, 31, 21, 1000};
    longint start;
    tick_now = TICK_MOD - 20000;
    start_up();
    foreach (idle[i]) claim(200 + i, rates[i]);
    drain();
    start = tick_now;
    note("six limiters claimed; the tick runs one per cycle and wraps after 20,000");

    // Background traffic on other limiters keeps the refresh slot contended
    claim(300, 20000);
    claim(301, 7);
    drain();
    foreach (idle[i]) begin
      longint target;
      target = pending_tick[200 + i] + idle[i];
      while (tick_now + 64 < target) begin
        if (rng.chance(2)) query(300 + rng.range(0, 1), rng.range(1, 16383));
        @(posedge clk);
      end
      drain();
      probe(200 + i, target, $sformatf("idle of %0d ticks", idle[i]));
    end
  endtask

  // Cycle at which to drive a query that issues right behind a refresh of the limiter, with the tick
  // at one per cycle
  function automatic longint refresh_launch(int index, longint earliest);
    longint launch_tick;
    launch_tick = 256 * (index + 1) + REFRESH_FOLLOW_DELAY;
    while (cycle + launch_tick - tick_now < earliest) launch_tick += REFRESH_ROUND_TICKS;
    return cycle + launch_tick - tick_now;
  endfunction

  // A query in the cycle after the refresh op of its limiter, on each macro
  // Limiter 0 is left out, because its first visit comes during the initialization.
  task automatic run_refresh_follow();
    int qps[$];
    start_up();
    for (int i = 0; i < 17; i++) begin
      qps.push_back(600 + i);
      claim(600 + i, 1 + i % 3);
    end
    drain();
    qps.sort() with (claimed_index[item]);
    void'(qps.pop_front());
    note($sformatf("%0d limiters claimed at rates 1 to 3; the tick runs one per cycle", qps.size()));

    foreach (qps[i]) begin
      int index;
      longint launch;
      longint held;
      query_op_t op;
      index = claimed_index[qps[i]];

      // Find the first visit whose refresh op refills the limiter
      launch = refresh_launch(index, cycle + 8);
      while (tick_now + (launch - cycle) < last[index] + 64 + 8) launch += REFRESH_ROUND_TICKS;
      while (cycle < launch - 4) @(posedge clk);

      // Ask for every token, more than the refresh alone credits, then for one byte
      // The queries are queued 4 cycles ahead to fix their lengths, so their tick trails by 4, well
      // inside the 64 ticks of refresh slack. The refresh credits up to 64 ticks before its own tick.
      op.index = index;
      op.generation = generation[index];
      op.tick = tick_now;
      held = tokens[index] + longint'(rate[index]) * (op.tick - last[index]);
      op.length = int'(held / 16);
      if (16 * longint'(op.length) <= tokens[index] + longint'(rate[index]) * (op.tick + 4 - 64 - last[index]))
        fail($sformatf("limiter %0d: a query of %0d bytes would pass on the refresh credit alone", index, op.length));
      note($sformatf("limiter %0d at rate %0d: queries of %0d bytes and 1 byte sent from cycle %0d", index, rate[index], op.length, launch));
      next_query_cycle = launch;
      query_script.push_back(op);
      op.length = 1;
      query_script.push_back(op);
      while (query_script.size() > 0) @(posedge clk);
    end
    next_query_cycle = 0;
    drain();
    run_refresh_lead();
  endtask

  // Stale ops: a second release of a limiter, stale queries on empty limiters, and a burst of
  // stale queries that lends its read to a refresh check
  task automatic run_stale();
    int qps[2][$];
    int released[2];
    int holder[2];
    int stale_generation[2];
    start_up();
    for (int i = 0; i < 8; i++) claim(700 + i, 0);
    drain();
    for (int i = 0; i < 8; i++) qps[claimed_index[700 + i] % 2].push_back(700 + i);
    if (qps[0].size() < 3 || qps[1].size() < 3) fail("too few limiters of each macro");
    note("8 limiters claimed at rate 0");

    // Release one limiter twice back to back
    // The second release carries the new generation, so only the cleared owner stops it.
    control(OP_RELEASE, qps[0][0], 0);
    control(OP_RELEASE, qps[0][0], 0);
    drain();
    if (!error_expected) fail("the second release was not predicted as an error");
    if (!clm_error) fail("clm_error not set by a second release of the same limiter");
    note("second release of a limiter set clm_error");

    // Release an odd limiter in the name of another QP, then query it
    // The stale release must leave the limiter as it was, so the query finds its rate of 0 and no
    // tokens. The query follows the release closely, before another op passes the odd pipeline.
    begin
      control_op_t op;
      op.op = OP_RELEASE;
      op.index = claimed_index[qps[1][0]];
      op.generation = generation[op.index];
      op.rate = 0;
      op.qp = qps[1][0] + 100;
      op.tick = -1;
      note($sformatf("release of limiter %0d by qp %0d, which does not own it, then a query on it", op.index, op.qp));
      control_script.push_back(op);
      next_query_cycle = cycle + 30;
      query(qps[1][0], 1);
      drain();
      next_query_cycle = 0;
    end

    // Release one limiter of each macro and query it with the old generation and no tokens
    for (int m = 0; m < 2; m++) begin
      released[m] = claimed_index[qps[m][1]];
      holder[m] = claimed_index[qps[m][2]];
      stale_generation[m] = generation[released[m]];
      if (generation[holder[m]] != stale_generation[m])
        fail($sformatf("limiters %0d and %0d differ in generation", released[m], holder[m]));
      control(OP_RELEASE, qps[m][1], 0);
    end
    drain();
    for (int m = 0; m < 2; m++) begin
      query_op_t op;
      op.index = released[m];
      op.generation = stale_generation[m];
      op.length = 1;
      op.tick = -1;
      query_script.push_back(op);
      op.length = 16383;
      query_script.push_back(op);
    end
    drain();
    note("stale queries on released limiters without tokens");

    // Send stale queries back to back across the refresh visit of a limiter of the same macro
    // that holds the stale generation and no tokens
    for (int m = 0; m < 2; m++) begin
      longint launch;
      query_op_t op;
      launch = refresh_launch(holder[m], cycle + 40);
      note($sformatf("stale queries on limiter %0d across the refresh of limiter %0d at cycle %0d",
                     released[m], holder[m], launch));
      next_query_cycle = launch - 8;
      op.index = released[m];
      op.generation = stale_generation[m];
      op.tick = -1;
      for (int i = 0; i < 17; i++) begin
        op.length = rng.range(1, 16383);
        query_script.push_back(op);
      end
      drain();
    end
  endtask

  // Retries at rates of every bit length on both macros, then buckets refilled past their size
  task automatic run_retry();
    int qps[2][$];
    int rates[2][$];
    start_up();
    for (int i = 0; i < 48; i++) claim(800 + i, 0);
    drain();
    foreach (claimed_index[qp]) qps[claimed_index[qp] % 2].push_back(qp);
    if (qps[0].size() < 17 || qps[1].size() < 17) fail("too few limiters of each macro");

    // Set rate 0 and one rate of each bit length from 1 to 16, with the tick held so the buckets stay empty
    tick_step = 0;
    for (int m = 0; m < 2; m++) begin
      for (int bits = 0; bits <= 16; bits++) begin
        int new_rate;
        new_rate = (bits == 0) ? 0 : (1 << (bits - 1)) + rng.range(0, (1 << (bits - 1)) - 1);
        rates[m].push_back(new_rate);
        control(OP_UPDATE, qps[m][bits], new_rate);
      end
    end
    drain();
    note("17 limiters of each macro at rate 0 and at rates of 1 to 16 bits");

    // Query every size with the tick held, first on empty buckets and then after 40 ticks of refill
    for (int step = 0; step < 2; step++) begin
      if (step == 1) begin
        tick_step = 1;
        wait_cycles(40);
        tick_step = 0;
      end
      for (int round = 0; round < 12; round++) begin
        for (int bits = 0; bits <= 16; bits++) begin
          for (int m = 0; m < 2; m++) begin
            int length;
            length = (round % 3 == 0) ? rng.range(1, 16383) : rng.log_range(1, 16383);
            query(qps[m][bits], length);
          end
        end
        drain();
      end
      note($sformatf("%0d queries with the tick held", 12 * 34));
    end
    tick_step = 1;

    // Refill past the bucket size from a full and from an empty bucket, and pin the tokens each time
    // From 2^15 up a rate fills the bucket in 128 ticks, so these refills overflow.
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 2; m++) begin
        for (int bits = 15; bits <= 16; bits++) begin
          int index;
          index = claimed_index[qps[m][bits]];
          probe(qps[m][bits], last[index] + 200 + 300 * (bits - 15),
                $sformatf("pass %0d, rate %0d past the bucket", pass, rates[m][bits]));
        end
      end
    end
  endtask

  // Window of the interface for a query after an event on its QP, and the longest wait of a
  // control op in the bank's control queue, by which it widens
  localparam int EVENT_WINDOW = 32;
  localparam int CONTROL_WAIT_BOUND = 800;

  // Cycles from the drive of a control op to its credit when it issues at once
  localparam int CONTROL_PATH_CYCLES = 3;

  // Bound of the wait check, lowered with +wait_bound=N to see the check fail
  int wait_bound;

  // Most ops ahead of one at its push in the last report
  int ahead_max;

  localparam int PROBE_LENGTH = 64;
  localparam int PROBE_RATE = 20000;

  bit stream_on;
  bit stream_hold;

  // Queue releases and claims ahead of a rate update and a claim, every 4 cycles
  task automatic back_up_control(input int released[$], input int first_qp, input int updated);
    control_done.delete();
    control_drive.delete();
    control_period = 4;
    for (int i = 0; i < 4; i++) control(OP_RELEASE, released[i], 0);
    claim(first_qp, 0);
    claim(first_qp + 1, 0);
    for (int i = 4; i < 8; i++) control(OP_RELEASE, released[i], 0);
    control(OP_UPDATE, updated, PROBE_RATE);
    claim(first_qp + 2, 0);
  endtask

  // Report the wait of every op from drive to credit, and the spacing of the credits by kind
  task automatic report_control_wait(input string round);
    string names[3] = '{"claim", "release", "update"};
    int spacing_max[3];
    longint previous;
    longint longest;
    int longest_op;
    int longest_qp;
    foreach (spacing_max[k]) spacing_max[k] = 0;
    previous = -1;
    longest = -1;
    ahead_max = 0;
    foreach (control_done[i]) begin
      control_record_t record;
      longint wait_cycles;
      int ahead;
      record = control_done[i];
      wait_cycles = record.credit - record.drive - CONTROL_PATH_CYCLES;
      if (previous >= 0 && record.credit - previous > spacing_max[record.op])
        spacing_max[record.op] = int'(record.credit - previous);
      previous = record.credit;
      if (wait_cycles > longest) begin
        longest = wait_cycles;
        longest_op = record.op;
        longest_qp = record.qp;
      end
      ahead = 0;
      for (int j = 0; j < i; j++) if (control_done[j].credit > record.drive + CONTROL_PATH_CYCLES) ahead++;
      if (ahead > ahead_max) ahead_max = ahead;
      note($sformatf("%s: %s of qp %0d driven at cycle %0d with %0d ahead, credit after %0d cycles in the queue",
                     round, names[record.op], record.qp, record.drive, ahead, wait_cycles));
      if (wait_cycles > wait_bound)
        fail($sformatf("%s of qp %0d waited %0d cycles in the control queue, the bound is %0d",
                       names[record.op], record.qp, wait_cycles, wait_bound));
    end
    note($sformatf("%s: longest credit spacing %0d cycles for a claim, %0d for a release, %0d for an update",
                   round, spacing_max[OP_CLAIM], spacing_max[OP_RELEASE], spacing_max[OP_UPDATE]));
    if (longest >= 0)
      note($sformatf("%s: longest wait %0d cycles (%s of qp %0d), at most %0d ops ahead, bound %0d",
                     round, longest, names[longest_op], longest_qp, ahead_max, wait_bound));
  endtask

  // Query the updated limiter and the last claim one window after each was driven
  task automatic probe_control_wait(input int released[$], input int first_qp, input int updated,
                                    input int window, input bit old_window);
    int late_qp;
    int stacked;
    late_qp = first_qp + 2;
    stacked = claimed_index[released[7]];

    // Query the updated limiter, holding any query stream so that the probe leaves on time
    while (!control_drive.exists(updated)) @(posedge clk);
    while (cycle < control_drive[updated] + window - 4) @(posedge clk);
    stream_hold = 1;
    while (cycle < control_drive[updated] + window - 1) @(posedge clk);
    note($sformatf("query of %0d bytes on limiter %0d, %0d cycles after its update to rate %0d",
                   PROBE_LENGTH, claimed_index[updated], window, PROBE_RATE));
    next_query_cycle = control_drive[updated] + window;
    query_script.push_front('{index: claimed_index[updated], generation: generation[claimed_index[updated]],
                              length: PROBE_LENGTH, tick: -1, fixed: 0, fixed_eligible: 0, fixed_retry: 0,
                              fixed_rate: 0});
    while (query_script.size() > 0) @(posedge clk);

    // Query the limiter of the last claim
    // The claims ahead take the limiters of releases 4 and 3, so the last claim pops that of
    // release 8. The variant with the old window queries it before the result is back.
    stream_hold = 0;
    while (!control_drive.exists(late_qp)) @(posedge clk);
    while (cycle < control_drive[late_qp] + window - 4) @(posedge clk);
    stream_hold = 1;
    while (cycle < control_drive[late_qp] + window - 1) @(posedge clk);
    if (old_window) begin
      query_op_t op;
      op.index = stacked;
      op.generation = (generation[stacked] + 1) % 256;
      op.length = PROBE_LENGTH;
      op.tick = -1;
      op.fixed = 1;
      op.fixed_eligible = 0;
      op.fixed_retry = RETRY_MAX;
      op.fixed_rate = 0;
      note($sformatf("query of %0d bytes on limiter %0d, %0d cycles after the claim of qp %0d at rate 0",
                     PROBE_LENGTH, stacked, window, late_qp));
      query_script.push_front(op);
    end else begin
      if (claimed_index[late_qp] == -1)
        fail($sformatf("claim of qp %0d driven at cycle %0d has no result %0d cycles later",
                       late_qp, control_drive[late_qp], window));
      else if (claimed_index[late_qp] != stacked)
        fail($sformatf("claim of qp %0d took limiter %0d, the top of the free list is limiter %0d",
                       late_qp, claimed_index[late_qp], stacked));
      note($sformatf("query of %0d bytes on limiter %0d, %0d cycles after the claim of qp %0d at rate 0",
                     PROBE_LENGTH, stacked, window, late_qp));
      query_script.push_front('{index: stacked, generation: generation[stacked], length: PROBE_LENGTH,
                                tick: -1, fixed: 0, fixed_eligible: 0, fixed_retry: 0, fixed_rate: 0});
    end
    next_query_cycle = control_drive[late_qp] + window;
    while (query_script.size() > 0) @(posedge clk);
    next_query_cycle = 0;
    stream_hold = 0;
  endtask

  // A rate update and a claim that wait in a backed-up control queue, then queries on both
  task automatic run_control_wait();
    bit old_window;
    int window;
    int released[$];
    int pool[$];
    int stream_qps[$];
    int updated;

    // Query at the widened window, or at the old one with +old_window
    old_window = $test$plusargs("old_window");
    window = old_window ? EVENT_WINDOW : EVENT_WINDOW + CONTROL_WAIT_BOUND;
    start_up();

    // Claim eight limiters to release and one at rate 0 to update
    for (int i = 0; i < 8; i++) begin
      claim(1100 + i, 3000);
      released.push_back(1100 + i);
    end
    updated = 1108;
    claim(updated, 0);
    drain();
    note($sformatf("queries %0d cycles after each event%s", window, old_window ? ", the window without the queue's wait" : ""));

    // Back up the control queue with no queries
    back_up_control(released, 1110, updated);
    probe_control_wait(released, 1110, updated, window, old_window);
    drain();
    report_control_wait("alone");
    foreach (released[i]) claimed_index.delete(released[i]);

    // Repeat behind one query per cycle on other limiters of the same token macro
    // Every op then waits the 8 cycles of the wait limit before it takes a query slot.
    for (int i = 0; i < 32; i++) claim(1200 + i, 0);
    drain();
    foreach (claimed_index[qp]) if (qp >= 1200 && qp < 1232 && claimed_index[qp] % 2 == 0) pool.push_back(qp);
    if (pool.size() < 13) fail($sformatf("%0d limiters of the even macro, 13 are needed", pool.size()));
    released.delete();
    for (int i = 0; i < 8; i++) released.push_back(pool[i]);
    updated = pool[8];
    for (int i = 9; i < 13; i++) stream_qps.push_back(pool[i]);
    stream_on = 1;
    fork
      begin
        int count;
        count = 0;
        while (stream_on) begin
          if (query_script.size() < 2 && !stream_hold) begin
            query(stream_qps[count % 4], 1 + count % 200);
            count++;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(30);
    back_up_control(released, 1240, updated);
    probe_control_wait(released, 1240, updated, window, old_window);
    stream_on = 0;
    drain();
    report_control_wait("behind a query stream");
  endtask

  // Credits of the top for each bank queue, the RTL's QUEUE_DEPTH
  localparam int FULL_QUEUE_DEPTH = 29;

  // Cycles from the drive of a tick that passes a multiple of 256 to the credit of a control op that
  // issued in the first cycle of the refresh visit: the tick's input register, the pending flag and
  // the 3 cycles of the control path.
  localparam int REFRESH_CREDIT_DELAY = 5;

  // Idle ticks after which a limiter is due for refresh
  localparam int REFRESH_DUE_TICKS = (1 << 16) + (1 << 6);

  // Longest head time of an op behind one query per cycle on its macro, with no refresh
  function automatic int plain_head_time(int op, int previous);
    case (op)
      OP_RELEASE: return 19;
      OP_CLAIM: return (previous == OP_RELEASE) ? 16 : 12;
      default: return 9;
    endcase
  endfunction

  // Match each refresh to the op at the head of the backed-up queue when it started
  // A head time above the plain one must have a refresh in it, and some refresh must lengthen one.
  task automatic report_refresh_hits(input string round);
    string names[3] = '{"claim", "release", "update"};
    int periods;
    int hits;
    int extra_max;
    periods = 0;
    hits = 0;
    extra_max = 0;
    for (int i = 1; i < control_done.size(); i++) begin
      control_record_t record;
      longint start;
      longint refresh;
      int head;
      int extra;
      int met;
      record = control_done[i];
      start = control_done[i - 1].credit;
      if (record.drive + CONTROL_PATH_CYCLES >= start) continue;

      // Count the refreshes that started while this op was at the head
      head = int'(record.credit - start);
      extra = head - plain_head_time(record.op, control_done[i - 1].op);
      met = 0;
      foreach (refresh_ticks[cycle_driven]) begin
        refresh = cycle_driven + REFRESH_CREDIT_DELAY;
        if (refresh <= start || refresh > record.credit) continue;
        met++;
        note($sformatf("%s: refresh at tick %0d from cycle %0d met the %s of qp %0d, head time %0d cycles (%0d over plain)",
                       round, refresh_ticks[cycle_driven], refresh, names[record.op], record.qp, head, extra));
      end
      periods += met;
      if (met > 0 && extra > 0) hits++;
      if (extra > extra_max) extra_max = extra;
      if (met == 0 && extra > 0)
        fail($sformatf("%s of qp %0d took %0d cycles at the head with no refresh, %0d over plain",
                       names[record.op], record.qp, head, extra));
    end
    note($sformatf("%s: %0d refreshes met the backed-up queue, %0d lengthened the op at the head, by up to %0d cycles",
                   round, periods, hits, extra_max));
    if (hits == 0) fail($sformatf("%s: no refresh lengthened an op at the head of the backed-up queue", round));
  endtask

  // Owned limiters of the even macro other than those listed
  function automatic void even_owned(ref int qps[$], input int skip[$]);
    qps.delete();
    foreach (claimed_index[qp]) begin
      int found[$];
      found = skip.find_index() with (item == qp);
      if (claimed_index[qp] >= 0 && claimed_index[qp] % 2 == 0 && found.size() == 0) qps.push_back(qp);
    end
  endfunction

  // Release every other owned limiter of the even macro, then update one and claim, behind queries on the given ones
  // The bench pushes an op for each credit, so every op after the first 29 has 28 ahead of it.
  task automatic worst_round(input string round, input int stream_qps[$], input int updated, input int late_qp);
    int released[$];
    int skip[$];
    skip = stream_qps;
    skip.push_back(updated);
    even_owned(released, skip);
    note($sformatf("%s: %0d releases, an update and a claim", round, released.size()));

    // Stream one query per cycle over the given limiters
    stream_on = 1;
    fork
      begin
        int count;
        count = 0;
        while (stream_on) begin
          if (query_script.size() < 2) begin
            query(stream_qps[count % stream_qps.size()], 1 + count % 200);
            count++;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(30);

    // Push the ops as fast as the credits come back
    control_done.delete();
    control_drive.delete();
    control_period = 0;
    foreach (released[i]) control(OP_RELEASE, released[i], 0);
    control(OP_UPDATE, updated, PROBE_RATE);
    claim(late_qp, 0);
    measure_start();
    while (control_script.size() > 0 || control_waiting.size() > 0) @(posedge clk);
    measure_on = 0;
    stream_on = 0;
    foreach (released[i]) claimed_index.delete(released[i]);
    drain();
    note($sformatf("%s: %0d queries and %0d verdicts in the %0d cycles of the backed-up queue",
                   round, measure_queries, measure_verdicts, measure_cycles));

    // Check the waits and the refreshes
    report_control_wait(round);
    if (ahead_max != FULL_QUEUE_DEPTH - 1)
      fail($sformatf("%s: %0d ops ahead at most, the queue holds %0d", round, ahead_max, FULL_QUEUE_DEPTH));
    report_refresh_hits(round);
  endtask

  // A full control queue of releases behind a query stream on their macro, across refreshes
  task automatic run_control_worst();
    int even[$];
    int none[$];
    int next_qp;
    control_depth = FULL_QUEUE_DEPTH;
    control_credits = FULL_QUEUE_DEPTH;
    start_up();

    // Claim every limiter, so that the macro of each is known
    for (int i = 0; i < BANK_LIMITERS; i++) claim(3000 + i, 1000 + 4 * i);
    drain();
    even_owned(even, none);
    note($sformatf("%0d limiters claimed, %0d of them on the even macro", BANK_LIMITERS, even.size()));
    if (even.size() != BANK_LIMITERS / 2) fail("the even macro does not hold half of the limiters");
    next_qp = 3000 + BANK_LIMITERS;

    // Stream on four limiters, so that no refresh can borrow a read and each takes a slot
    worst_round("four-limiter stream", '{even[0], even[1], even[2], even[3]}, even[4], next_qp++);

    // Claim the released limiters again, and leave every limiter idle until it is due for refresh
    repeat (free_limiters) claim(next_qp++, 2000);
    drain();
    if (free_limiters != 0) fail($sformatf("%0d limiters free after claiming them again", free_limiters));
    tick_now += REFRESH_DUE_TICKS;
    note($sformatf("tick advanced by %0d, so every limiter is due at its next refresh", REFRESH_DUE_TICKS));

    // Stream on one limiter, whose read each refresh on its macro borrows before it takes a slot
    worst_round("one-limiter stream", '{even[0]}, even[1], next_qp++);
  endtask

  // Queries on limiters of one macro with control ops on others of the same or the other macro
  task automatic run_one_macro();
    int even[$];
    int odd[$];
    real pct_same;
    real pct_other;
    real pct_stream[2];
    start_up();
    for (int i = 0; i < 80; i++) claim(400 + i, 5000 + 100 * i);
    drain();
    foreach (claimed_index[qp]) begin
      if (claimed_index[qp] % 2 == 0) even.push_back(qp);
      else odd.push_back(qp);
    end
    note($sformatf("%0d limiters on the even macro, %0d on the odd", even.size(), odd.size()));
    if (even.size() < 32 || odd.size() < 16) fail("too few limiters of each macro");

    for (int pass = 0; pass < 2; pass++) begin
      control_period = 4;
      for (int i = 0; i < 4000; i++) query(even[i % 16], rng.range(1, 100));
      for (int i = 0; i < 1000; i++)
        control(OP_UPDATE, (pass == 0) ? even[16 + i % 16] : odd[i % 16], 5000 + i);
      wait_cycles(200);
      measure_cycles = 0;
      measure_verdicts = 0;
      measure_on = 1;
      wait_cycles(2000);
      measure_on = 0;
      if (pass == 0) pct_same = 100.0 * measure_verdicts / measure_cycles;
      else pct_other = 100.0 * measure_verdicts / measure_cycles;
      drain();
      control_period = 0;
    end
    note($sformatf("verdicts per cycle: %.1f%% with updates on the same macro, %.1f%% on the other", pct_same, pct_other));
    $display("FIGURE bank_one_macro_verdict_pct %.1f", pct_same);
    $display("FIGURE bank_other_macro_verdict_pct %.1f", pct_other);
    if (pct_same < 79.5) fail($sformatf("%.1f%% verdicts with updates on the same macro, the stated figure is 80%%", pct_same));
    if (pct_other < 99.0) fail($sformatf("%.1f%% verdicts with updates on the other macro", pct_other));

    // Stream one query per cycle to one limiter of each macro, with an update of that limiter every 4 cycles
    // The updates keep the rate, so their order against the queries does not matter. Every update
    // must be fused and every refresh check must borrow a read, so no verdict slot is lost.
    for (int pass = 0; pass < 2; pass++) begin
      int qp;
      int high;
      qp = (pass == 0) ? even[0] : odd[0];
      high = 2 * (rate[claimed_index[qp]] / 16) + 2;
      control_period = 4;
      for (int i = 0; i < 1800; i++) query(qp, rng.range(1, high));
      for (int i = 0; i < 450; i++) control(OP_UPDATE, qp, rate[claimed_index[qp]]);
      wait_cycles(100);
      measure_start();
      wait_cycles(1500);
      measure_on = 0;
      pct_stream[pass] = 100.0 * measure_verdicts / measure_cycles;
      note($sformatf("limiter %0d: %0d verdicts in %0d cycles with %0d updates on it",
                     claimed_index[qp], measure_verdicts, measure_cycles, measure_controls[OP_UPDATE]));
      drain();
      control_period = 0;
      if (pct_stream[pass] < 100.0)
        fail($sformatf("%.1f%% verdicts on one limiter with its own updates", pct_stream[pass]));
    end
    $display("FIGURE bank_stream_verdict_pct %.1f", (pct_stream[0] < pct_stream[1]) ? pct_stream[0] : pct_stream[1]);
    run_fused_backlog(even);
  endtask

  // Refresh on a gapless query stream over one token macro, with the tick at the top's pace
  // No query can lend its read to a refresh check, so every visit to the queried macro takes a slot.
  localparam int STREAM_CLAIMS = 32;
  localparam int STREAM_LIMITERS = 8;
  localparam int STREAM_CYCLES = 24000;
  localparam int REFRESH_PERIOD_TICKS = 256;

  task automatic run_stream_refresh();
    int even[$];
    longint first_tick;
    longint last_tick;
    longint lost;
    int allowed;
    int starved;
    real verdict_rate;
    tick_period = TICK_CYCLES;
    start_up();
    for (int i = 0; i < STREAM_CLAIMS; i++) claim(500 + i, rng.range(2000, 8000));
    drain();
    foreach (claimed_index[qp]) if (claimed_index[qp] % 2 == 0 && even.size() < STREAM_LIMITERS) even.push_back(qp);
    if (even.size() < STREAM_LIMITERS) fail($sformatf("%0d limiters of the even macro, %0d are needed", even.size(), STREAM_LIMITERS));
    note($sformatf("%0d limiters claimed; queries rotate over %0d of the even macro with a tick every %0d cycles",
                   STREAM_CLAIMS, even.size(), tick_period));

    // Queue more queries than the measured cycles, so that the stream never runs dry
    // Each limiter gets two queries a tick, which ask on average for a third more than its refill,
    // so that both verdicts stay common.
    for (int i = 0; i < STREAM_CYCLES + 400; i++) begin
      int qp;
      qp = even[i % even.size()];
      query(qp, rng.range(1, rate[claimed_index[qp]] / 12 + 2));
    end
    wait_cycles(100);

    // Count verdicts and cycles while the stream runs
    measure_start();
    first_tick = tick_now;
    starved = 0;
    repeat (STREAM_CYCLES) begin
      @(posedge clk);
      if (query_credits == 0) starved++;
    end
    measure_on = 0;
    last_tick = tick_now;
    drain();

    // Allow one slot for each multiple of 256 that the tick passed, and one for a visit pending at the start
    lost = measure_cycles - measure_verdicts;
    allowed = int'(last_tick / REFRESH_PERIOD_TICKS - first_tick / REFRESH_PERIOD_TICKS) + 1;
    verdict_rate = real'(measure_verdicts) / measure_cycles;
    note($sformatf("%0d verdicts in %0d cycles (%.4f per cycle) over ticks %0d to %0d: %0d slots lost, refresh may take %0d",
                   measure_verdicts, measure_cycles, verdict_rate, first_tick, last_tick, lost, allowed));
    note($sformatf("%0d of the verdicts eligible, query credits ran out in %0d cycles of the stream", measure_eligible, starved));
    $display("FIGURE bank_refresh_stream_verdict_rate %.4f", verdict_rate);
    if (lost > allowed)
      fail($sformatf("%0d query slots lost in %0d ticks of a gapless stream, refresh may take one every %0d ticks (%0d)",
                     lost, last_tick - first_tick, REFRESH_PERIOD_TICKS, allowed));
  endtask

  // Update stamped ahead of a refresh visit and issued after it, at one tick a cycle
  // The releases ahead hold the update past the visit. A refresh that refilled closer to the tick than
  // the update's stamp would credit the limiter at its old rate for ticks that the update set to rate 0.
  localparam int LEAD_CLAIMS = 40;
  localparam int LEAD_RELEASES = 12;
  localparam int LEAD_TICKS = 80;
  localparam int LEAD_EMPTY_TICKS = 300;
  localparam int LEAD_RATE = 100;
  localparam int OLD_REFRESH_SLACK = 64;

  task automatic run_refresh_lead();
    int even[$];
    int stream_qps[$];
    int released[$];
    int lead_qp;
    int index;
    int length;
    longint visit;
    longint visit_cycle;
    longint update_tick;
    longint update_credit;
    longint held;
    longint old_held;

    // Claim limiters at the lead rate and take the even one visited next
    for (int i = 0; i < LEAD_CLAIMS; i++) claim(650 + i, LEAD_RATE);
    drain();
    for (int i = 0; i < LEAD_CLAIMS; i++) if (claimed_index[650 + i] % 2 == 0) even.push_back(650 + i);
    if (even.size() < LEAD_RELEASES + 5) begin
      fail($sformatf("%0d limiters of the even macro, %0d are needed", even.size(), LEAD_RELEASES + 5));
      return;
    end
    lead_qp = -1;
    visit = 0;
    foreach (even[i]) begin
      longint next;
      next = 256 * (longint'(claimed_index[even[i]]) + 1);
      while (next < tick_now + 2 * LEAD_EMPTY_TICKS) next += REFRESH_ROUND_TICKS;
      if (lead_qp < 0 || next < visit) begin
        lead_qp = even[i];
        visit = next;
      end
    end
    foreach (even[i]) begin
      if (even[i] == lead_qp) continue;
      if (stream_qps.size() < 4) stream_qps.push_back(even[i]);
      else if (released.size() < LEAD_RELEASES) released.push_back(even[i]);
    end
    index = claimed_index[lead_qp];
    note($sformatf("lead check on limiter %0d at rate %0d, visited at tick %0d", index, LEAD_RATE, visit));

    // Empty the limiter, leaving less than one byte
    while (tick_now < visit - LEAD_EMPTY_TICKS) @(posedge clk);
    held = tokens_at_tick(index);
    while (held >= 16) begin
      length = (held / 16 > 16383) ? 16383 : int'(held / 16);
      query(lead_qp, length, visit - LEAD_EMPTY_TICKS);
      held -= 16 * longint'(length);
    end

    // Stream over four other limiters of the macro, so that no visit borrows a read
    stream_on = 1;
    fork
      begin
        int count;
        count = 0;
        while (stream_on) begin
          if (query_script.size() < 2) begin
            query(stream_qps[count % 4], 1 + count % 200);
            count++;
          end
          @(posedge clk);
        end
      end
    join_none

    // Queue the releases, then the update to rate 0 stamped LEAD_TICKS before the visit
    while (tick_now < visit - LEAD_TICKS - LEAD_RELEASES) @(posedge clk);
    control_done.delete();
    control_period = 0;
    foreach (released[i]) control(OP_RELEASE, released[i], 0);
    control(OP_UPDATE, lead_qp, 0);
    while (control_script.size() > 0 || control_waiting.size() > 0) @(posedge clk);
    stream_on = 0;
    foreach (released[i]) claimed_index.delete(released[i]);
    drain();

    // Confirm that the update issued after the refresh visit had started
    update_tick = last[index];
    update_credit = control_done[control_done.size() - 1].credit;
    visit_cycle = -1;
    foreach (refresh_ticks[driven]) if (refresh_ticks[driven] == visit) visit_cycle = driven;
    note($sformatf("update stamped at tick %0d, %0d ticks before the visit; visit from cycle %0d, update credit at cycle %0d",
                   update_tick, visit - update_tick, visit_cycle + REFRESH_CREDIT_DELAY, update_credit));
    if (visit_cycle < 0 || update_credit <= visit_cycle + REFRESH_CREDIT_DELAY)
      fail("the update issued before the refresh visit of its limiter");

    // Ask for one byte more than the update left
    // A refresh that refilled to 64 ticks before the visit would have made this query eligible.
    held = tokens[index];
    old_held = held + longint'(LEAD_RATE) * (visit - OLD_REFRESH_SLACK - update_tick);
    length = int'(held / 16) + 1;
    if (16 * longint'(length) > old_held)
      fail($sformatf("a query of %0d bytes does not pass on a refill to %0d ticks before the visit", length, OLD_REFRESH_SLACK));
    note($sformatf("query of %0d bytes on limiter %0d, which holds %0d tokens at rate 0 (%0d with a refill to %0d ticks before the visit)",
                   length, index, held, old_held, OLD_REFRESH_SLACK));
    query(lead_qp, length);
    drain();
  endtask

  // A query and a rate update of its limiter that reach the heads of both queues together
  // Every limiter is claimed at tick 81 at rate 959 and set to rate 355 at tick 126, which leaves
  // 43,155 tokens. The ticks lie in the past of the bank's tick, which only their differences reach.
  localparam int FUSED_CLAIM_TICK = 81;
  localparam int FUSED_CLAIM_RATE = 959;
  localparam int FUSED_SET_TICK = 126;
  localparam int FUSED_SET_RATE = 355;
  localparam int FUSED_LIMITERS = 20;
  localparam int FUSED_PROBE_TICK = 150;

  typedef struct {
    int index;
    int length;
    int query_tick;
    int update_tick;
    int new_rate;
    string what;
  } fused_case_t;

  // Drive a query and an update of one limiter in the same cycle, with ticks of their own
  task automatic fused_pair(input int qp, input int length, input longint query_tick,
                            input int new_rate, input longint update_tick);
    query_op_t op;
    control_op_t update;
    op.index = -qp - 1;
    op.generation = -1;
    op.length = length;
    op.tick = query_tick;
    op.fixed = 0;
    update.op = OP_UPDATE;
    update.index = -qp - 1;
    update.generation = -1;
    update.rate = new_rate;
    update.qp = qp;
    update.tick = update_tick;
    next_query_cycle = cycle + 2;
    next_control_cycle = cycle + 2;
    query_script.push_back(op);
    control_script.push_back(update);
    drain();
  endtask

  task automatic run_fused_order();
    fused_case_t cases[$];
    int qp_of[int];
    start_up();
    fuse_pairs = 1;

    // Claim the limiters and give them the rate of the case
    for (int i = 0; i < FUSED_LIMITERS; i++) begin
      control_op_t op;
      op.op = OP_CLAIM;
      op.index = 0;
      op.generation = 0;
      op.rate = FUSED_CLAIM_RATE;
      op.qp = 600 + i;
      op.tick = FUSED_CLAIM_TICK;
      pending_rate[op.qp] = FUSED_CLAIM_RATE;
      control_script.push_back(op);
    end
    drain();
    foreach (claimed_index[qp]) qp_of[claimed_index[qp]] = qp;
    for (int i = 0; i < FUSED_LIMITERS; i++) begin
      control_op_t op;
      op.op = OP_UPDATE;
      op.index = i;
      op.generation = -1;
      op.rate = FUSED_SET_RATE;
      op.qp = qp_of[i];
      op.tick = FUSED_SET_TICK;
      control_script.push_back(op);
    end
    drain();

    // Cases: the failing input, then variants of its ticks, rates and limiter
    cases.push_back('{14, 5551, 135, 138, 2840, "update 3 ticks later"});
    cases.push_back('{16, 5551, 135, 136, 2840, "update 1 tick later"});
    cases.push_back('{18, 5551, 135, 138, 90, "update 3 ticks later to a lower rate"});
    cases.push_back('{10, 5551, 135, 138, 12000, "update 3 ticks later to a higher rate"});
    cases.push_back('{12, 5551, 135, 135, 2840, "update at the query's tick"});
    cases.push_back('{8, 5551, 135, 133, 2840, "update 2 ticks earlier"});
    cases.push_back('{6, 2900, 135, 138, 2840, "update 3 ticks later, eligible only on its refill"});
    cases.push_back('{15, 5551, 135, 138, 2840, "update 3 ticks later, odd limiter"});
    cases.push_back('{17, 5551, 135, 138, 90, "update 3 ticks later to a lower rate, odd limiter"});
    cases.push_back('{13, 5551, 135, 135, 90, "update at the query's tick, odd limiter"});

    foreach (cases[i]) begin
      int index;
      int qp;
      int low;
      int high;
      longint need;
      longint held;
      int in_force;
      bit update_first;
      string order_text;
      index = cases[i].index;
      qp = qp_of[index];
      need = 16 * longint'(cases[i].length);
      update_first = cases[i].update_tick > cases[i].query_tick;

      // State the order and the verdict that the model gives
      held = tokens[index] + longint'(rate[index]) * ((update_first ? cases[i].update_tick : cases[i].query_tick) - last[index]);
      in_force = update_first ? cases[i].new_rate : rate[index];
      order_text = update_first ? "update first" : "query first";
      if (held >= need) begin
        note($sformatf("limiter %0d, %s: query of %0d bytes at tick %0d, update to rate %0d at tick %0d: %s, %0d tokens, eligible",
                       index, cases[i].what, cases[i].length, cases[i].query_tick, cases[i].new_rate, cases[i].update_tick,
                       order_text, held));
      end else begin
        retry_bounds(need, held, in_force, low, high);
        note($sformatf("limiter %0d, %s: query of %0d bytes at tick %0d, update to rate %0d at tick %0d: %s, %0d tokens at rate %0d, retry %0d..%0d",
                       index, cases[i].what, cases[i].length, cases[i].query_tick, cases[i].new_rate, cases[i].update_tick,
                       order_text, held, in_force, low, high));
      end
      fused_pair(qp, cases[i].length, cases[i].query_tick, cases[i].new_rate, cases[i].update_tick);

      // Read back the rate and the tokens that the fused op left
      held = tokens[index] + longint'(rate[index]) * (FUSED_PROBE_TICK - last[index]);
      query(qp, int'(held / 16) + 300, FUSED_PROBE_TICK);
      query(qp, int'(held / 16), FUSED_PROBE_TICK);
      query(qp, 1, FUSED_PROBE_TICK);
      drain();
    end
    fuse_pairs = 0;
  endtask

  // Own updates fused into one limiter's stream behind a backed-up query queue, one tick per 16 cycles
  // Updates every 4 cycles then arrive stamped a tick after the query at the head, so the update of
  // each fused op takes effect first. Own updates wait until the other limiters' ops have left the
  // control queue, because an update queued behind them meets a query that the ports do not show.
  localparam int BACKLOG_OPS = 16;
  localparam int BACKLOG_MIN = 12;
  localparam int BACKLOG_RATE = 1024;
  localparam int BACKLOG_RATE_LOW = 384;
  localparam int BACKLOG_RATE_HIGH = 2816;
  localparam int BACKLOG_CYCLES = 1500;

  task automatic run_fused_backlog(input int even[$]);
    int qp;
    int index;
    int first_rate;
    int base_latency;
    int backlog;
    int low;
    int high;
    int shifts;
    longint held;
    int held_last;
    int held_rate;
    int held_fused;
    real pct;
    qp = even[2];
    index = claimed_index[qp];
    first_rate = BACKLOG_RATE;
    tick_period = TICK_CYCLES;

    // Lower the rate and empty the bucket
    control(OP_UPDATE, qp, first_rate);
    drain();
    begin
      int length;
      held = tokens_at_tick(index);
      while (held >= 16) begin
        length = (held / 16 > 16383) ? 16383 : int'(held / 16);
        query(qp, length);
        held -= 16 * longint'(length);
      end
      drain();
    end

    query_depth = FULL_QUEUE_DEPTH;
    query_credits += FULL_QUEUE_DEPTH - QUEUE_DEPTH;
    note($sformatf("limiter %0d: stream with its own updates and a tick every %0d cycles, then %0d updates of other limiters of its macro",
                   index, tick_period, BACKLOG_OPS));

    // Own updates that keep the rate, then the others' updates
    control_period = 4;
    for (int i = 0; i < 60; i++) control(OP_UPDATE, qp, first_rate);
    for (int i = 0; i < BACKLOG_OPS; i++) control(OP_UPDATE, even[16 + i], rate[claimed_index[even[16 + i]]]);

    // Stream queries, about half of them eligible
    stream_on = 1;
    fork
      begin
        while (stream_on) begin
          if (query_script.size() < 2) begin
            longint pending;
            longint spare;
            int length;
            pending = 0;
            foreach (query_script[i])
              if (16 * longint'(query_script[i].length) <= tokens_at_tick(index)) pending += 16 * longint'(query_script[i].length);
            spare = tokens_at_tick(index) - pending;
            if (spare >= 16 && rng.chance(50))
              length = rng.range(1, int'((spare / 16 > 4096) ? 4096 : spare / 16));
            else
              length = int'(tokens_at_tick(index) / 16) + rng.range(1, 2000);
            if (length > 16383) length = 16383;
            query(qp, length);
          end
          @(posedge clk);
        end
      end
    join_none

    // Take the uncontended latency before the others' ops arrive
    wait_cycles(40);
    measure_start();
    wait_cycles(150);
    measure_on = 0;
    base_latency = latency_min;

    // Hand the limiter to the order model once the control queue is empty
    while (control_script.size() > 0 || control_credits < control_depth) @(posedge clk);
    begin
      longint start_tokens[TICK_CYCLES];
      int start_last[TICK_CYCLES];
      for (int p = 0; p < TICK_CYCLES; p++) begin
        start_tokens[p] = tokens[index];
        start_last[p] = int'(last[index] % TICK_MOD);
        order_phases[p] = (p == 0);
      end
      order.start(start_tokens, start_last, rate[index], order_phases);
    end
    order_index = index;
    order_on = 1;
    note($sformatf("limiter %0d handed to the order model: %0d tokens, last refill at tick %0d, rate %0d",
                   index, tokens[index], last[index], rate[index]));
    wait_cycles(-SHIFT_LOW + 8);

    // Own updates that alternate between a low and a high rate
    for (int i = 0; i < 450; i++) control(OP_UPDATE, qp, (i % 2 == 0) ? BACKLOG_RATE_LOW : BACKLOG_RATE_HIGH);
    wait_cycles(80);
    measure_start();
    wait_cycles(BACKLOG_CYCLES);
    measure_on = 0;
    backlog = latency_min - base_latency;
    pct = 100.0 * measure_verdicts / measure_cycles;
    note($sformatf("limiter %0d: %0d verdicts (%0d eligible) in %0d cycles with %0d own updates, latency %0d to %0d cycles against %0d alone",
                   index, measure_verdicts, measure_eligible, measure_cycles, measure_controls[OP_UPDATE],
                   latency_min, latency_max, base_latency));
    if (backlog < BACKLOG_MIN)
      fail($sformatf("a backlog of %0d queries, at least %0d are needed", backlog, BACKLOG_MIN));
    if (measure_verdicts != measure_cycles)
      fail($sformatf("%.1f%% verdicts on limiter %0d with its own updates behind a backlog of %0d queries",
                     pct, index, backlog));
    if (measure_eligible == 0 || measure_eligible == measure_verdicts)
      fail($sformatf("%0d of %0d verdicts eligible, both kinds are needed", measure_eligible, measure_verdicts));

    // Stop the stream and return to the bench's credits
    stream_on = 0;
    control_script.delete();
    drain();
    shifts = order.shifts_alive(low, high);
    order.state_of(0, held, held_last, held_rate, held_fused);
    note($sformatf("limiter %0d: %0d update offsets left (%0d to %0d cycles), %0d queries fused behind an update with a later tick",
                   index, shifts, low, high, held_fused));
    if (held_fused < 100)
      fail($sformatf("only %0d queries fused behind an update with a later tick", held_fused));
    order_on = 0;
    tokens[index] = held;
    last[index] = tick_now - ((tick_now - held_last) % TICK_MOD);
    rate[index] = held_rate;
    control_period = 0;
    query_depth = QUEUE_DEPTH;
    query_credits -= FULL_QUEUE_DEPTH - QUEUE_DEPTH;
  endtask

  initial begin
    cycle = 0;
    tick_now = 0;
    tick_driven = 0;
    tick_step = 1;
    tick_period = 1;
    tick_count = 0;
    query_credits = QUEUE_DEPTH;
    query_depth = QUEUE_DEPTH;
    control_credits = QUEUE_DEPTH;
    control_depth = QUEUE_DEPTH;
    control_period = 0;
    next_control_cycle = 0;
    next_query_cycle = 0;
    next_seq = 0;
    free_limiters = BANK_LIMITERS;
    error_expected = 0;
    fuse_pairs = 0;
    order_on = 0;
    order_index = -1;
    order = new();
    error_count = 0;
    outputs_live = 0;
    measure_on = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    tick = 0;
    qry_valid = 0;
    qry_index = 0;
    qry_generation = 0;
    qry_length = 0;
    qry_tick = 0;
    qry_seq = 0;
    ctl_valid = 0;
    ctl_op = 0;
    ctl_index = 0;
    ctl_generation = 0;
    ctl_rate = 0;
    ctl_qp = 0;
    ctl_tick = 0;
    for (int i = 0; i < BANK_LIMITERS; i++) begin
      allocated[i] = 0;
      generation_known[i] = 0;
    end
    for (int s = 0; s < SEQUENCES; s++) seq_busy[s] = 0;
    if (!$value$plusargs("wait_bound=%d", wait_bound)) wait_bound = CONTROL_WAIT_BOUND;
    #1;
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "refresh": run_refresh();
      "one_macro": run_one_macro();
      "free_list": run_free_list();
      "refresh_follow": run_refresh_follow();
      "stale": run_stale();
      "retry": run_retry();
      "control_wait": run_control_wait();
      "control_worst": run_control_worst();
      "stream_refresh": run_stream_refresh();
      "fused_order": run_fused_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    note($sformatf("%0d queries sent, %0d verdicts checked", queries_sent, verdicts_seen));
    if (queries_sent != verdicts_seen) fail("verdicts missing");
    if (error_count > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("ERROR [%s] watchdog: the run did not finish within %.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Ingham-RLP bank testbench

`timescale 1ns/1ps

module rlp_bank_tb;
  import rlp_tb_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int SEQUENCES = 32;
  localparam int OP_CLAIM = 0;
  localparam int OP_RELEASE = 1;
  localparam int OP_UPDATE = 2;

  // Cycles from the release of rst_n to the drive of a query that issues right behind the refresh of
  // limiter 0: 256 of initialization, the 64 of the refresh timer and the input registers. The refresh
  // of limiter k comes 64 * k cycles later, and every limiter again 16,384 cycles on.
  localparam int REFRESH_FOLLOW_OFFSET = 321;

  typedef struct {
    int index;
    int generation;
    int length;
    longint tick;
  } query_op_t;

  typedef struct {
    int op;
    int index;
    int generation;
    int rate;
    int qp;
    longint tick;
  } control_op_t;

  string test_name;
  int unsigned seed;
  real period_ns;
  int error_count;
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

  // Verdicts in flight, by sequence number
  bit seq_busy[SEQUENCES];
  bit seq_eligible[SEQUENCES];
  int seq_low[SEQUENCES];
  int seq_high[SEQUENCES];
  int seq_index[SEQUENCES];
  int seq_length[SEQUENCES];
  longint seq_tokens[SEQUENCES];
  int next_seq;

  query_op_t query_script[$];
  control_op_t control_script[$];
  int claimed_index[int];
  int pending_rate[int];
  longint pending_tick[int];

  longint cycle;
  longint tick_now;
  int tick_step;
  int query_credits;
  int control_credits;
  int control_period;
  longint next_control_cycle;
  longint next_query_cycle;
  longint reset_cycle;
  longint verdicts_seen;
  longint queries_sent;
  bit measure_on;
  longint measure_cycles;
  longint measure_verdicts;

  function automatic void fail(string message);
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    error_count++;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d tick %0d: %s", test_name, cycle, tick_now, message);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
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
    if (!allocated[op.index] || op.generation != generation[op.index]) begin
      seq_eligible[seq] = 1;
      seq_low[seq] = 0;
      seq_high[seq] = 0;
      seq_tokens[seq] = -1;
      return;
    end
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
        end
      end
      default: ;
    endcase
  endfunction

  // Drive, sample and check
  always @(posedge clk) begin : bank_side
    cycle = cycle + 1;

    if (qry_credit) query_credits++;
    if (ctl_credit) control_credits++;
    if (query_credits > QUEUE_DEPTH) fail("more query credits returned than queries sent");
    if (control_credits > QUEUE_DEPTH) fail("more control credits returned than control ops sent");

    // Verdicts
    if (vrd_valid) begin
      int seq;
      seq = vrd_seq;
      verdicts_seen++;
      if (!seq_busy[seq]) begin
        fail($sformatf("verdict for sequence %0d, which has no query", seq));
      end else begin
        if (vrd_eligible != seq_eligible[seq] || vrd_retry < seq_low[seq] || vrd_retry > seq_high[seq])
          fail($sformatf("limiter %0d length %0d (tokens %0d rate %0d): got eligible %0d retry %0d, expected eligible %0d retry %0d..%0d",
                         seq_index[seq], seq_length[seq], seq_tokens[seq], rate[seq_index[seq]],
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
    if (measure_on) begin
      measure_cycles++;
      if (vrd_valid) measure_verdicts++;
    end

    // Tick
    tick_now = tick_now + tick_step;
    tick <= 18'(tick_now % TICK_MOD);

    // Next query
    qry_valid <= 0;
    if (rst_n && query_script.size() > 0 && query_credits > 0 && !seq_busy[next_seq] && cycle >= next_query_cycle) begin
      query_op_t op;
      op = query_script.pop_front();
      if (op.tick < 0) op.tick = tick_now;
      if (op.index < 0) op.index = claimed_index[-op.index - 1];
      if (op.generation < 0) op.generation = generation[op.index];
      predict_query(next_seq, op);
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
      end else begin
        predict_control(op);
      end
      ctl_valid <= 1;
      ctl_op <= 2'(op.op);
      ctl_index <= 8'(op.index);
      ctl_generation <= 8'(op.generation);
      ctl_rate <= 16'(op.rate);
      ctl_qp <= 13'(op.qp);
      ctl_tick <= 18'(op.tick % TICK_MOD);
      control_credits--;
      next_control_cycle = cycle + control_period;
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

  // Queue a claim for qp at the current tick
  task automatic claim(input int qp, input int limiter_rate);
    control_op_t op;
    op.op = OP_CLAIM;
    op.index = 0;
    op.generation = 0;
    op.rate = limiter_rate;
    op.qp = qp;
    op.tick = tick_now + 2 * tick_step;
    pending_rate[qp] = limiter_rate;
    pending_tick[qp] = op.tick;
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
    reset_cycle = cycle;
    note("reset released");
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
  // Push onto an empty free list, then claim one more than the list holds
  task automatic run_free_list();
    start_up();
    for (int i = 0; i < BANK_LIMITERS; i++) claim(2000 + i, 100 + i);
    drain();
    note($sformatf("%0d limiters claimed, %0d free", BANK_LIMITERS, free_limiters));
    if (free_limiters != 0) fail($sformatf("%0d limiters free after claiming all", free_limiters));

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

  // Cycle at which to drive a query that issues right behind a refresh of the limiter
  function automatic longint refresh_launch(int index, longint earliest);
    longint launch;
    launch = reset_cycle + REFRESH_FOLLOW_OFFSET + 64 * index;
    while (launch < earliest) launch += 64 * BANK_LIMITERS;
    return launch;
  endfunction

  // A query in the cycle after the refresh that finds its limiter due, on each macro
  task automatic run_refresh_follow();
    int qps[$];
    start_up();
    for (int i = 0; i < 16; i++) begin
      qps.push_back(600 + i);
      claim(600 + i, 1 + i % 3);
    end
    drain();
    qps.sort() with (claimed_index[item]);
    note($sformatf("%0d limiters claimed at rates 1 to 3; the tick runs one per cycle", qps.size()));

    foreach (qps[i]) begin
      int index;
      longint launch;
      longint held;
      query_op_t op;
      index = claimed_index[qps[i]];

      // Find the first visit at which the limiter is due
      launch = refresh_launch(index, cycle + 8);
      while (tick_now + (launch - cycle) < last[index] + (1 << 16) + (1 << 6) + 8)
        launch += 64 * BANK_LIMITERS;
      while (cycle < launch - 4) @(posedge clk);

      // Ask for every token, more than the refresh alone credits
      // The query is queued 4 cycles ahead to fix its length, so its tick trails by 4, well inside
      // the 64 ticks of refresh slack.
      op.index = index;
      op.generation = generation[index];
      op.tick = tick_now;
      held = tokens[index] + longint'(rate[index]) * (op.tick - last[index]);
      op.length = int'(held / 16);
      if (16 * longint'(op.length) <= longint'(rate[index]) << 16)
        fail($sformatf("limiter %0d: a query of %0d bytes would pass on the refresh credit alone", index, op.length));
      note($sformatf("limiter %0d at rate %0d: query of %0d bytes sent at cycle %0d", index, rate[index], op.length, launch));
      next_query_cycle = launch;
      query_script.push_back(op);
      while (query_script.size() > 0) @(posedge clk);
    end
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

  // Queries on limiters of one macro with control ops on others of the same or the other macro
  task automatic run_one_macro();
    int even[$];
    int odd[$];
    real pct_same;
    real pct_other;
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
  endtask

  initial begin
    cycle = 0;
    tick_now = 0;
    tick_step = 1;
    query_credits = QUEUE_DEPTH;
    control_credits = QUEUE_DEPTH;
    control_period = 0;
    next_control_cycle = 0;
    next_query_cycle = 0;
    next_seq = 0;
    free_limiters = BANK_LIMITERS;
    error_expected = 0;
    error_count = 0;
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
    #1;
    case (test_name)
      "basic": run_basic();
      "refresh": run_refresh();
      "one_macro": run_one_macro();
      "free_list": run_free_list();
      "refresh_follow": run_refresh_follow();
      "stale": run_stale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    note($sformatf("%0d queries sent, %0d verdicts checked", queries_sent, verdicts_seen));
    if (queries_sent != verdicts_seen) fail("verdicts missing");
    $display("BENCH PASS");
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

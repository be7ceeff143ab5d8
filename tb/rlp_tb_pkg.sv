// Ingham-RLP testbench package

package rlp_tb_pkg;

  localparam int QP_COUNT = 8192;
  localparam int BANKS = 4;
  localparam int BANK_LIMITERS = 256;
  localparam longint BUCKET = (64'd1 << 22) - 1;
  localparam int TICK_CYCLES = 16;
  localparam int TICK_MOD = 1 << 18;
  localparam int LINE_RATE_RESET = 20480;
  localparam int RETRY_MAX = 65535;
  localparam int ROB_ENTRIES = 32;

  // Register map
  localparam int REG_ID = 'h00;
  localparam int REG_PLL_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_SCRATCH_RING = 'h03;
  localparam int REG_LINE_RATE = 'h10;
  localparam int REG_SCRATCH_CORE = 'h11;
  localparam int REG_FREE_COUNT0 = 'h12;
  localparam int REG_BANK_ERROR = 'h16;
  localparam int REG_CLAIMS = 'h20;
  localparam int REG_RELEASES = 'h21;
  localparam int REG_CLAIM_FAILS = 'h22;
  localparam int REG_VERDICTS = 'h23;
  localparam int ID_VALUE = 'h524C;
  localparam int PLL_CTRL_RESET = 'h0018;

  // Outcome of an event as decoded by the model
  typedef enum int {EVENT_NONE, EVENT_CLAIM, EVENT_FAILED_CLAIM, EVENT_UPDATE, EVENT_RELEASE} event_action_t;

  // Deterministic random numbers, independent of the simulator seed
  class rlp_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Return a value in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    // Return a value spread evenly over its bit length
    function int log_range(int low, int high);
      int bits;
      int value;
      bits = $clog2(high + 1);
      bits = 1 + int'(next() % bits);
      value = (1 << (bits - 1)) + int'(next() % (1 << (bits - 1)));
      if (value < low) value = low;
      if (value > high) value = high;
      return value;
    endfunction
  endclass

  // Refill a bucket to tick, with ticks kept modulo 2**18
  function automatic void refill(ref longint tokens, ref int last, input int rate, input int tick);
    int elapsed;
    longint sum;
    elapsed = (tick - last) & (TICK_MOD - 1);
    if (elapsed != 0 && elapsed < TICK_MOD / 2) begin
      sum = tokens + longint'(rate) * elapsed;
      tokens = (sum > BUCKET) ? BUCKET : sum;
      last = tick;
    end
  endfunction

  // Bounds on the retry of a verdict that is not eligible
  function automatic void retry_bounds(input longint need, input longint tokens, input int rate,
                                       output int low, output int high);
    longint exact;
    longint upper;
    if (rate == 0) begin
      exact = RETRY_MAX;
    end else begin
      exact = (need - tokens + rate - 1) / rate;
      if (exact > RETRY_MAX) exact = RETRY_MAX;
    end
    if (exact == RETRY_MAX) begin
      upper = RETRY_MAX;
    end else begin
      upper = exact + (exact + 15) / 16 + 1;
      if (upper > RETRY_MAX) upper = RETRY_MAX;
    end
    low = int'(exact);
    high = int'(upper);
  endfunction

  // Whether tick a is later than tick b, with ticks kept modulo 2**18
  function automatic bit tick_later(int a, int b);
    int difference;
    difference = (a - b) & (TICK_MOD - 1);
    return difference != 0 && difference < TICK_MOD / 2;
  endfunction

  // Offsets, in cycles of acceptance, from an update to the query that it is fused with
  localparam int SHIFT_LOW = -56;
  localparam int SHIFT_HIGH = 24;
  localparam int SHIFTS = SHIFT_HIGH - SHIFT_LOW + 1;

  typedef struct {
    longint cycle;
    int rate;
    int tick[TICK_CYCLES];
  } order_update_t;

  // One limiter whose rate updates meet a stream of its own queries in the bank
  // An update accepted at cycle c is fused with the query accepted at c + shift, and the shift
  // holds while the query queue keeps its backlog. In a fused pair the query takes effect first
  // when its tick is not earlier than the update's, else after it. Each shift and tick phase is
  // a hypothesis with its own state, and a verdict that a hypothesis does not give ends it.
  class rlp_order_model;
    bit alive[TICK_CYCLES][SHIFTS];
    longint tokens[TICK_CYCLES][SHIFTS];
    int last[TICK_CYCLES][SHIFTS];
    int rate[TICK_CYCLES][SHIFTS];
    int applied[TICK_CYCLES][SHIFTS];
    int fused[TICK_CYCLES][SHIFTS];
    order_update_t updates[$];
    string last_error;

    // Take the state of the limiter, with no update of it still in flight
    function void start(longint start_tokens[TICK_CYCLES], int start_last[TICK_CYCLES], int start_rate,
                        bit phases[TICK_CYCLES]);
      updates.delete();
      for (int p = 0; p < TICK_CYCLES; p++)
        for (int s = 0; s < SHIFTS; s++) begin
          alive[p][s] = phases[p];
          tokens[p][s] = start_tokens[p];
          last[p][s] = start_last[p];
          rate[p][s] = start_rate;
          applied[p][s] = 0;
          fused[p][s] = 0;
        end
    endfunction

    function void add_update(longint cycle, int new_rate, int tick[TICK_CYCLES]);
      order_update_t update;
      update.cycle = cycle;
      update.rate = new_rate;
      update.tick = tick;
      updates.push_back(update);
    endfunction

    // Refill through local copies, since the simulator mishandles a member element passed by reference
    function void refill_to(int p, int s, int to_tick);
      longint held;
      int held_last;
      held = tokens[p][s];
      held_last = last[p][s];
      refill(held, held_last, rate[p][s], to_tick);
      tokens[p][s] = held;
      last[p][s] = held_last;
    endfunction

    function int shifts_alive(output int low, output int high);
      int count = 0;
      low = SHIFT_HIGH;
      high = SHIFT_LOW;
      for (int s = 0; s < SHIFTS; s++) begin
        bit any = 0;
        for (int p = 0; p < TICK_CYCLES; p++) any |= alive[p][s];
        if (!any) continue;
        count++;
        if (SHIFT_LOW + s < low) low = SHIFT_LOW + s;
        if (SHIFT_LOW + s > high) high = SHIFT_LOW + s;
      end
      return count;
    endfunction

    // Check the verdict of a query accepted at cycle, seen at cycle now; return 0 when no
    // hypothesis gives it. Phases that no longer hold a live hypothesis are cleared in phases.
    function bit check(longint cycle, int tick[TICK_CYCLES], longint need, bit eligible, int retry,
                       longint now, ref bit phases[TICK_CYCLES]);
      int survivors;
      int shown;
      longint shown_tokens[4];
      int shown_rate[4];
      int shown_shift[4];
      bit shown_behind[4];
      survivors = 0;
      shown = 0;
      for (int p = 0; p < TICK_CYCLES; p++) begin
        bit phase_kept;
        phase_kept = 0;
        if (!phases[p]) continue;
        for (int s = 0; s < SHIFTS; s++) begin
          int shift;
          int low;
          int high;
          bit expect_eligible;
          bit behind;
          bit known;
          if (!alive[p][s]) continue;
          shift = SHIFT_LOW + s;

          // Drop shifts that need an update accepted after the verdict
          if (cycle - shift >= now) begin
            alive[p][s] = 0;
            continue;
          end

          // Apply the updates that take effect ahead of this query
          behind = 0;
          while (applied[p][s] < updates.size()) begin
            order_update_t update;
            update = updates[applied[p][s]];
            if (update.cycle + shift > cycle) break;
            if (update.cycle + shift == cycle) begin
              if (!tick_later(update.tick[p], tick[p])) break;
              behind = 1;
            end
            refill_to(p, s, update.tick[p]);
            rate[p][s] = update.rate;
            applied[p][s]++;
          end

          // Compare and debit
          refill_to(p, s, tick[p]);
          expect_eligible = tokens[p][s] >= need;
          low = 0;
          high = 0;
          if (!expect_eligible) retry_bounds(need, tokens[p][s], rate[p][s], low, high);
          known = 0;
          for (int k = 0; k < shown; k++)
            if (shown_tokens[k] == tokens[p][s] && shown_rate[k] == rate[p][s]) known = 1;
          if (!known && shown < 4) begin
            shown_tokens[shown] = tokens[p][s];
            shown_rate[shown] = rate[p][s];
            shown_shift[shown] = shift;
            shown_behind[shown] = behind;
            shown++;
          end
          if (eligible != expect_eligible || retry < low || retry > high) begin
            alive[p][s] = 0;
            continue;
          end
          if (behind) fused[p][s]++;
          if (expect_eligible) tokens[p][s] -= need;
          phase_kept = 1;
          survivors++;
        end
        if (!phase_kept) phases[p] = 0;
      end
      if (survivors == 0) begin
        last_error = $sformatf("got eligible %0d retry %0d, which no order of its updates gives; expected", eligible, retry);
        for (int k = 0; k < shown; k++) begin
          int low;
          int high;
          bit expect_eligible;
          string joint;
          string place;
          expect_eligible = shown_tokens[k] >= need;
          low = 0;
          high = 0;
          if (!expect_eligible) retry_bounds(need, shown_tokens[k], shown_rate[k], low, high);
          joint = (k == 0) ? " " : " or ";
          place = "";
          if (shown_behind[k]) place = ", behind an update with a later tick";
          last_error = {last_error, joint,
                        $sformatf("eligible %0d retry %0d..%0d (tokens %0d rate %0d, shift %0d%s)", expect_eligible, low, high,
                                  shown_tokens[k], shown_rate[k], shown_shift[k], place)};
        end
        return 0;
      end
      return 1;
    endfunction

    // State of the first surviving hypothesis, with the queries it fused behind a later update
    function void state_of(int phase, output longint held, output int held_last, output int held_rate,
                           output int held_fused);
      held = -1;
      held_last = 0;
      held_rate = 0;
      held_fused = 0;
      for (int s = 0; s < SHIFTS; s++)
        if (alive[phase][s]) begin
          held = tokens[phase][s];
          held_last = last[phase][s];
          held_rate = rate[phase][s];
          held_fused = fused[phase][s];
          return;
        end
    endfunction
  endclass

  // One expected verdict, predicted for every tick phase
  class rlp_expect;
    int tag;
    int qp;
    int length;
    longint accept_cycle;
    bit mapped;
    bit free_allowed;
    bit eligible[TICK_CYCLES];
    int retry_low[TICK_CYCLES];
    int retry_high[TICK_CYCLES];
    longint tokens_before[TICK_CYCLES];
    int rate;
    bit ordered;
    int ticks[TICK_CYCLES];
  endclass

  // Port-level model of the pool, with the unknown tick phase and
  // allocator start kept as sets of hypotheses
  class rlp_scoreboard;
    int line_rate;
    bit mapped[QP_COUNT];
    bit ever_mapped[QP_COUNT];
    int rate[QP_COUNT];
    int bank_of[BANKS][QP_COUNT];
    longint tokens[TICK_CYCLES][QP_COUNT];
    int last[TICK_CYCLES][QP_COUNT];
    bit phase_alive[TICK_CYCLES];
    bit start_alive[BANKS];
    int free_count[BANKS][BANKS];
    int last_bank[BANKS];
    int unsigned claims;
    int unsigned releases;
    int unsigned claim_fails;
    int unsigned verdicts;
    longint anchor;
    rlp_expect pending[$];
    string last_error;

    // QP whose queries are checked against every order of its updates that the bank can give
    int order_qp;
    rlp_order_model order;

    function new();
      order = new();
      clear(0);
    endfunction

    // Return to the state after a core reset
    function void clear(longint anchor_cycle);
      anchor = anchor_cycle;
      line_rate = LINE_RATE_RESET;
      for (int q = 0; q < QP_COUNT; q++) begin
        mapped[q] = 0;
        ever_mapped[q] = 0;
        rate[q] = 0;
      end
      for (int p = 0; p < TICK_CYCLES; p++) phase_alive[p] = 1;
      for (int s = 0; s < BANKS; s++) begin
        start_alive[s] = 1;
        last_bank[s] = (s + BANKS - 1) % BANKS;
        for (int b = 0; b < BANKS; b++) free_count[s][b] = BANK_LIMITERS;
      end
      claims = 0;
      releases = 0;
      claim_fails = 0;
      verdicts = 0;
      order_qp = -1;
      pending.delete();
    endfunction

    // Hand a mapped QP to the order model, with no update of it in flight
    function void order_start(int qp);
      longint start_tokens[TICK_CYCLES];
      int start_last[TICK_CYCLES];
      bit phases[TICK_CYCLES];
      for (int p = 0; p < TICK_CYCLES; p++) begin
        start_tokens[p] = tokens[p][qp];
        start_last[p] = last[p][qp];
        phases[p] = phase_alive[p];
      end
      order.start(start_tokens, start_last, rate[qp], phases);
      order_qp = qp;
    endfunction

    // Take the QP back, with the state of the first surviving order in each phase
    function void order_stop();
      int fused;
      if (order_qp < 0) return;
      for (int p = 0; p < TICK_CYCLES; p++) begin
        longint held;
        int held_last;
        int held_rate;
        if (!phase_alive[p]) continue;
        order.state_of(p, held, held_last, held_rate, fused);
        tokens[p][order_qp] = held;
        last[p][order_qp] = held_last;
        rate[order_qp] = held_rate;
      end
      order_qp = -1;
    endfunction

    function int tick_of(int phase, longint cycle);
      return int'(((cycle - anchor + phase) / TICK_CYCLES) % TICK_MOD);
    endfunction

    function int phases_alive();
      int count = 0;
      for (int p = 0; p < TICK_CYCLES; p++) count += phase_alive[p];
      return count;
    endfunction

    function int starts_alive();
      int count = 0;
      for (int s = 0; s < BANKS; s++) count += start_alive[s];
      return count;
    endfunction

    function int free_total();
      int total = 0;
      for (int b = 0; b < BANKS; b++) total += free_count[0][b];
      return total;
    endfunction

    // Decode an event accepted at cycle, as the event copy of the map sees it
    function event_action_t decode(int qp, int event_rate);
      if (event_rate >= line_rate) return mapped[qp] ? EVENT_RELEASE : EVENT_NONE;
      if (mapped[qp]) return EVENT_UPDATE;
      return (free_total() > 0) ? EVENT_CLAIM : EVENT_FAILED_CLAIM;
    endfunction

    function event_action_t apply_event(int qp, int event_rate, longint cycle);
      event_action_t action;
      action = decode(qp, event_rate);
      case (action)
        EVENT_RELEASE: begin
          mapped[qp] = 0;
          releases++;
          for (int s = 0; s < BANKS; s++) free_count[s][bank_of[s][qp]]++;
        end
        EVENT_UPDATE: begin
          for (int p = 0; p < TICK_CYCLES; p++)
            refill(tokens[p][qp], last[p][qp], rate[qp], tick_of(p, cycle));
          rate[qp] = event_rate & 'hFFFF;
          if (qp == order_qp) begin
            int ticks[TICK_CYCLES];
            for (int p = 0; p < TICK_CYCLES; p++) ticks[p] = tick_of(p, cycle);
            order.add_update(cycle, event_rate & 'hFFFF, ticks);
          end
        end
        EVENT_CLAIM: begin
          mapped[qp] = 1;
          ever_mapped[qp] = 1;
          rate[qp] = event_rate & 'hFFFF;
          claims++;
          for (int p = 0; p < TICK_CYCLES; p++) begin
            tokens[p][qp] = 0;
            last[p][qp] = tick_of(p, cycle);
          end
          for (int s = 0; s < BANKS; s++) begin
            int bank;
            bank = last_bank[s];
            for (int step = 1; step <= BANKS; step++) begin
              bank = (last_bank[s] + step) % BANKS;
              if (free_count[s][bank] > 0) break;
            end
            free_count[s][bank]--;
            bank_of[s][qp] = bank;
            last_bank[s] = bank;
          end
        end
        EVENT_FAILED_CLAIM: claim_fails++;
        default: ;
      endcase
      return action;
    endfunction

    // Predict the verdict of a query accepted at cycle. A query inside the
    // window of a release may still reach the released limiter, so with
    // free_allowed an unmapped QP is predicted from the state it left behind.
    function rlp_expect apply_query(int tag, int qp, int length, longint cycle, bit free_allowed);
      rlp_expect item;
      longint need;
      bit use_state;
      use_state = mapped[qp] || (free_allowed && ever_mapped[qp]);
      item = new();
      item.tag = tag;
      item.qp = qp;
      item.length = length;
      item.accept_cycle = cycle;
      item.mapped = use_state;
      item.free_allowed = free_allowed;
      item.rate = rate[qp];
      item.ordered = use_state && qp == order_qp;
      for (int p = 0; p < TICK_CYCLES; p++) item.ticks[p] = tick_of(p, cycle);
      need = 16 * longint'(length);
      for (int p = 0; p < TICK_CYCLES; p++) begin
        if (!use_state) begin
          item.eligible[p] = 1;
          item.retry_low[p] = 0;
          item.retry_high[p] = 0;
          item.tokens_before[p] = 0;
        end else begin
          refill(tokens[p][qp], last[p][qp], rate[qp], tick_of(p, cycle));
          item.tokens_before[p] = tokens[p][qp];
          if (tokens[p][qp] >= need) begin
            item.eligible[p] = 1;
            item.retry_low[p] = 0;
            item.retry_high[p] = 0;
            tokens[p][qp] -= need;
          end else begin
            item.eligible[p] = 0;
            retry_bounds(need, tokens[p][qp], rate[qp], item.retry_low[p], item.retry_high[p]);
          end
        end
      end
      pending.push_back(item);
      return item;
    endfunction

    // Tokens of a QP under the surviving phase with the lowest number
    function longint tokens_now(int qp);
      for (int p = 0; p < TICK_CYCLES; p++)
        if (phase_alive[p]) return tokens[p][qp];
      return -1;
    endfunction

    // Tokens of a QP refilled to a cycle, the most over the surviving phases
    function longint tokens_refilled(int qp, longint cycle);
      longint most;
      most = -1;
      for (int p = 0; p < TICK_CYCLES; p++) begin
        longint held;
        int held_last;
        if (!phase_alive[p]) continue;
        held = tokens[p][qp];
        held_last = last[p][qp];
        refill(held, held_last, rate[qp], tick_of(p, cycle));
        if (held > most) most = held;
      end
      return most;
    endfunction

    // Check a verdict against the oldest pending prediction, return 0 on a mismatch
    function bit check_verdict(int tag, bit eligible, int retry, longint cycle);
      rlp_expect item;
      int first_alive;
      int survivors;
      bit ok[TICK_CYCLES];
      if (pending.size() == 0) begin
        last_error = $sformatf("verdict tag %0d eligible %0d retry %0d with no query outstanding", tag, eligible, retry);
        return 0;
      end
      item = pending.pop_front();
      verdicts++;
      if (tag != item.tag) begin
        last_error = $sformatf("verdict tag %0d, expected tag %0d (qp %0d accepted at cycle %0d)",
                               tag, item.tag, item.qp, item.accept_cycle);
        return 0;
      end
      if (item.ordered) begin
        bit phases[TICK_CYCLES];
        bit ok;
        phases = phase_alive;
        ok = order.check(item.accept_cycle, item.ticks, 16 * longint'(item.length), eligible, retry, cycle, phases);
        if (!ok) begin
          last_error = $sformatf("verdict tag %0d qp %0d length %0d accepted at cycle %0d: %s",
                                 tag, item.qp, item.length, item.accept_cycle, order.last_error);
          return 0;
        end
        phase_alive = phases;
        return 1;
      end
      first_alive = -1;
      survivors = 0;
      for (int p = 0; p < TICK_CYCLES; p++) begin
        if (!phase_alive[p]) continue;
        if (first_alive < 0) first_alive = p;
        ok[p] = (eligible == item.eligible[p]) && (retry >= item.retry_low[p]) && (retry <= item.retry_high[p]);
        if (item.free_allowed && eligible && retry == 0) ok[p] = 1;
        if (ok[p]) survivors++;
      end
      if (survivors == 0) begin
        last_error = $sformatf("verdict tag %0d qp %0d length %0d accepted at cycle %0d: got eligible %0d retry %0d, expected eligible %0d retry %0d..%0d (mapped %0d rate %0d tokens %0d, tick phase %0d)",
                               tag, item.qp, item.length, item.accept_cycle, eligible, retry,
                               item.eligible[first_alive], item.retry_low[first_alive], item.retry_high[first_alive],
                               item.mapped, item.rate, item.tokens_before[first_alive], first_alive);
        return 0;
      end
      for (int p = 0; p < TICK_CYCLES; p++)
        if (phase_alive[p] && !ok[p]) phase_alive[p] = 0;
      return 1;
    endfunction

    // Check the four free counts, return 0 if no allocator start explains them
    function bit check_free_counts(int counts[BANKS]);
      int survivors = 0;
      for (int s = 0; s < BANKS; s++) begin
        bit match = 1;
        if (!start_alive[s]) continue;
        for (int b = 0; b < BANKS; b++) if (counts[b] != free_count[s][b]) match = 0;
        if (match) survivors++;
      end
      if (survivors == 0) return 0;
      for (int s = 0; s < BANKS; s++) begin
        bit match = 1;
        for (int b = 0; b < BANKS; b++) if (counts[b] != free_count[s][b]) match = 0;
        if (!match) start_alive[s] = 0;
      end
      return 1;
    endfunction

    function int expected_free(int bank);
      for (int s = 0; s < BANKS; s++)
        if (start_alive[s]) return free_count[s][bank];
      return -1;
    endfunction
  endclass

endpackage

// Crossing reset bench

`timescale 1ns/1ps

module crossing_reset_tb;

  import rlp_tb_pkg::*;

  localparam realtime CORE_PERIOD = 0.8;
  localparam realtime RING_PERIOD = 10.0;
  localparam int INIT_CYCLES = 128;
  localparam int RESPONSE_LIMIT = 40;
  localparam int READY_LIMIT = 600;
  localparam int LINE_RATE_WRITTEN = 5817;
  localparam realtime WINDOW_MARGIN = 12.0;
  localparam int SHOWN = 10;
  localparam int PHASES = 4;

  typedef enum int {CORE_RESET, RING_RESET, LOCK_DROP} kind_t;

  // Clocks
  // The seed sets the ring clock's first edge. Between sweeps the bench
  // stretches one low phase of the ring clock to move it against clk_core,
  // at a time when nothing is in flight.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  realtime ring_phase;
  realtime ring_shift = 0.0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Return how far a ring rising edge lags the last clk_core rising edge
  // It takes this value and the value plus half a core period in turn.
  function automatic realtime ring_lag();
    realtime lag = ring_phase + RING_PERIOD / 2 - CORE_PERIOD / 2;
    return lag - $floor(lag / (CORE_PERIOD / 2)) * (CORE_PERIOD / 2);
  endfunction

  initial begin
    ring_phase = $urandom_range(0, 9999) / 1000.0;
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2) clk_ring = 1'b1;
      #(RING_PERIOD / 2) clk_ring = 1'b0;
      if (ring_shift != 0.0) begin
        #(ring_shift);
        ring_phase += ring_shift;
        ring_shift = 0.0;
      end
    end
  end

  // Reset pins and PLL lock
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic lock = 1'b1;

  // Reset control
  logic core_reset_n;
  logic core_crossing_reset_n;
  logic ring_reset_n;
  logic ring_crossing_reset_n;
  logic ring_crossing_core_reset_n;
  logic pll_control_reset_n;
  logic lock_ring;

  // Ports that the mend added are joined by .* from nets of their own name.
  // Release 1.6's RTL lacks them, and the bench then builds on it unchanged,
  // wired as its top level wires these modules.
  rlp_reset_control u_reset_control (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .lock                 (lock),
    .test_mode            (1'b0),
    .core_reset_n         (core_reset_n),
    .core_crossing_reset_n(core_crossing_reset_n),
    .ring_reset_n         (ring_reset_n),
    .ring_crossing_reset_n(ring_crossing_reset_n),
    .pll_control_reset_n  (pll_control_reset_n),
    .lock_ring            (lock_ring),
    .*
  );

  // Initialization and bank stand-ins
  // The core reports ready INIT_CYCLES after its reset ends, in place of the
  // 2,048 cycles of the map and bank initialization.
  logic init_done;
  int   init_count;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1;
      init_done <= init_count == INIT_CYCLES - 1;
    end
  end

  logic [3:0][8:0] free_count;
  assign free_count = {4{9'd256}};

  // Counter stand-ins
  // Increments start only once the core is ready and pass a register that
  // the core reset clears, as the allocator's and the verdict merge's do.
  logic claims_step = 1'b0;
  logic verdicts_running = 1'b0;
  logic verdicts_step;
  logic claims_increment;
  logic verdicts_increment;
  logic [15:0] verdicts_pattern = 16'hACE1;
  logic [15:0] claims_gray;
  logic [15:0] verdicts_gray;

  always_ff @(posedge clk_core) begin
    verdicts_pattern <= {verdicts_pattern[14:0],
                         verdicts_pattern[15] ^ verdicts_pattern[13] ^ verdicts_pattern[12] ^ verdicts_pattern[10]};
  end

  assign verdicts_step = verdicts_running && (verdicts_pattern[0] || verdicts_pattern[3]);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      claims_increment <= 1'b0;
      verdicts_increment <= 1'b0;
    end else begin
      claims_increment <= init_done && claims_step;
      verdicts_increment <= init_done && verdicts_step;
    end
  end

  // Give each counter a crossing_rst_n of its own for .* to find
  if (1) begin : claims
    logic crossing_rst_n;
    assign crossing_rst_n = ring_crossing_core_reset_n;

    rlp_gray_counter u_counter (
      .clk      (clk_core),
      .rst_n    (core_reset_n),
      .increment(claims_increment),
      .gray     (claims_gray),
      .*
    );
  end

  if (1) begin : verdicts
    logic crossing_rst_n;
    assign crossing_rst_n = ring_crossing_core_reset_n;

    rlp_gray_counter u_counter (
      .clk      (clk_core),
      .rst_n    (core_reset_n),
      .increment(verdicts_increment),
      .gray     (verdicts_gray),
      .*
    );
  end

  // Core registers and ring unit
  logic        ring_request_toggle;
  logic [2:0]  ring_request_address;
  logic        ring_request_write;
  logic [15:0] ring_request_data;
  logic        core_ack_toggle;
  logic [15:0] core_read_data;
  logic        core_read_error;
  logic        core_ready;
  logic [15:0] line_rate;
  logic        answer_rst_n;

  assign answer_rst_n = ring_crossing_core_reset_n;

  rlp_core_registers u_core_registers (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .crossing_rst_n      (core_crossing_reset_n),
    .init_done           (init_done),
    .free_count          (free_count),
    .bank_error          (4'd0),
    .ring_request_toggle (ring_request_toggle),
    .ring_request_address(ring_request_address),
    .ring_request_write  (ring_request_write),
    .ring_request_data   (ring_request_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_read_data      (core_read_data),
    .core_read_error     (core_read_error),
    .core_ready          (core_ready),
    .line_rate           (line_rate),
    .*
  );

  logic       ring_in_valid = 1'b0;
  logic       ring_in_ready;
  logic [7:0] ring_in_data = '0;
  logic       ring_out_valid;
  logic       ring_out_ready = 1'b1;
  logic [7:0] ring_out_data;
  logic [3:0] cfg_div;
  logic       cfg_enable;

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
    .releases_gray       (16'd0),
    .claim_fails_gray    (16'd0),
    .verdicts_gray       (verdicts_gray),
    .cfg_div             (cfg_div),
    .cfg_enable          (cfg_enable)
  );

  // Failures
  int failures;
  int failures_shown;
  int failures_displayed;
  int checks;
  string case_name = "power-up";

  int    failure_count [string];
  string failure_first [string];

  // Show the first failures of each sweep and the first of each kind
  function automatic void fail(string kind, string message);
    string line = $sformatf("%s: %s", case_name, message);
    failures++;
    failures_shown++;
    if (!failure_count.exists(kind)) begin
      failure_count[kind] = 0;
      failure_first[kind] = line;
    end
    failure_count[kind]++;
    if (failures_shown <= SHOWN || failure_count[kind] == 1) begin
      failures_displayed++;
      $display("crossing_reset: FAIL %s", line);
    end
  endfunction

  // Model the registers from the requests that the core performs
  // A write changes LINE_RATE or SCRATCH_CORE only when the core performs it
  // after initialization, and a core reset restores the reset values. Each
  // value taken while the history is open is kept, so a read can be checked
  // against every value the register held during it.
  int line_rate_model = LINE_RATE_RESET;
  int scratch_model;
  int claims_model;
  int verdicts_model;
  int line_rate_history [$];
  int scratch_history [$];
  int claims_history [$];

  function automatic void open_history();
    line_rate_history = '{line_rate_model};
    scratch_history = '{scratch_model};
    claims_history = '{claims_model};
  endfunction

  function automatic void note(ref int history [$], input int value);
    foreach (history[index])
      if (history[index] == value) return;
    history.push_back(value);
  endfunction

  function automatic string listed(int history [$]);
    string text = "";
    foreach (history[index])
      text = {text, index == 0 ? "" : ", ", $sformatf("%0d", history[index])};
    return text;
  endfunction

  // Record each request that the ring sends
  // A change of the request toggle sends a request only at a ring edge at
  // which the ring half is out of its crossing reset, since the reset clears
  // the toggle. A request is withdrawn once the crossing reset has cleared
  // it, and the core must not perform it after that.
  logic        ring_edge_crossing;
  logic        request_open;
  logic        request_performed;
  logic        sent_write;
  logic [2:0]  sent_address;
  logic [15:0] sent_data;
  int          sends;
  int          performs;

  always @(posedge clk_ring) begin
    ring_edge_crossing = ring_crossing_reset_n;
    if (ring_crossing_reset_n !== 1'b1 && request_open) begin
      request_open = 1'b0;
    end
  end

  always @(ring_request_toggle) begin
    if (ring_edge_crossing === 1'b1) begin
      request_open = 1'b1;
      request_performed = 1'b0;
      sent_write = ring_request_write;
      sent_address = ring_request_address;
      sent_data = ring_request_data;
      sends++;
    end
  end

  // Check each request that the core takes against the open request
  // A request taken during initialization is refused, answered with the
  // error status and changes nothing, so it is counted but is no fault even
  // when the ring sent no new request. One taken after initialization is
  // performed and must match a request that is open.
  int refused;
  int taken_again;

  always @(posedge clk_core) begin
    if (core_reset_n !== 1'b1) begin
      line_rate_model = LINE_RATE_RESET;
      scratch_model = 0;
    end
    if (u_core_registers.request_pending === 1'b1) begin
      checks++;
      if (init_done !== 1'b1) begin
        refused++;
        if (!request_open) taken_again++;
      end else if (!request_open && request_performed) begin
        fail("repeated", $sformatf("the core performed a request again (address %0h, write %0d, data %04h)",
                       u_core_registers.core_request_address, u_core_registers.core_request_write,
                       u_core_registers.core_request_data));
      end else if (!request_open) begin
        fail("unsent", $sformatf("the core performed a request that the ring did not send (address %0h, write %0d, data %04h)",
                       u_core_registers.core_request_address, u_core_registers.core_request_write,
                       u_core_registers.core_request_data));
      end else if (u_core_registers.core_request_address !== sent_address
                   || u_core_registers.core_request_write !== sent_write
                   || (sent_write && u_core_registers.core_request_data !== sent_data)) begin
        fail("changed request", $sformatf("the core performed address %0h write %0d data %04h for a request of address %0h write %0d data %04h",
                       u_core_registers.core_request_address, u_core_registers.core_request_write,
                       u_core_registers.core_request_data, sent_address, sent_write, sent_data));
      end else begin
        performs++;
        if (sent_write && sent_address == 3'(REG_LINE_RATE)) line_rate_model = sent_data;
        if (sent_write && sent_address == 3'(REG_SCRATCH_CORE)) scratch_model = sent_data;
      end
      request_open = 1'b0;
      request_performed = 1'b1;
    end
    note(line_rate_history, line_rate_model);
    note(scratch_history, scratch_model);
  end

  // Count the increments as the counters do
  always @(posedge clk_core) begin
    if (core_reset_n !== 1'b1) begin
      claims_model = 0;
      verdicts_model = 0;
    end else begin
      if (claims_increment) claims_model = (claims_model + 1) % 65536;
      if (verdicts_increment) verdicts_model = (verdicts_model + 1) % 65536;
    end
    note(claims_history, claims_model);
  end

  // Check that a Gray register steps one bit while the ring side samples it
  // The ring half samples at its edges while its crossing reset is off, so a
  // change of several bits at a core edge is a fault whenever the crossing
  // reset is off at that edge.
  logic        core_edge_crossing;
  logic [15:0] claims_gray_before;
  logic [15:0] verdicts_gray_before;
  int          gray_steps;

  always @(posedge clk_core) begin
    core_edge_crossing = ring_crossing_reset_n;
    claims_gray_before = claims_gray;
    verdicts_gray_before = verdicts_gray;
  end

  always @(negedge clk_core) begin
    if (core_edge_crossing === 1'b1) begin
      gray_steps++;
      if ($countones(claims_gray ^ claims_gray_before) > 1)
        fail("Gray step", $sformatf("CLAIMS Gray register steps %04h -> %04h (%0d bits) while the ring side samples it",
                       claims_gray_before, claims_gray, $countones(claims_gray ^ claims_gray_before)));
      if ($countones(verdicts_gray ^ verdicts_gray_before) > 1)
        fail("Gray step", $sformatf("VERDICTS Gray register steps %04h -> %04h (%0d bits) while the ring side samples it",
                       verdicts_gray_before, verdicts_gray, $countones(verdicts_gray ^ verdicts_gray_before)));
    end
  end

  // Collect the response bytes
  logic [7:0] response [$];
  realtime    header_time;
  bit         awaiting;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (!awaiting) begin
        fail("stray response", $sformatf("response byte %02h on the ring with no access waiting for it", ring_out_data));
      end else begin
        if (response.size() == 0) header_time = $realtime;
        response.push_back(ring_out_data);
      end
    end
  end

  // Reset pulses
  realtime reset_fall = -1.0;
  realtime ring_reset_fall = -1.0;

  task automatic pulse(input kind_t kind, input realtime width);
    reset_fall = $realtime;
    case (kind)
      CORE_RESET: core_rst_n = 1'b0;
      RING_RESET: begin
        ring_reset_fall = $realtime;
        ring_rst_n = 1'b0;
      end
      default: lock = 1'b0;
    endcase
    #(width);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lock = 1'b1;
  endtask

  // Perform one register access on the ring
  // A ring reset that falls during the access may drop the frame, which
  // ends the access once the ring takes requests again.
  typedef struct {
    bit      write;
    int      address;
    int      data;
    realtime first_byte;
    realtime header;
    bit      complete;
    bit      dropped;
    bit      hung;
    bit      error;
    int      value;
  } access_t;

  function automatic bit cut(realtime start);
    return ring_reset_fall >= start - 2 * RING_PERIOD;
  endfunction

  task automatic access(input bit write, input int address, input int data, output access_t result);
    logic [7:0] bytes [$];
    realtime start;
    int cycles;
    int needed;

    result = '{write: write, address: address, data: data, default: 0};
    bytes = '{{write, 7'(address)}};
    if (write) bytes.push_back(8'(data >> 8));
    if (write) bytes.push_back(8'(data));
    start = $realtime;
    response.delete();

    // Send the request bytes
    foreach (bytes[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      cycles = 0;
      forever begin
        @(posedge clk_ring);
        if (ring_in_ready === 1'b1) break;
        cycles++;
        if (cut(start) || cycles > READY_LIMIT) break;
      end
      if (index == 0) result.first_byte = $realtime;
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      if (cut(start)) begin
        result.dropped = 1;
        break;
      end
      if (cycles > READY_LIMIT) begin
        result.hung = 1;
        return;
      end
    end

    // Wait for the response
    awaiting = 1;
    needed = write ? 1 : 3;
    cycles = 0;
    while (!result.dropped && response.size() < needed) begin
      @(negedge clk_ring);
      cycles++;
      if (cut(start) && ring_rst_n && ring_in_ready === 1'b1) begin
        result.dropped = 1;
      end else if (!cut(start) && cycles > RESPONSE_LIMIT) begin
        result.hung = 1;
        break;
      end else if (cycles > READY_LIMIT) begin
        result.hung = 1;
        break;
      end
    end
    if (result.dropped) begin
      wait_ring_ready();
    end
    awaiting = 0;
    if (result.hung || result.dropped) return;

    // Decode it
    result.complete = 1;
    result.header = header_time;
    result.error = response[0][7];
    if (response[0][6:0] != 7'(address))
      fail("header", $sformatf("response header %02h for an access to %02h", response[0], address));
    if (!write) result.value = {response[1], response[2]};
  endtask

  // Wait until the ring takes requests
  task automatic wait_ring_ready();
    int cycles = 0;
    while (!(ring_rst_n && ring_in_ready === 1'b1)) begin
      @(negedge clk_ring);
      cycles++;
      if (cycles > READY_LIMIT) begin
        fail("ring not ready", "ring_in_ready stays 0");
        return;
      end
    end
  endtask

  // Access a register outside any reset and check the answer
  task automatic expect_read(input int address, input int expected, input string name);
    access_t result;
    access(0, address, 0, result);
    checks++;
    if (!result.complete)
      fail($sformatf("read of %s", name), $sformatf("read of %s %s", name, result.hung ? "hung" : "dropped"));
    else if (result.error)
      fail($sformatf("read of %s", name), $sformatf("read of %s answered with the error status", name));
    else if (result.value != expected)
      fail($sformatf("read of %s", name), $sformatf("read of %s returned %0d, expected %0d", name, result.value, expected));
  endtask

  task automatic expect_write(input int address, input int value, input string name);
    access_t result;
    access(1, address, value, result);
    checks++;
    if (!result.complete)
      fail($sformatf("write of %s", name), $sformatf("write of %s %s", name, result.hung ? "hung" : "dropped"));
    else if (result.error)
      fail($sformatf("write of %s", name), $sformatf("write of %s answered with the error status", name));
  endtask

  // Wait until STATUS shows lock and a ready core
  task automatic wait_core_ready(output bit ready);
    access_t result;
    realtime start = $realtime;
    ready = 0;
    while ($realtime - start < READY_LIMIT * RING_PERIOD) begin
      wait_ring_ready();
      access(0, REG_STATUS, 0, result);
      if (result.complete && !result.error && result.value[1:0] == 2'b11) begin
        ready = 1;
        return;
      end
    end
    fail("core not ready", "STATUS never showed a ready core");
  endtask

  // Apply both resets with lock low, then release them
  task automatic power_up();
    bit ready;
    verdicts_running = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lock = 1'b0;
    #(6 * RING_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(4 * RING_PERIOD);
    lock = 1'b1;
    wait_core_ready(ready);
  endtask

  // Step CLAIMS by a number of increments
  task automatic count_claims(input int steps);
    @(negedge clk_core);
    claims_step = 1'b1;
    repeat (steps) @(negedge clk_core);
    claims_step = 1'b0;
    repeat (2) @(negedge clk_core);
  endtask

  // Settle the counters for a read
  // A counter read returns a value the counter held within the three ring
  // cycles before the request, so the bench waits four after the last step.
  task automatic settle_counters();
    repeat (4) @(negedge clk_ring);
  endtask

  // Set up the registers and the toggle parity for one case
  task automatic prepare(input int serial, input bit odd);
    int scratch_value;
    verdicts_running = 1'b1;
    if (line_rate_model != LINE_RATE_WRITTEN)
      expect_write(REG_LINE_RATE, LINE_RATE_WRITTEN, "LINE_RATE");
    scratch_value = 16'h5A00 ^ (serial * 16'h0123) & 16'hFFFF;
    if (scratch_value == 0) scratch_value = 16'h5A5A;
    expect_write(REG_SCRATCH_CORE, scratch_value, "SCRATCH_CORE");
    count_claims(3 + serial % 11);
    settle_counters();
    if (ring_request_toggle !== odd)
      expect_read(REG_FREE_COUNT0, 256, "FREE_COUNT0");
    if (ring_request_toggle !== odd)
      fail("toggle parity", "the request toggle does not follow the accesses");
  endtask

  // Check the registers once the core is ready again
  task automatic check_after(input kind_t kind, input bit expect_cleared);
    verdicts_running = 1'b0;
    repeat (2) @(negedge clk_core);
    settle_counters();
    expect_read(REG_LINE_RATE, line_rate_model, "LINE_RATE");
    expect_read(REG_SCRATCH_CORE, scratch_model, "SCRATCH_CORE");
    expect_read(REG_CLAIMS, claims_model, expect_cleared ? "CLAIMS after the reset" : "CLAIMS");
    expect_read(REG_VERDICTS, verdicts_model, "VERDICTS");
    count_claims(3);
    settle_counters();
    expect_read(REG_CLAIMS, claims_model, "CLAIMS after three more claims");
  endtask

  // Names for the log
  function automatic string register_name(int address);
    case (address)
      REG_LINE_RATE: return "LINE_RATE";
      REG_SCRATCH_CORE: return "SCRATCH_CORE";
      REG_CLAIMS: return "CLAIMS";
      default: return $sformatf("%02h", address);
    endcase
  endfunction

  function automatic string kind_name(kind_t kind, realtime width);
    case (kind)
      CORE_RESET: return $sformatf("core_rst_n low %0.1f ns", width);
      RING_RESET: return $sformatf("ring_rst_n low %0.1f ns", width);
      default: return $sformatf("lock low %0.1f ns", width);
    endcase
  endfunction

  // Tally of outcomes
  int cases;
  int answered;
  int errored;
  int dropped;

  // Run one access with a reset at an offset from its first byte
  task automatic run_case(input kind_t kind, input realtime width, input bit write, input int address,
                          input bit odd, input realtime offset, input int serial);
    access_t result;
    bit ready;
    bit in_reset;
    int shown_before;
    string outcome;

    case_name = "preparing";
    prepare(serial, odd);
    case_name = $sformatf("%s at %+0.1f ns, %s %s after %s core accesses (ring edges %0.3f ns after clk_core)",
                          kind_name(kind, width), offset, write ? "write" : "read",
                          register_name(address), odd ? "an odd number of" : "an even number of", ring_lag());
    shown_before = failures_displayed;
    cases++;

    // Start the access at a ring edge and the reset at the offset from it
    wait_ring_ready();
    @(negedge clk_ring);
    reset_fall = -1.0;
    sends = 0;
    performs = 0;
    open_history();
    fork
      begin
        @(negedge clk_ring);
        access(write, address, 16'hC3A5 ^ (serial & 16'hFFFF), result);
      end
      begin
        #(1.5 * RING_PERIOD + offset);
        pulse(kind, width);
      end
    join
    outcome = $sformatf("response %s, error %0d, data %04h, reset at %+0.1f ns, %0d sent, %0d performed",
                        result.complete ? "complete" : result.dropped ? "dropped" : "missing", result.error,
                        result.value, reset_fall - result.first_byte, sends, performs);

    // Check the access
    checks++;
    in_reset = reset_fall >= 0 && (!result.complete || reset_fall <= result.header);
    if (result.hung) begin
      fail("hung", $sformatf("no response within %0d ring cycles", RESPONSE_LIMIT));
    end else if (result.dropped) begin
      dropped++;
      if (kind != RING_RESET) fail("dropped", "the frame was dropped without a ring reset");
    end else if (result.error) begin
      errored++;
      if (!in_reset) fail("error outside a reset", "answered with the error status outside a reset");
      if (!write && result.value != 0) fail("error data", $sformatf("error response with data %04h", result.value));
      if (sends > 1) fail("sent twice", $sformatf("the ring sent the request %0d times", sends));
    end else begin
      answered++;
      if (address == REG_LINE_RATE && !write && !(result.value inside {line_rate_history}))
        fail("value never held", $sformatf("read of LINE_RATE returned %0d without error, a value it never held (held %s)",
                                           result.value, listed(line_rate_history)));
      if (address == REG_SCRATCH_CORE && !write && !(result.value inside {scratch_history}))
        fail("value never held", $sformatf("read of SCRATCH_CORE returned %0d without error, a value it never held (held %s)",
                                           result.value, listed(scratch_history)));
      if (address == REG_CLAIMS && !(result.value inside {claims_history}))
        fail("count never held", $sformatf("read of CLAIMS returned %0d without error, a count it never held (held %s)",
                                           result.value, listed(claims_history)));
      if (address != REG_CLAIMS && !(sends == 1 && performs == 1))
        fail("lost", $sformatf("answered without error after %0d requests sent and %0d performed", sends, performs));
    end

    // Wait for the reset to pass and the core to be ready, then check
    case_name = {case_name, ", after it"};
    #(5 * RING_PERIOD);
    wait_core_ready(ready);
    if (!ready) begin
      power_up();
    end else begin
      check_after(kind, kind != RING_RESET);
    end
    if (failures_displayed > shown_before)
      $display("crossing_reset:   %s", outcome);
  endtask

  // Measure how long each kind of access takes without a reset
  realtime window [4];
  int targets_address [4] = '{REG_LINE_RATE, REG_SCRATCH_CORE, REG_CLAIMS, REG_SCRATCH_CORE};
  bit targets_write [4] = '{0, 0, 0, 1};

  task automatic measure();
    access_t result;
    foreach (window[index]) begin
      wait_ring_ready();
      @(negedge clk_ring);
      access(targets_write[index], targets_address[index], 16'h0F0F, result);
      if (!result.complete || result.error) fail("reference", "reference access failed");
      window[index] = result.header - result.first_byte;
      $display("crossing_reset: %s %s answered %0.1f ns after its first byte",
               targets_write[index] ? "write" : "read", register_name(targets_address[index]), window[index]);
    end
  endtask

  // Sweep a reset across every target access
  task automatic sweep(input kind_t kind, input realtime step, input realtime widths [$]);
    int serial = 0;
    int failures_before = failures;
    int cases_before = cases;
    int answered_before = answered;
    int errored_before = errored;
    int dropped_before = dropped;
    int taken_before = taken_again;
    realtime shift;
    failures_shown = 0;
    shift = (ring_phase * 5.0) - $floor(ring_phase * 5.0 / step) * step;
    foreach (window[index]) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (realtime offset = -WINDOW_MARGIN + shift; offset <= window[index] + WINDOW_MARGIN; offset += step) begin
          run_case(kind, widths[serial % widths.size()], targets_write[index], targets_address[index],
                   parity, offset, serial);
          serial++;
        end
      end
    end
    $display("crossing_reset: %s sweep: %0d cases, %0d answered, %0d with the error status, %0d dropped, %0d taken again in initialization, %0d failures",
             kind == CORE_RESET ? "core_rst_n" : kind == RING_RESET ? "ring_rst_n" : widths[0] > 100 ? "long lock" : "short lock",
             cases - cases_before, answered - answered_before, errored - errored_before,
             dropped - dropped_before, taken_again - taken_before, failures - failures_before);
  endtask

  // Give up when the run cannot end
  initial begin
    #20ms;
    $display("crossing_reset: FAIL the run did not end");
    $error("crossing reset bench timed out");
    $finish;
  end

  initial begin
    realtime reset_widths [$];
    realtime short_locks [$];
    realtime long_locks [$];
    bit ready;

    // Pull every reset low after time 0 so the synchronizers see a fall
    #1.0;
    $display("crossing_reset: ring clock starts at %0.3f ns, initialization %0d core cycles", ring_phase, INIT_CYCLES);
    power_up();
    $display("crossing_reset: core ready at %0.1f ns", $realtime);
    measure();

    for (int width = 40; width <= 60; width += 7) reset_widths.push_back(width);
    short_locks = '{1.0, 1.5, 2.5, 3.0, 4.0, 6.0, 7.5, 9.0, 13.0, 18.0, 24.0, 30.0};
    long_locks = '{1000.0, 1100.0};

    // Sweep at four phases of the ring clock against clk_core
    // Ten ring periods are 12.5 core periods, so steps of a quarter of half a
    // core period reach four different phases.
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase > 0) begin
        ring_shift = CORE_PERIOD / 2 / PHASES;
        repeat (2) @(negedge clk_ring);
      end
      $display("crossing_reset: ring rising edges %0.3f and %0.3f ns after clk_core's", ring_lag(), ring_lag() + CORE_PERIOD / 2);
      sweep(CORE_RESET, 0.7, reset_widths);
      sweep(RING_RESET, 0.7, reset_widths);
      sweep(LOCK_DROP, 0.7, short_locks);
      sweep(LOCK_DROP, 3.1, long_locks);
    end

    $display("crossing_reset: %0d requests refused during initialization, %0d of them taken again after a reset",
             refused, taken_again);
    $display("crossing_reset: %0d cases, %0d checks, %0d Gray samples, %0d failures at %0.1f us",
             cases, checks, gray_steps, failures, $realtime / 1000.0);
    foreach (failure_count[kind])
      $display("crossing_reset: %0d failures of kind '%s', the first: %s", failure_count[kind], kind, failure_first[kind]);
    if (failures != 0) begin
      $display("crossing_reset: FAIL");
      $error("crossing reset check failed");
    end else begin
      $display("crossing_reset: PASS");
    end
    $finish;
  end

endmodule

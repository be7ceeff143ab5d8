// Reset bench from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime REF_PERIOD = 6.4;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime BANK_PERIOD = 0.8;
  localparam realtime TIMEOUT = 40000.0;
  localparam int SETTLE = 400;
  localparam int RESET_CYCLES = 6;
  localparam int SHOWN = 3;

  // Top level
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic query_ready;
  logic verdict_valid;
  logic [8:0] verdict_tag;
  logic verdict_eligible;
  logic [15:0] verdict_retry;
  logic event_ready;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic core_clk_out;
  logic [15:0] scan_out;

  ingham_rlp u_top (
    .query_valid(1'b0),
    .query_ready(query_ready),
    .query_qp('0),
    .query_length('0),
    .query_tag('0),
    .verdict_valid(verdict_valid),
    .verdict_ready(1'b1),
    .verdict_tag(verdict_tag),
    .verdict_eligible(verdict_eligible),
    .verdict_retry(verdict_retry),
    .event_valid(1'b0),
    .event_ready(event_ready),
    .event_qp('0),
    .event_rate('0),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .ref_clk(ref_clk),
    .ring_clk(ring_clk),
    .test_clk(test_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Bank alone
  logic bank_clk = 1'b0;
  logic bank_rst_n = 1'b1;
  logic clm_valid;
  logic clm_error;
  logic vrd_valid;
  logic qry_credit;
  logic ctl_credit;

  rlp_bank u_bank (
    .clk(bank_clk),
    .rst_n(bank_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .tick('0),
    .qry_valid(1'b0),
    .qry_index('0),
    .qry_generation('0),
    .qry_length('0),
    .qry_tick('0),
    .qry_seq('0),
    .qry_credit(qry_credit),
    .ctl_valid(1'b0),
    .ctl_op('0),
    .ctl_index('0),
    .ctl_generation('0),
    .ctl_rate('0),
    .ctl_qp('0),
    .ctl_tick('0),
    .ctl_credit(ctl_credit),
    .vrd_valid(vrd_valid),
    .vrd_seq(),
    .vrd_eligible(),
    .vrd_retry(),
    .clm_valid(clm_valid),
    .clm_qp(),
    .clm_index(),
    .clm_generation(),
    .clm_error(clm_error)
  );

  // Clocks
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(RING_PERIOD / 2) test_clk = ~test_clk;
  always #(BANK_PERIOD / 2) bank_clk = ~bank_clk;

  // Count the edges since each reset fell
  // A reset reaches the registers through a synchronizer and two plain
  // flops, so the outputs are known only a few edges after the fall.
  int core_edges;
  int ring_edges;
  int bank_edges;
  int checks;
  int unknown [string];

  always @(negedge core_rst_n or negedge u_top.pll_lock) core_edges = 0;
  always @(posedge core_clk_out) core_edges++;
  always @(negedge ring_rst_n) ring_edges = 0;
  always @(posedge ring_clk) ring_edges++;
  always @(negedge bank_rst_n) bank_edges = 0;
  always @(posedge bank_clk) bank_edges++;

  // Record an unknown control output
  task automatic sample(string name, logic value, int edges, int from);
    if (edges < from)
      return;
    checks++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        unknown[name] = 0;
      if (unknown[name] < SHOWN)
        $display("reset_x: %s is %b at %0t ps", name, value, $time);
      unknown[name]++;
    end
  endtask

  // Check each domain between its rising edges
  // The ready outputs are gated by the synchronized reset, known after the
  // second edge. A registered output takes its reset value at the third.
  always @(negedge core_clk_out) begin
    sample("query_ready", query_ready, core_edges, 2);
    sample("event_ready", event_ready, core_edges, 2);
    sample("verdict_valid", verdict_valid, core_edges, 3);
  end

  always @(negedge ring_clk) begin
    sample("ring_in_ready", ring_in_ready, ring_edges, 2);
    sample("ring_out_valid", ring_out_valid, ring_edges, 3);
  end

  always @(negedge bank_clk) begin
    sample("clm_valid", clm_valid, bank_edges, 3);
    sample("clm_error", clm_error, bank_edges, 3);
    sample("vrd_valid", vrd_valid, bank_edges, 3);
    sample("qry_credit", qry_credit, bank_edges, 3);
    sample("ctl_credit", ctl_credit, bank_edges, 3);
  end

  // Watch the forwarded clock once the PLL holds lock
  always @(core_clk_out or posedge u_top.pll_lock)
    if (u_top.pll_lock === 1'b1) sample("core_clk_out", core_clk_out, 1, 0);

  // Wait until both ready outputs rise after a core reset
  task automatic wait_ready(string phase);
    realtime start = $realtime;
    while (query_ready !== 1'b1 || event_ready !== 1'b1) begin
      @(posedge ref_clk);
      if ($realtime - start > TIMEOUT) begin
        $display("reset_x: no ready %0.1f ns after %s", TIMEOUT, phase);
        unknown["ready timeout"] = 1;
        return;
      end
    end
    $display("reset_x: ready at %0.1f ns, %0.1f ns after %s", $realtime, $realtime - start, phase);
  endtask

  // Pulse one reset for some ring cycles
  task automatic pulse(ref logic reset_n, input string name);
    $display("reset_x: %s low at %0.1f ns", name, $realtime);
    @(negedge ring_clk) reset_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    reset_n = 1'b1;
  endtask

  initial begin
    int total;

    // Assert every reset just after time 0
    // A reset that is low from time 0 makes no falling edge, so the
    // asynchronous assertion of the synchronizers would not be seen.
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bank_rst_n = 1'b0;
    $display("reset_x: resets asserted at %0.1f ns, registers unknown", $realtime);

    // Release the bank after eight cycles of reset
    fork
      begin
        repeat (8) @(negedge bank_clk);
        bank_rst_n = 1'b1;
        $display("reset_x: bank reset released at %0.1f ns", $realtime);
      end
    join_none

    // Release both top resets and wait for lock and initialization
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("reset_x: core_rst_n and ring_rst_n released at %0.1f ns", $realtime);
    wait_ready("release");
    repeat (SETTLE) @(posedge core_clk_out);

    // Reset each domain again from a known state
    pulse(ring_rst_n, "ring_rst_n");
    repeat (50) @(posedge ring_clk);
    pulse(core_rst_n, "core_rst_n");
    wait_ready("core reset");
    repeat (SETTLE) @(posedge core_clk_out);

    // Report
    total = 0;
    foreach (unknown[name]) begin
      $display("reset_x: %s unknown in %0d samples", name, unknown[name]);
      total += unknown[name];
    end
    $display("reset_x: %0d samples of %0d outputs, %0d unknown", checks, 11, total);
    if (total != 0) begin
      $display("reset_x: FAIL");
      $error("unknown control output after reset");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule

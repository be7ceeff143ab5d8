// Bank ECO test: verdicts after an error

`timescale 1ns/1ps

module rlp_bank_eco_tb;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [17:0] tick = 0;
  logic        qry_valid = 0;
  logic [7:0]  qry_index = 0;
  logic [7:0]  qry_generation = 0;
  logic [13:0] qry_length = 0;
  logic [17:0] qry_tick = 0;
  logic [4:0]  qry_seq = 0;
  logic        ctl_valid = 0;
  logic [1:0]  ctl_op = 0;
  logic [7:0]  ctl_index = 0;
  logic [7:0]  ctl_generation = 0;
  logic [15:0] ctl_rate = 0;
  logic [12:0] ctl_qp = 0;
  logic [17:0] ctl_tick = 0;
  logic [3:0]  scan_out;
  logic        qry_credit;
  logic        ctl_credit;
  logic        vrd_valid;
  logic [4:0]  vrd_seq;
  logic        vrd_eligible;
  logic [15:0] vrd_retry;
  logic        clm_valid;
  logic [12:0] clm_qp;
  logic [7:0]  clm_index;
  logic [7:0]  clm_generation;
  logic        clm_error;

  rlp_bank dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .tick(tick), .qry_valid(qry_valid), .qry_index(qry_index), .qry_generation(qry_generation),
    .qry_length(qry_length), .qry_tick(qry_tick), .qry_seq(qry_seq), .qry_credit(qry_credit),
    .ctl_valid(ctl_valid), .ctl_op(ctl_op), .ctl_index(ctl_index), .ctl_generation(ctl_generation),
    .ctl_rate(ctl_rate), .ctl_qp(ctl_qp), .ctl_tick(ctl_tick), .ctl_credit(ctl_credit),
    .vrd_valid(vrd_valid), .vrd_seq(vrd_seq), .vrd_eligible(vrd_eligible), .vrd_retry(vrd_retry),
    .clm_valid(clm_valid), .clm_qp(clm_qp), .clm_index(clm_index), .clm_generation(clm_generation),
    .clm_error(clm_error)
  );

  always #0.4 clk = ~clk;

  always @(posedge clk) begin
    tick <= tick + 18'd1;
  end

  int failures = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      $display("eco_sim: ok   %s", text);
    end else begin
      $display("eco_sim: MISS %s", text);
      failures++;
    end
  endtask

  // Send a query on one limiter and return its verdict
  task automatic query(input logic [7:0] index, input logic [7:0] generation, input logic [4:0] seq,
                       output bit eligible);
    @(posedge clk);
    qry_valid <= 1;
    qry_index <= index;
    qry_generation <= generation;
    qry_length <= 14'd64;
    qry_tick <= tick;
    qry_seq <= seq;
    @(posedge clk);
    qry_valid <= 0;
    for (int wait_cycle = 0; wait_cycle < 64; wait_cycle++) begin
      @(posedge clk);
      if (vrd_valid === 1'b1) begin
        eligible = vrd_eligible;
        $display("eco_sim: verdict seq %0d eligible %b", vrd_seq, vrd_eligible);
        return;
      end
    end
    $display("eco_sim: no verdict for seq %0d", seq);
    failures++;
    eligible = 0;
  endtask

  // Send a rate update with a stale generation
  task automatic stale_update(input logic [7:0] index, input logic [7:0] generation);
    @(posedge clk);
    ctl_valid <= 1;
    ctl_op <= 2'd2;
    ctl_index <= index;
    ctl_generation <= generation;
    ctl_rate <= 16'd100;
    ctl_tick <= tick;
    @(posedge clk);
    ctl_valid <= 0;
  endtask

  bit eligible;

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1;
    repeat (300) @(posedge clk);
    $display("eco_sim: bank initialized");

    // Stale queries are eligible before any error
    query(8'd4, 8'd3, 5'd1, eligible);
    check(eligible === 1'b1, "a stale query before the error is eligible");
    check(clm_error === 1'b0, "clm_error is clear after reset");

    // Raise clm_error with a stale update
    stale_update(8'd4, 8'd3);
    for (int wait_cycle = 0; wait_cycle < 64 && clm_error !== 1'b1; wait_cycle++) begin
      @(posedge clk);
    end
    check(clm_error === 1'b1, "a stale update sets clm_error");
    repeat (4) @(posedge clk);

    // Every verdict after the error is not eligible
    query(8'd4, 8'd3, 5'd2, eligible);
    check(eligible === 1'b0, "a stale query after the error is not eligible");
    query(8'd9, 8'd7, 5'd3, eligible);
    check(eligible === 1'b0, "a second stale query after the error is not eligible");

    if (failures == 0) begin
      $display("eco_sim: PASS");
    end else begin
      $display("eco_sim: FAIL, %0d checks missed", failures);
      $error("eco_sim: %0d checks missed", failures);
    end
    $finish;
  end

endmodule

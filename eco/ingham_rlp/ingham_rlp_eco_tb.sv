// Top ECO test: event port after the map's initialization

`timescale 1ns/1ps

module ingham_rlp_eco_tb;

  logic        ref_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;
  wire         query_ready;
  wire         verdict_valid;
  wire [8:0]   verdict_tag;
  wire         verdict_eligible;
  wire [15:0]  verdict_retry;
  wire         event_ready;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         core_clk_out;
  wire [15:0]  scan_out;

  ingham_rlp dut (
    .query_valid(1'b0), .query_ready(query_ready), .query_qp(13'd0), .query_length(14'd0), .query_tag(9'd0),
    .verdict_valid(verdict_valid), .verdict_ready(1'b1), .verdict_tag(verdict_tag),
    .verdict_eligible(verdict_eligible), .verdict_retry(verdict_retry),
    .event_valid(1'b0), .event_ready(event_ready), .event_qp(13'd0), .event_rate(19'd0),
    .ring_in_valid(1'b0), .ring_in_ready(ring_in_ready), .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid), .ring_out_ready(1'b1), .ring_out_data(ring_out_data),
    .ref_clk(ref_clk), .ring_clk(ring_clk), .test_clk(1'b0), .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(16'd0), .scan_out(scan_out)
  );

  always #3.2 ref_clk = ~ref_clk;
  always #5.0 ring_clk = ~ring_clk;

  int failures = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      $display("eco_sim: ok   %s", text);
    end else begin
      $display("eco_sim: MISS %s", text);
      failures++;
    end
  endtask

  int edges = 0;

  initial begin
    #200;
    ring_rst_n = 1;
    #100;
    core_rst_n = 1;
    $display("eco_sim: resets released");

    // Wait for the query port, which opens as the initialization ends
    fork
      begin
        forever begin
          @(negedge core_clk_out);
          edges++;
          if (query_ready === 1'b1) break;
          if (event_ready === 1'b1) begin
            $display("eco_sim: event_ready rose before query_ready");
            break;
          end
        end
      end
      begin
        #20000;
        $display("eco_sim: query_ready never rose");
      end
    join_any
    disable fork;
    $display("eco_sim: query_ready %b, event_ready %b after %0d core cycles", query_ready, event_ready, edges);
    check(query_ready === 1'b1, "query_ready rises after the initialization");
    check(event_ready === 1'b0, "event_ready is still low in that cycle");
    @(negedge core_clk_out);
    check(event_ready === 1'b1, "event_ready rises one cycle later");
    repeat (4) @(negedge core_clk_out);
    check(event_ready === 1'b1 && query_ready === 1'b1, "both ports stay open while idle");

    if (failures == 0) begin
      $display("eco_sim: PASS");
    end else begin
      $display("eco_sim: FAIL, %0d checks missed", failures);
      $error("eco_sim: %0d checks missed", failures);
    end
    $finish;
  end

endmodule

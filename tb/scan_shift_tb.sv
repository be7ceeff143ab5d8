// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam realtime PERIOD = 10.0;
  localparam int WALK = 4 * CHAINS;
  localparam int RANDOM = 96;
  localparam int CYCLES = MAX_LENGTH + WALK + RANDOM;
  localparam int SHOWN = 5;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int failures;

  scan_dut u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Compare one output bit with the bit shifted in LENGTH edges before
  // The flops start unknown, so an output known before its first bit can
  // arrive shows a path shorter than the traced chain.
  task automatic check(int chain, int cycle);
    int first = cycle - LENGTH[chain] + 1;
    logic expected;
    if (first < 0) begin
      if (!$isunknown(scan_out[chain])) begin
        if (early[chain] == 0)
          $display("scan_shift: chain %0d known at cycle %0d, %0d before its first bit", chain, cycle, -first);
        early[chain]++;
      end
      return;
    end
    expected = pattern[first][chain] ^ INVERT[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (wrong[chain] < SHOWN)
        $display("scan_shift: chain %0d cycle %0d got %b, expected %b (bit %0d)",
                 chain, cycle, scan_out[chain], expected, first);
      wrong[chain]++;
    end
  endtask

  initial begin
    // Build the patterns
    // A one and then a zero walk across the chains, so that each chain gets
    // its own sequence, and random bits follow.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < WALK / 2)
          pattern[cycle][chain] = (cycle % CHAINS) == chain;
        else if (cycle < WALK)
          pattern[cycle][chain] = (cycle % CHAINS) != chain;
        else
          pattern[cycle][chain] = $urandom_range(1);
      end
    end
    $display("scan_shift: %s, %0d chains, %0d shift cycles", LEVEL, CHAINS, CYCLES);

    // Shift and compare
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, cycle);
      if (cycle % 500 == 499)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d length %4d inverting %0d, %4d bits checked, %0d wrong, %0d early",
               chain, LENGTH[chain], INVERT[chain], checked[chain], wrong[chain], early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] == 0)
        failures++;
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

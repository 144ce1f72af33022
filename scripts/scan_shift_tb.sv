// Scan shift through every chain of the vtmp netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open: the shift path must not depend on them.
  vtmp dut (
    .clk      (clk),
    .hclk     (hclk),
    .rst_n    (1'b1),
    .hrst_n   (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  int longest;
  int value;
  int errors [CHAINS];
  logic [CHAINS-1:0] pattern [];
  int cycles;
  int failed;
  logic expected;
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] bits;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Pseudo-random bits from a xorshift generator, one sequence a chain, long
    // enough to fill the longest chain and then be seen for PATTERN_BITS cycles.
    cycles = longest + PATTERN_BITS;
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        bits[chain] = state[chain][0];
      end
      pattern[cycle] = bits;
    end

    // Both clocks in phase at 10 ns. The input changes while the clocks are
    // low, and the output is compared in the middle of the low phase, after
    // as many rising edges as the cycle number.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          // Every SDFH flop drives QN, so a chain of odd length inverts.
          bits = pattern[cycle - length[chain]];
          expected = bits[chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #2.5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], PATTERN_BITS);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

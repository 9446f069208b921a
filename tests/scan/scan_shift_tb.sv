// Shift test of the stitched scan chains of the layout netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_NS = 10;
  localparam int EXTRA_CYCLES = 512;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes its scan input.
  buckram_dix dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks come from one tester source during shift.
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int          lengths [CHAINS];
  int          longest;
  int          cycles;
  int          failures;
  logic [15:0] sent [];
  logic [15:0] seen [];

  initial begin
    int seed;
    longest = 0;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $error("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    sent = new[cycles];
    seen = new[cycles];
    void'($urandom(seed));

    // SHIFT
    // Each bit is driven well before the rising edge and the outputs are read just after it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = 16'($urandom());
      scan_in = sent[cycle];
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // COMPARE
    // After the rising edge of cycle k, the last flop of a chain of L holds the bit sent in cycle
    // k - L + 1, inverted once for each flop, since the scan flops drive their chains from QN.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic int mismatches = 0;
      automatic int unknown = 0;
      automatic int first_bad = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        automatic logic expected = sent[cycle - length + 1][chain] ^ logic'(length % 2);
        automatic logic actual = seen[cycle][chain];
        if ($isunknown(actual)) unknown++;
        else if (actual !== expected) mismatches++;
        if (actual !== expected && first_bad < 0) first_bad = cycle;
      end
      if (mismatches || unknown) begin
        failures++;
        $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain, length, mismatches, cycles - length + 1, unknown, first_bad);
      end else begin
        $display("SCAN chain %0d: length %0d, %0d bits shifted through and matched",
                 chain, length, cycles - length + 1);
      end
    end
    if (failures) $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

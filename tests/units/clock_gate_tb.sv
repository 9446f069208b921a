// Unit test of the clock gate wrapper and the gate model.
module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   passed = 0;
  int   failed = 0;
  int   gated_edges = 0;
  time  rise_time = 0;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Every gated pulse starts on a rising clock edge and is a full high phase.
  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $time;
    check(clk == 1'b1 && ($time % 10) == 5, "gated edge on a clock edge");
  end

  always @(negedge gated_clk) begin
    check($time - rise_time == 5, "gated pulse is a full high phase");
  end

  // Count gated edges over a number of clock cycles, with the inputs driven
  // just after each rising edge as a flop would drive them.
  task automatic run_cycles(input int cycles, input logic enable_value, input logic test_value,
                            input int expected, input string what);
    int start_count;
    @(posedge clk);
    #1;
    enable      = enable_value;
    test_enable = test_value;
    start_count = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    check(gated_edges - start_count == expected, what);
  endtask

  initial begin
    repeat (2) @(posedge clk);
    run_cycles(4, 1'b0, 1'b0, 0, "gate closed");
    run_cycles(4, 1'b1, 1'b0, 4, "gate open");
    run_cycles(4, 1'b0, 1'b1, 4, "test enable opens the gate");
    run_cycles(4, 1'b0, 1'b0, 0, "gate closed again");

    // enable pulses in the high phase do not reach the gated clock
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    @(posedge clk);
    #1;
    check(gated_clk == 1'b0, "high-phase enable pulse blocked");

    // enable dropped in the high phase does not cut the pulse
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #1;
    enable = 1'b0;
    check(gated_clk == 1'b1, "pulse passes after enable drops");
    @(posedge clk);
    #1;
    check(gated_clk == 1'b0, "gate closes on the next cycle");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Unit test of the reset synchronizers.
module reset_control_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset;
  logic ring_reset;
  int   passed = 0;
  int   failed = 0;
  bit   seen;

  reset_control dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_reset (ring_reset)
  );

  always #0.37 clk = !clk;
  always #5 ring_clk = !ring_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // The reset output moves on the third rising edge after the input.
  task automatic core_latency(input logic level);
    @(posedge clk);
    #0.1;
    rst_n = level;
    repeat (2) begin
      @(posedge clk);
      #0.1;
      check(core_reset == level, "core reset not yet moved");
    end
    @(posedge clk);
    #0.1;
    check(core_reset == !level, "core reset moved after three edges");
  endtask

  task automatic ring_latency(input logic level);
    @(posedge ring_clk);
    #1;
    ring_rst_n = level;
    repeat (2) begin
      @(posedge ring_clk);
      #1;
      check(ring_reset == level, "ring reset not yet moved");
    end
    @(posedge ring_clk);
    #1;
    check(ring_reset == !level, "ring reset moved after three edges");
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    #1;
    check(core_reset == 1'b1 && ring_reset == 1'b1, "both resets asserted");

    core_latency(1'b1);
    check(ring_reset == 1'b1, "ring reset unaffected by rst_n");
    ring_latency(1'b1);
    check(core_reset == 1'b0, "core reset unaffected by ring_rst_n");

    core_latency(1'b0);
    repeat (4) @(posedge ring_clk);
    #1;
    check(ring_reset == 1'b0, "ring reset unaffected by rst_n");
    core_latency(1'b1);
    ring_latency(1'b0);
    check(core_reset == 1'b0, "core reset unaffected by ring_rst_n");
    ring_latency(1'b1);

    // a low pulse of two clk periods gives at least one cycle of core reset
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    #1.48;
    rst_n = 1'b1;
    seen = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      seen |= core_reset;
    end
    check(seen, "short rst_n pulse reaches core reset");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

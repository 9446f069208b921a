// Unit test of the two-stage synchronizer.
module sync_cell_tb;

  logic clk = 1'b0;
  logic data_in = 1'b0;
  logic data_out;
  int   passed = 0;
  int   failed = 0;

  sync_cell dut (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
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

  // A level change appears at the output after exactly two rising edges.
  task automatic step_level(input logic level);
    @(negedge clk);
    data_in = level;
    @(posedge clk);
    #1;
    check(data_out == !level, "output unchanged after one edge");
    check(dut.stage1 == level, "first stage follows the input");
    @(posedge clk);
    #1;
    check(data_out == level, "output follows after two edges");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    step_level(1'b1);
    step_level(1'b0);
    step_level(1'b1);

    // one-cycle pulse passes with its length
    @(negedge clk);
    data_in = 1'b0;
    @(negedge clk);
    data_in = 1'b1;
    @(negedge clk);
    data_in = 1'b0;
    @(posedge clk);
    #1;
    check(data_out == 1'b1, "pulse reaches the output");
    @(posedge clk);
    #1;
    check(data_out == 1'b0, "pulse lasts one cycle");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

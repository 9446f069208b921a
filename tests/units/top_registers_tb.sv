// Unit test of the top register bank.
module top_registers_tb;

  localparam int ENGINES = 4;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_offset = '0;
  logic [31:0] access_write_data = '0;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        ready = 1'b0;
  logic [2:0]  events = '0;

  int          passed = 0;
  int          failed = 0;
  int          bank_edges = 0;
  logic [31:0] value;
  logic        error;

  top_registers #(
    .ENGINES (ENGINES)
  ) dut (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (test_enable),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_offset          (access_offset),
    .access_write_data      (access_write_data),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .access_error           (access_error),
    .ready                  (ready),
    .dropped_beat           (events[0]),
    .descriptor_format_drop (events[1]),
    .descriptor_bist_drop   (events[2])
  );

  always #5 clk = !clk;

  always @(posedge dut.bank_clk) begin
    bank_edges++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // One access as the chain node makes it: held until the edge that sees done.
  task automatic access(input logic write, input logic [7:0] offset, input logic [31:0] data);
    int cycles;
    @(posedge clk);
    #1;
    access_valid      = 1'b1;
    access_write      = write;
    access_offset     = offset;
    access_write_data = data;
    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (!access_done && cycles < 10);
    check(access_done, "access done");
    value = access_read_data;
    error = access_error;
    @(posedge clk);
    #1;
    access_valid = 1'b0;
    check(!access_done, "done lasts one cycle");
  endtask

  task automatic read_check(input logic [7:0] offset, input logic [31:0] expected, input string what);
    access(1'b0, offset, '0);
    check(!error, "no access error");
    check(value == expected, what);
  endtask

  task automatic pulse_events(input logic [2:0] which);
    @(posedge clk);
    #1;
    events = which;
    @(posedge clk);
    #1;
    events = '0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (2) @(posedge clk);

    read_check(8'h00, 32'h4458_0100, "identifier");
    read_check(8'h01, 32'(ENGINES), "engine count");
    read_check(8'h02, 32'h0, "not ready");
    ready = 1'b1;
    read_check(8'h02, 32'h1, "ready");
    read_check(8'h06, 32'h0, "scratch after reset");
    access(1'b1, 8'h06, 32'hA5C3_0F96);
    read_check(8'h06, 32'hA5C3_0F96, "scratch written");
    access(1'b1, 8'h00, 32'h0);
    read_check(8'h00, 32'h4458_0100, "identifier is read-only");
    access(1'b0, 8'h07, 32'h0);
    check(error && value == '0, "offset past the last register");

    // events
    repeat (5) pulse_events(3'b001);
    repeat (3) pulse_events(3'b010);
    repeat (2) pulse_events(3'b100);
    read_check(8'h03, 32'd5, "dropped beats");
    read_check(8'h04, 32'd5, "descriptor drops");
    read_check(8'h05, 32'h7, "sticky errors");
    access(1'b1, 8'h05, 32'h2);
    read_check(8'h05, 32'h5, "write one clears");
    pulse_events(3'b010);
    read_check(8'h05, 32'h7, "error set again");

    // an event in the cycle of a write-one-to-clear stays set
    access(1'b1, 8'h05, 32'hFFFF_FFFF);
    @(posedge clk);
    #1;
    events = 3'b001;
    @(posedge clk);
    #1;
    events            = '0;
    access_valid      = 1'b1;
    access_write      = 1'b1;
    access_offset     = 8'h05;
    access_write_data = 32'h0000_0001;
    wait (access_done);
    @(posedge clk);
    #1;
    access_valid = 1'b0;
    read_check(8'h05, 32'h0000_0001, "set wins over clear");

    begin
      int edges;
      edges = bank_edges;
      repeat (20) @(posedge clk);
      check(bank_edges == edges, "bank clock gated off while idle");
    end

    // test enable opens the gate
    test_enable = 1'b1;
    begin
      int edges;
      edges = bank_edges;
      repeat (5) @(posedge clk);
      #1;
      check(bank_edges - edges == 5, "test enable opens the bank clock");
    end
    test_enable = 1'b0;

    @(posedge clk);
    #1;
    reset = 1'b1;
    @(posedge clk);
    #1;
    reset = 1'b0;
    read_check(8'h06, 32'h0, "reset clears scratch");
    read_check(8'h03, 32'h0, "reset clears counters");
    read_check(8'h05, 32'h0, "reset clears errors");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

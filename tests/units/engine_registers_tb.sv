// Unit test of the engine register bank.
module engine_registers_tb;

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
  logic        hold;
  logic        bist_start;
  logic        bist_locked;
  logic        ready = 1'b0;
  logic        drained = 1'b0;
  logic        bist_running = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [6:0]  bist_fail_map = '0;
  logic [7:0]  events = '0;

  int          passed = 0;
  int          failed = 0;
  int          bank_edges = 0;
  int          start_pulses = 0;
  logic [31:0] value;
  logic        error;

  engine_registers dut (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_offset        (access_offset),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .access_error         (access_error),
    .hold                 (hold),
    .bist_start           (bist_start),
    .bist_locked          (bist_locked),
    .ready                (ready),
    .drained              (drained),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail_map        (bist_fail_map),
    .pdu_done             (events[0]),
    .pdu_skipped          (events[1]),
    .header_error         (events[2]),
    .header_digest_error  (events[3]),
    .data_digest_error    (events[4]),
    .descriptor_error     (events[5]),
    .block_done           (events[6]),
    .write_response_error (events[7])
  );

  always #5 clk = !clk;

  always @(posedge dut.bank_clk) begin
    bank_edges++;
  end

  always @(posedge clk) begin
    if (bist_start) begin
      start_pulses++;
    end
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

  task automatic pulse_events(input logic [7:0] which);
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

    // RESET VALUES
    read_check(8'h01, 32'h0, "control after reset");
    read_check(8'h02, 32'h0, "errors after reset");
    for (int offset = 3; offset <= 9; offset++) begin
      read_check(8'(offset), 32'h0, "counter after reset");
    end

    // STATUS
    ready         = 1'b1;
    drained       = 1'b1;
    bist_running  = 1'b1;
    bist_fail_map = 7'h55;
    read_check(8'h00, 32'h0000_000D, "status inputs");
    read_check(8'h0A, 32'h0000_0055, "bist result");
    bist_running = 1'b0;
    drained      = 1'b0;

    // UNKNOWN OFFSETS
    access(1'b0, 8'h0B, '0);
    check(error && value == '0, "read past the last register");
    access(1'b1, 8'hFF, 32'hFFFF_FFFF);
    check(error, "write past the last register");

    // COUNTERS AND STICKY ERRORS
    // Counter n gets n + 1 events.
    for (int n = 0; n < 7; n++) begin
      for (int k = 0; k <= n; k++) begin
        pulse_events(8'(1 << n));
      end
    end
    pulse_events(8'h80);
    for (int n = 0; n < 7; n++) begin
      read_check(8'(3 + n), 32'(n + 1), "counter value");
    end
    read_check(8'h02, 32'h0000_002F, "sticky errors");
    access(1'b1, 8'h02, 32'h0000_0005);
    read_check(8'h02, 32'h0000_002A, "write one clears");

    // an event in the cycle of a write-one-to-clear stays set
    access(1'b1, 8'h02, 32'hFFFF_FFFF);
    @(posedge clk);
    #1;
    events = 8'h04;
    @(posedge clk);
    #1;
    events            = '0;
    access_valid      = 1'b1;
    access_write      = 1'b1;
    access_offset     = 8'h02;
    access_write_data = 32'h0000_0001;
    wait (access_done);
    @(posedge clk);
    #1;
    access_valid = 1'b0;
    read_check(8'h02, 32'h0000_0001, "set wins over clear");

    // clock of the bank stays off while idle
    begin
      int edges;
      edges = bank_edges;
      repeat (20) @(posedge clk);
      check(bank_edges == edges, "bank clock gated off while idle");
    end

    // CONTROL AND BIST START
    access(1'b1, 8'h02, 32'h0000_007F);
    drained = 1'b1;
    access(1'b1, 8'h01, 32'h0000_0002);
    read_check(8'h02, 32'h0000_0010, "start refused without hold");
    check(start_pulses == 0 && !bist_locked, "no start without hold");
    access(1'b1, 8'h01, 32'h0000_0001);
    check(hold, "hold set");
    read_check(8'h01, 32'h0000_0001, "control reads hold");
    access(1'b1, 8'h02, 32'h0000_0010);
    drained = 1'b0;
    access(1'b1, 8'h01, 32'h0000_0003);
    read_check(8'h02, 32'h0000_0010, "start refused while not drained");
    check(start_pulses == 0, "no start while not drained");
    access(1'b1, 8'h02, 32'h0000_0010);
    drained = 1'b1;
    access(1'b1, 8'h01, 32'h0000_0003);
    check(start_pulses == 1, "start accepted");
    check(bist_locked, "locked after start");
    read_check(8'h02, 32'h0000_0000, "accepted start sets no error");
    read_check(8'h01, 32'h0000_0001, "start bit reads zero");
    read_check(8'h00, 32'h0000_0047, "status shows hold, drained, ready and locked");
    access(1'b1, 8'h01, 32'h0000_0003);
    check(start_pulses == 1, "second start refused");
    read_check(8'h02, 32'h0000_0010, "second start flagged");
    access(1'b1, 8'h02, 32'h0000_0010);

    // BIST FAIL
    bist_done = 1'b1;
    @(posedge clk);
    #1;
    read_check(8'h02, 32'h0000_0040, "bist fail flagged");
    access(1'b1, 8'h02, 32'h0000_0040);
    read_check(8'h02, 32'h0000_0000, "bist fail flagged once");
    read_check(8'h00, 32'h0000_0057, "status shows done");

    // SATURATION
    // a released variable keeps its forced value until the next write
    force dut.counter[0] = 32'hFFFF_FFFE;
    #1;
    release dut.counter[0];
    repeat (3) pulse_events(8'h01);
    read_check(8'h03, 32'hFFFF_FFFF, "counter saturates");

    // RESET CLEARS THE BANK
    @(posedge clk);
    #1;
    reset = 1'b1;
    @(posedge clk);
    #1;
    reset = 1'b0;
    check(!hold && !bist_locked, "reset clears control");
    read_check(8'h03, 32'h0, "reset clears counters");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

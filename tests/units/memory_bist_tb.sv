// Unit test of the memory BIST controller on six register files and one RAM.
module memory_bist_tb;

  localparam int REGFILES = 6;

  typedef struct packed {
    logic       write;
    logic [6:0] address;
    logic       value;
  } operation_t;

  logic           clk = 1'b0;
  logic           reset = 1'b1;
  logic           start = 1'b0;
  logic           running;
  logic           done;
  logic           pass;
  logic [6:0]     fail_map;

  logic           regfile_bist_select;
  logic           regfile_bist_read_enable;
  logic [6:0]     regfile_bist_read_address;
  logic           regfile_bist_write_enable;
  logic [6:0]     regfile_bist_write_address;
  logic [63:0]    regfile_bist_write_data;
  logic [383:0]   regfile_read_data;
  logic [383:0]   regfile_read_data_seen;
  logic           ram_bist_select;
  logic           ram_bist_enable;
  logic           ram_bist_write_enable;
  logic [5:0]     ram_bist_address;
  logic [255:0]   ram_bist_write_data;
  logic [255:0]   ram_read_data;
  logic [255:0]   ram_read_data_seen;

  // injected faults on the read data
  logic [383:0]   regfile_stuck_zero = '0;
  logic [383:0]   regfile_stuck_one = '0;
  logic [255:0]   ram_stuck_one = '0;
  logic [383:0]   regfile_flip = '0;

  operation_t     regfile_expected [$];
  operation_t     ram_expected [$];
  int             passed = 0;
  int             failed = 0;
  int             sequence_errors = 0;

  always #5 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  memory_bist dut (
    .clk                        (clk),
    .reset                      (reset),
    .start                      (start),
    .running                    (running),
    .done                       (done),
    .pass                       (pass),
    .fail_map                   (fail_map),
    .regfile_bist_select        (regfile_bist_select),
    .regfile_bist_read_enable   (regfile_bist_read_enable),
    .regfile_bist_read_address  (regfile_bist_read_address),
    .regfile_bist_write_enable  (regfile_bist_write_enable),
    .regfile_bist_write_address (regfile_bist_write_address),
    .regfile_bist_write_data    (regfile_bist_write_data),
    .regfile_read_data          (regfile_read_data_seen),
    .ram_bist_select            (ram_bist_select),
    .ram_bist_enable            (ram_bist_enable),
    .ram_bist_write_enable      (ram_bist_write_enable),
    .ram_bist_address           (ram_bist_address),
    .ram_bist_write_data        (ram_bist_write_data),
    .ram_read_data              (ram_read_data_seen)
  );

  // MEMORIES
  for (genvar i = 0; i < REGFILES; i++) begin : g_regfile
    regfile_128x64 u_regfile (
      .clk                (clk),
      .read_enable        (1'b0),
      .read_address       ('0),
      .write_enable       (1'b0),
      .write_address      ('0),
      .write_data         ('0),
      .write_mask         ('0),
      .read_data          (regfile_read_data[64*i +: 64]),
      .bist_select        (regfile_bist_select),
      .bist_read_enable   (regfile_bist_read_enable),
      .bist_read_address  (regfile_bist_read_address),
      .bist_write_enable  (regfile_bist_write_enable),
      .bist_write_address (regfile_bist_write_address),
      .bist_write_data    (regfile_bist_write_data)
    );
  end

  ram_64x256 u_ram (
    .clk               (clk),
    .enable            (1'b0),
    .write_enable      (1'b0),
    .address           ('0),
    .write_data        ('0),
    .read_data         (ram_read_data),
    .bist_select       (ram_bist_select),
    .bist_enable       (ram_bist_enable),
    .bist_write_enable (ram_bist_write_enable),
    .bist_address      (ram_bist_address),
    .bist_write_data   (ram_bist_write_data)
  );

  assign regfile_read_data_seen = ((regfile_read_data & ~regfile_stuck_zero) | regfile_stuck_one) ^ regfile_flip;
  assign ram_read_data_seen     = ram_read_data | ram_stuck_one;

  // MARCH C- REFERENCE
  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic void build_march(ref operation_t operations [$], input int words);
    operations.delete();
    for (int a = 0; a < words; a++) begin
      operations.push_back('{1'b1, 7'(a), 1'b0});
    end
    for (int element = 1; element <= 4; element++) begin
      for (int k = 0; k < words; k++) begin
        int a;
        a = (element >= 3) ? words - 1 - k : k;
        operations.push_back('{1'b0, 7'(a), 1'(!element[0])});
        operations.push_back('{1'b1, 7'(a), 1'(element[0])});
      end
    end
    for (int a = 0; a < words; a++) begin
      operations.push_back('{1'b0, 7'(a), 1'b0});
    end
  endfunction

  // Every macro operation is checked against the reference order.
  always @(posedge clk) begin
    if (regfile_bist_select && (regfile_bist_read_enable || regfile_bist_write_enable)) begin
      operation_t seen;
      seen = regfile_bist_write_enable
           ? '{1'b1, regfile_bist_write_address, regfile_bist_write_data[0]}
           : '{1'b0, regfile_bist_read_address, 1'b0};
      if (regfile_bist_read_enable && regfile_bist_write_enable) begin
        sequence_errors++;
      end else if (regfile_expected.size() == 0) begin
        sequence_errors++;
      end else begin
        operation_t wanted;
        wanted = regfile_expected.pop_front();
        if (seen.write != wanted.write || seen.address != wanted.address
            || (wanted.write && (regfile_bist_write_data != {64{wanted.value}}))) begin
          sequence_errors++;
        end
      end
    end
    if (ram_bist_select && ram_bist_enable) begin
      if (ram_expected.size() == 0) begin
        sequence_errors++;
      end else begin
        operation_t wanted;
        wanted = ram_expected.pop_front();
        if (ram_bist_write_enable != wanted.write || 7'(ram_bist_address) != wanted.address
            || (wanted.write && (ram_bist_write_data != {256{wanted.value}}))) begin
          sequence_errors++;
        end
      end
    end
  end

  // One run from reset, returning the cycles from start to done.
  task automatic run_bist(output int cycles);
    @(posedge clk);
    #1;
    reset = 1'b1;
    @(posedge clk);
    #1;
    reset = 1'b0;
    build_march(regfile_expected, 128);
    build_march(ram_expected, 64);
    sequence_errors = 0;
    check(!running && !done && !regfile_bist_select && !ram_bist_select, "idle after reset");
    start = 1'b1;
    @(posedge clk);
    #1;
    start  = 1'b0;
    cycles = 1;
    while (!done && cycles < 3000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    check(done && !running, "done");
    check(!regfile_bist_select && !ram_bist_select, "memories released");
  endtask

  initial begin
    int cycles;

    // CLEAN RUN
    run_bist(cycles);
    // start edge, 1280 register file and 640 RAM operations, two to finish
    check(cycles == 1923, "run length");
    check(pass && fail_map == '0, "clean memories pass");
    check(sequence_errors == 0, "operation order");
    check(regfile_expected.size() == 0 && ram_expected.size() == 0, "every operation made");
    check(g_regfile[4].u_regfile.u_macro.memory[77] == '0, "register file left at zero");
    check(u_ram.u_macro.memory[63] == '0, "RAM left at zero");

    // done holds and a second start is ignored
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    check(done && pass && !running, "done holds until reset");

    // STUCK BITS
    regfile_stuck_zero[64*2 + 17] = 1'b1;
    run_bist(cycles);
    check(!pass && fail_map == 7'b000_0100, "stuck-at-0 in register file 2");
    regfile_stuck_zero = '0;

    ram_stuck_one[200] = 1'b1;
    run_bist(cycles);
    check(!pass && fail_map == 7'b100_0000, "stuck-at-1 in the RAM");
    ram_stuck_one = '0;

    regfile_stuck_one[64*0 + 63] = 1'b1;
    regfile_stuck_one[64*5 + 0]  = 1'b1;
    run_bist(cycles);
    check(!pass && fail_map == 7'b010_0001, "stuck-at-1 in register files 0 and 5");
    regfile_stuck_one = '0;

    // one wrong read, in the first descending element only
    fork
      begin
        run_bist(cycles);
      end
      begin
        wait (dut.element == 3'd3 && dut.regfile_compare && dut.address == 7'd76);
        #1;
        regfile_flip[64*3 + 40] = 1'b1;
        @(posedge clk);
        #1;
        regfile_flip = '0;
      end
    join
    check(!pass && fail_map == 7'b000_1000, "single wrong read in register file 3");

    // CLEAN RUN AGAIN
    run_bist(cycles);
    check(pass && fail_map == '0 && sequence_errors == 0, "clean run after faults");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

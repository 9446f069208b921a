// Unit test of the register file wrapper and its macro model.
module regfile_128x64_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic [63:0] read_data;
  logic        bist_select = 1'b0;
  logic        bist_read_enable = 1'b0;
  logic [6:0]  bist_read_address = '0;
  logic        bist_write_enable = 1'b0;
  logic [6:0]  bist_write_address = '0;
  logic [63:0] bist_write_data = '0;

  logic [63:0] model [128];
  logic [63:0] expected_read;
  bit          expected_known = 1'b0;
  int          passed = 0;
  int          failed = 0;
  int          macro_reads = 0;
  int          macro_writes = 0;
  int          requested_reads = 0;
  int          requested_writes = 0;

  regfile_128x64 dut (
    .clk                (clk),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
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

  // REFERENCE MODEL
  // Reads see the contents before a write on the same edge.
  always @(posedge clk) begin
    if (dut.u_macro.ren_in) begin
      macro_reads++;
    end
    if (dut.u_macro.wen_in) begin
      macro_writes++;
    end
    if (bist_select) begin
      if (bist_read_enable) begin
        expected_read  <= model[bist_read_address];
        expected_known <= 1'b1;
      end
      if (bist_write_enable) begin
        model[bist_write_address] <= bist_write_data;
      end
    end else begin
      if (read_enable) begin
        expected_read  <= model[read_address];
        expected_known <= 1'b1;
      end
      if (write_enable) begin
        model[write_address] <= (model[write_address] & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  always @(negedge clk) begin
    if (expected_known) begin
      check(read_data === expected_read, "read data");
    end
  end

  task automatic random_cycle(input bit use_bist);
    @(posedge clk);
    #1;
    bist_select        = use_bist;
    read_enable        = ($urandom_range(0, 2) != 0);
    read_address       = 7'($urandom_range(0, 127));
    write_enable       = ($urandom_range(0, 2) != 0);
    write_address      = ($urandom_range(0, 3) == 0) ? read_address : 7'($urandom_range(0, 127));
    write_data         = {$urandom, $urandom};
    write_mask         = {$urandom, $urandom};
    bist_read_enable   = ($urandom_range(0, 2) != 0);
    bist_read_address  = 7'($urandom_range(0, 127));
    bist_write_enable  = ($urandom_range(0, 2) != 0);
    bist_write_address = ($urandom_range(0, 3) == 0) ? bist_read_address : 7'($urandom_range(0, 127));
    bist_write_data    = {$urandom, $urandom};
    if (use_bist) begin
      requested_reads  += int'(bist_read_enable);
      requested_writes += int'(bist_write_enable);
    end else begin
      requested_reads  += int'(read_enable);
      requested_writes += int'(write_enable);
    end
  endtask

  initial begin
    // fill every word with a full mask
    for (int address = 0; address < 128; address++) begin
      @(posedge clk);
      #1;
      write_enable  = 1'b1;
      write_address = 7'(address);
      write_data    = {$urandom, $urandom};
      write_mask    = '1;
    end
    @(posedge clk);
    #1;
    write_enable     = 1'b0;
    macro_reads      = 0;
    macro_writes     = 0;

    repeat (2000) random_cycle(1'b0);
    repeat (2000) random_cycle(1'b1);
    repeat (1000) random_cycle($urandom_range(0, 1) == 1);

    // read data holds while no read is made
    @(posedge clk);
    #1;
    read_enable       = 1'b0;
    bist_read_enable  = 1'b0;
    write_enable      = 1'b1;
    bist_write_enable = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    write_enable      = 1'b0;
    bist_write_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    // the macro is enabled only on the requested accesses
    check(macro_reads == requested_reads, "macro read enables match accesses");
    check(macro_writes == requested_writes + 5, "macro write enables match accesses");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

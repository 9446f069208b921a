// Unit test of the staging RAM wrapper and its macro model.
module ram_64x256_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [5:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;
  logic         bist_select = 1'b0;
  logic         bist_enable = 1'b0;
  logic         bist_write_enable = 1'b0;
  logic [5:0]   bist_address = '0;
  logic [255:0] bist_write_data = '0;

  logic [255:0] model [64];
  logic [255:0] expected_read;
  bit           expected_known = 1'b0;
  int           passed = 0;
  int           failed = 0;
  int           macro_accesses = 0;
  int           requested_accesses = 0;

  ram_64x256 dut (
    .clk               (clk),
    .enable            (enable),
    .write_enable      (write_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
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

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // REFERENCE MODEL
  // A write leaves the read data as it was.
  always @(posedge clk) begin
    if (dut.u_macro.ce_in) begin
      macro_accesses++;
    end
    if (bist_select ? bist_enable : enable) begin
      if (bist_select ? bist_write_enable : write_enable) begin
        model[bist_select ? bist_address : address] <= bist_select ? bist_write_data : write_data;
      end else begin
        expected_read  <= model[bist_select ? bist_address : address];
        expected_known <= 1'b1;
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
    bist_select       = use_bist;
    enable            = ($urandom_range(0, 3) != 0);
    write_enable      = ($urandom_range(0, 1) == 1);
    address           = 6'($urandom_range(0, 63));
    write_data        = random_word();
    bist_enable       = ($urandom_range(0, 3) != 0);
    bist_write_enable = ($urandom_range(0, 1) == 1);
    bist_address      = 6'($urandom_range(0, 63));
    bist_write_data   = random_word();
    requested_accesses += use_bist ? int'(bist_enable) : int'(enable);
  endtask

  initial begin
    for (int word = 0; word < 64; word++) begin
      @(posedge clk);
      #1;
      enable       = 1'b1;
      write_enable = 1'b1;
      address      = 6'(word);
      write_data   = random_word();
    end
    @(posedge clk);
    #1;
    enable         = 1'b0;
    macro_accesses = 0;

    repeat (2000) random_cycle(1'b0);
    repeat (2000) random_cycle(1'b1);
    repeat (1000) random_cycle($urandom_range(0, 1) == 1);

    @(posedge clk);
    #1;
    enable      = 1'b0;
    bist_enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(macro_accesses == requested_accesses, "macro enables match accesses");

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

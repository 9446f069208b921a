// Unit testbench for the descriptor pool: lookups around takes by the cursor stage, and items without a credit.
module descriptor_pool_tb;
  import engine_pkg::*;

  localparam int ENGINES = 4;
  localparam int RUNNING = 5;               // connection index held by the pipeline
  localparam int IDLE = 9;

  logic          clk = 1'b0;
  logic          reset;
  logic          test_enable;
  logic          item_write;
  logic [127:0]  item_data;
  logic          item_room;
  logic [6:0]    lookup_index;
  logic          data_item_valid;
  item_t         data_item;
  logic          meta_item_valid;
  item_t         meta_item;
  logic          consume_data;
  logic          consume_meta;
  logic [6:0]    consume_index;
  logic          cursor_data_empty;
  logic          cursor_meta_empty;
  logic          transfer_ended;
  logic [6:0]    busy_index [8];
  logic [7:0]    busy_valid;
  logic          word_write;
  logic [6:0]    word_index;
  logic [383:0]  word_data;
  logic [383:0]  word_mask;
  logic          word_grant;
  logic          clear_waiting;
  logic [6:0]    clear_index;
  logic          clear_allowed;
  logic          event_valid;
  logic [6:0]    event_index;
  logic [2:0]    event_kind;
  logic          event_ready;
  logic          credit_valid;
  logic [6:0]    credit_index;
  logic [2:0]    credit_kind;
  logic          credit_taken;
  logic          descriptor_error;
  logic          holding;
  logic          busy;

  always #5 clk = ~clk;

  descriptor_pool #(.ENGINES(ENGINES)) dut (.*);

  // CREDITS RETURNED TO THE SOURCE
  // The source starts with one credit for each list.
  int returned [128][2];
  int spent [128][2];
  int errors_seen;
  int passed;
  int failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 128; index++) begin
        returned[index] <= '{1, 1};
      end
      errors_seen <= 0;
    end else begin
      if (credit_valid && credit_taken && (credit_kind == CREDIT_DATA || credit_kind == CREDIT_META)) begin
        returned[credit_index][credit_kind == CREDIT_META] <= returned[credit_index][credit_kind == CREDIT_META] + 1;
      end
      if (descriptor_error) begin
        errors_seen <= errors_seen + 1;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [127:0] data_entry(input int index, input logic [63:0] address, input int length);
    return {KIND_DATA, 1'b0, 11'h000, 16'(index * ENGINES), 32'(length), address};
  endfunction

  // One item, written after the clock edge like the intake's register.
  task automatic send(input logic [127:0] data);
    @(negedge clk);
    while (!item_room) begin
      @(negedge clk);
    end
    item_write = 1'b1;
    item_data = data;
    @(negedge clk);
    item_write = 1'b0;
  endtask

  task automatic wait_credit(input int index, input int list, input int cycles);
    int waited = 0;
    while (returned[index][list] == spent[index][list] && waited < cycles) begin
      @(negedge clk);
      waited++;
    end
    check(returned[index][list] > spent[index][list], $sformatf("credit for list %0d of connection %0d", list, index));
    spent[index][list]++;
  endtask

  // The item shown in this cycle, for the lookup of the cycle before.
  task automatic expect_item(input bit valid, input logic [63:0] address, input string what);
    check(data_item_valid == valid, $sformatf("%s: valid %0b", what, data_item_valid));
    if (valid && data_item_valid) begin
      check(data_item.payload[63:0] == address,
            $sformatf("%s: address %h, expected %h", what, data_item.payload[63:0], address));
    end
  endtask

  initial begin
    reset = 1'b1;
    test_enable = 1'b0;
    item_write = 1'b0;
    item_data = '0;
    lookup_index = 7'(RUNNING);
    consume_data = 1'b0;
    consume_meta = 1'b0;
    consume_index = 7'(RUNNING);
    cursor_data_empty = 1'b0;
    cursor_meta_empty = 1'b0;
    transfer_ended = 1'b0;
    busy_valid = 8'h01;
    for (int entry = 0; entry < 8; entry++) begin
      busy_index[entry] = 7'(RUNNING);
    end
    word_grant = 1'b1;
    clear_allowed = 1'b1;
    event_valid = 1'b0;
    event_index = '0;
    event_kind = '0;
    credit_taken = 1'b1;
    passed = 0;
    failed = 0;
    for (int index = 0; index < 128; index++) begin
      spent[index] = '{0, 0};
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (300) @(negedge clk);

    // THREE ITEMS FOR THE RUNNING CONNECTION
    // The connection stays in the pipeline, so nothing is filled and each further credit
    // comes with a reserved slot.
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'h1000, 16));
    wait_credit(RUNNING, 0, 600);
    send(data_entry(RUNNING, 64'h2000, 32));
    wait_credit(RUNNING, 0, 600);
    send(data_entry(RUNNING, 64'h3000, 48));
    repeat (600) @(negedge clk);
    check(returned[RUNNING][0] == spent[RUNNING][0], "no credit past three held items");

    // TAKES IN CONSECUTIVE CYCLES
    // Inputs change after the falling edge; each check reads what the last rising edge gave.
    @(negedge clk);
    expect_item(1'b1, 64'h1000, "first item");
    consume_data = 1'b1;
    @(negedge clk);
    expect_item(1'b1, 64'h2000, "after one take");
    @(negedge clk);
    expect_item(1'b1, 64'h3000, "after two takes");
    @(negedge clk);
    consume_data = 1'b0;
    expect_item(1'b0, '0, "after three takes");
    @(negedge clk);
    expect_item(1'b0, '0, "a cycle later");
    repeat (4) @(negedge clk);
    expect_item(1'b0, '0, "all items taken");

    // A TAKE AFTER A WAIT
    wait_credit(RUNNING, 0, 600);
    send(data_entry(RUNNING, 64'h4000, 64));
    wait_credit(RUNNING, 0, 600);
    send(data_entry(RUNNING, 64'h5000, 80));
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'h4000, "fourth item");
    @(negedge clk);
    expect_item(1'b1, 64'h4000, "fourth item while the lane waits");
    consume_data = 1'b1;
    @(negedge clk);
    consume_data = 1'b0;
    expect_item(1'b1, 64'h5000, "after a single take");
    @(negedge clk);
    expect_item(1'b1, 64'h5000, "fifth item stays");
    consume_data = 1'b1;
    @(negedge clk);
    consume_data = 1'b0;
    expect_item(1'b0, '0, "after the fifth take");
    @(negedge clk);
    expect_item(1'b0, '0, "the taken item is not shown again");

    // AN ITEM WITHOUT A CREDIT
    // Two items of one list in consecutive cycles: the second finds no credit.
    @(negedge clk);
    item_write = 1'b1;
    item_data = data_entry(IDLE, 64'h7000, 16);
    @(negedge clk);
    item_data = data_entry(IDLE, 64'h8000, 16);
    @(negedge clk);
    item_write = 1'b0;
    repeat (4) @(negedge clk);
    check(errors_seen == 1, $sformatf("%0d items without a credit flagged, expected 1", errors_seen));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

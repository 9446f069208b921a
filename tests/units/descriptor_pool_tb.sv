// Unit testbench for the descriptor pool: lookups around takes, items without a credit, items the open run must not starve for, clears and fatal connections.
module descriptor_pool_tb;
  import engine_pkg::*;

  localparam int ENGINES = 4;
  localparam int RUNNING = 5;               // connection index held by the pipeline
  localparam int IDLE = 9;
  localparam int HEAD = 6;                  // beat at the head of the ingress buffer
  localparam int SECOND = 7;                // the beat behind it
  localparam int THIRD = 8;                 // the third beat
  localparam int FIRST_PARKED = 20;         // five connections with nothing in the engine

  logic          clk = 1'b0;
  logic          reset;
  logic          test_enable;
  logic          item_write;
  logic [127:0]  item_data;
  logic          item_room;
  logic          item_last_room;
  logic [1:0][31:0] queued_data = '0;
  logic [1:0]    queued_valid = '0;
  logic [1:0]    queued_reserved;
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
  logic          data_wanted = 1'b0;
  logic          meta_wanted = 1'b0;
  logic          beat_arrival = 1'b0;
  logic [6:0]    beat_arrival_index = '0;
  logic [6:0]    busy_index [8];
  logic [7:0]    busy_valid;
  logic [7:0]    fill_stop;
  logic          word_write;
  logic [6:0]    word_index;
  logic [383:0]  word_data;
  logic [383:0]  word_mask;
  logic          word_grant;
  logic          fatal_valid = 1'b0;
  logic [6:0]    fatal_index = '0;
  logic          clear_waiting;
  logic [6:0]    clear_index;
  logic          clear_allowed;
  logic [6:0]    clear_probe_index = '0;
  logic          clear_probe_pending;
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
  int clears_done [128];
  int passed;
  int failed;

  // WORD WRITES SEEN, BY CONNECTION INDEX
  int data_fills [128];
  int meta_fills [128];
  int context_fills [128];
  residue_word_t mask_residue;
  data_word_t    mask_data;
  meta_word_t    mask_meta;

  assign mask_residue = word_mask[127:0];
  assign mask_data = word_mask[255:128];
  assign mask_meta = word_mask[383:256];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 128; index++) begin
        data_fills[index] <= 0;
        meta_fills[index] <= 0;
        context_fills[index] <= 0;
      end
    end else if (word_write && word_grant) begin
      if (mask_residue.ttag != '0) begin
        context_fills[word_index] <= context_fills[word_index] + 1;
      end else if (mask_data.entry_valid) begin
        data_fills[word_index] <= data_fills[word_index] + 1;
      end
      if (mask_meta.entry_valid) begin
        meta_fills[word_index] <= meta_fills[word_index] + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 128; index++) begin
        returned[index] <= '{1, 1};
      end
      errors_seen <= 0;
      for (int index = 0; index < 128; index++) begin
        clears_done[index] <= 0;
      end
    end else begin
      if (credit_valid && credit_taken && credit_kind == EVENT_CLEAR) begin
        clears_done[credit_index] <= clears_done[credit_index] + 1;
      end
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

  function automatic logic [127:0] meta_entry(input int index, input logic [63:0] address, input int length);
    return {KIND_META, 1'b0, 11'h000, 16'(index * ENGINES), 32'(length), address};
  endfunction

  function automatic logic [127:0] clear_item(input int index);
    return {KIND_CLEAR, 1'b0, 11'h000, 16'(index * ENGINES), 96'h0};
  endfunction

  function automatic logic [127:0] context_item(input int index, input logic [15:0] ttag);
    return {KIND_CONTEXT, 1'b0, 11'h000, 16'(index * ENGINES), ttag, 16'h0000, 32'h0000_0000, 32'h0000_0000};
  endfunction

  // One item, written after the clock edge like the intake's register. An item that finds
  // no room within the wait is reported and dropped.
  task automatic send(input logic [127:0] data, input int cycles = 100000);
    int waited = 0;
    @(negedge clk);
    while (!item_room && waited < cycles) begin
      @(negedge clk);
      waited++;
    end
    check(item_room, $sformatf("room for the item of connection %0d", int'(data[111:96]) / ENGINES));
    if (item_room) begin
      item_write = 1'b1;
      item_data = data;
      @(negedge clk);
      item_write = 1'b0;
    end
  endtask

  task automatic restart();
    reset = 1'b1;
    item_write = 1'b0;
    for (int index = 0; index < 128; index++) begin
      spent[index] = '{0, 0};
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (300) @(negedge clk);
  endtask

  // Entry 0 is the open run, entries 1 and 2 the first two beats of the buffer.
  task automatic set_owners(input int run, input int head, input int second);
    busy_index[0] = 7'(run);
    busy_index[1] = 7'(head);
    busy_index[2] = 7'(second);
    busy_valid = 8'b0000_0111;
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
    fill_stop = 8'h01;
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

    // ITEMS OF WAITING CONNECTIONS MUST NOT STARVE THE RUN
    // The run of RUNNING waits for its next data entry while HEAD and SECOND wait in the
    // buffer. Five parked connections each hold a full data cursor word and two items (10
    // slots). Items of HEAD and SECOND, posted against credits backed by empty cursor words,
    // must go into their cursor words, or they take the last free slots and the entry of
    // RUNNING never lands.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;                 // the run is open, so no start is offered
    restart();

    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    repeat (600) @(negedge clk);
    for (int parked = 0; parked < 5; parked++) begin
      check(data_fills[FIRST_PARKED + parked] == 1, $sformatf("parked connection %0d filled once", parked));
    end

    // the run uses up its last data entry
    @(negedge clk);
    consume_index = 7'(RUNNING);
    cursor_data_empty = 1'b1;
    @(negedge clk);
    cursor_data_empty = 1'b0;
    repeat (4) @(negedge clk);

    wait_credit(HEAD, 0, 1);
    send(data_entry(HEAD, 64'h20_0000, 4096), 600);
    wait_credit(HEAD, 1, 1);
    send(meta_entry(HEAD, 64'h21_0000, 64), 600);
    wait_credit(SECOND, 0, 1);
    send(data_entry(SECOND, 64'h30_0000, 4096), 600);
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'h40_0000, 1024), 2000);
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'h40_0000, "next entry of the run");
    repeat (300) @(negedge clk);
    check(data_fills[HEAD] == 1, "data entry of HEAD filled");
    check(meta_fills[HEAD] == 1, "metadata entry of HEAD filled");
    check(data_fills[SECOND] == 1, "data entry of SECOND filled");
    check(data_fills[RUNNING] == 0, "entry of RUNNING not filled");
    @(negedge clk);
    consume_data = 1'b1;
    @(negedge clk);
    consume_data = 1'b0;
    repeat (8) @(negedge clk);

    // BOTH ITEMS OF THE RUN AFTER RESERVATIONS PAST THE LIMIT
    // HEAD holds a full data cursor word and reserves past the prefetch limit. The run then
    // needs a metadata and a data item against credits backed by its own empty cursor
    // words, and both must find a free slot, although the run can take neither until the
    // data entry has landed.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    for (int item = 0; item < 3; item++) begin
      automatic int waited = 0;
      while (returned[HEAD][0] == spent[HEAD][0] && waited < 600) begin
        @(negedge clk);
        waited++;
      end
      if (returned[HEAD][0] > spent[HEAD][0]) begin
        spent[HEAD][0]++;
        send(data_entry(HEAD, 64'h60_0000 + 64'h1000 * 64'(item), 4096), 600);
      end
    end
    repeat (600) @(negedge clk);
    wait_credit(RUNNING, 1, 1);
    send(meta_entry(RUNNING, 64'h70_0000, 64), 600);
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'h71_0000, 4096), 2000);
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'h71_0000, "data entry of the run behind its metadata entry");

    // THE NEXT ENTRY OF THE RUN WITH THREE SLOTS FREE
    // HEAD takes a reservation past the prefetch limit, which leaves three slots free. The
    // run holds an entry that its lane cannot use up without the next one, so its credit
    // must still come with a reserved slot.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    wait_credit(HEAD, 0, 1);
    send(data_entry(HEAD, 64'hA0_0000, 4096), 600);
    wait_credit(HEAD, 0, 600);
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'hA1_0000, 4096), 600);
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'hA1_0000, "entry of the run");
    consume_data = 1'b1;
    @(negedge clk);
    consume_data = 1'b0;
    wait_credit(RUNNING, 0, 600);

    // CLEARS OF WAITING CONNECTIONS
    // Clears for HEAD and SECOND must wait for their beats, which wait behind the run. The
    // items of the third beat must still be filled, or with the queued clear they take the
    // last free slots.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    clear_allowed = 1'b0;
    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    repeat (600) @(negedge clk);
    send(clear_item(HEAD), 600);
    send(clear_item(SECOND), 600);
    wait_credit(THIRD, 0, 1);
    send(data_entry(THIRD, 64'h80_0000, 4096), 600);
    wait_credit(THIRD, 1, 1);
    send(meta_entry(THIRD, 64'h81_0000, 64), 600);
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'h82_0000, 4096), 2000);
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'h82_0000, "entry of the run behind waiting clears");
    check(clears_done[HEAD] == 0 && clears_done[SECOND] == 0, "no clear while its beats wait");
    clear_allowed = 1'b1;
    repeat (300) @(negedge clk);
    check(clears_done[HEAD] == 1 && clears_done[SECOND] == 1, "both clears done once allowed");
    check(data_fills[THIRD] == 1 && meta_fills[THIRD] == 1, "items of the third beat filled");

    // A FILL'S CURSOR BIT BEHIND PIPELINE EVENTS
    // Events of another row hold the bit of a fill back until the filled connection has
    // started and used up the entry. The bit must not be set after that connection's own
    // event, or its next item is never filled.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    wait_credit(12, 0, 1);
    send(data_entry(12, 64'h90_0000, 512), 600);
    while (!(word_write && word_index == 7'd12)) begin
      @(negedge clk);
    end
    consume_index = 7'd40;
    cursor_data_empty = 1'b1;
    repeat (6) @(negedge clk);
    consume_index = 7'd12;
    @(negedge clk);
    cursor_data_empty = 1'b0;
    consume_index = 7'(RUNNING);
    repeat (300) @(negedge clk);
    wait_credit(12, 0, 600);
    send(data_entry(12, 64'h91_0000, 512), 600);
    repeat (300) @(negedge clk);
    check(data_fills[12] == 2, $sformatf("next item filled after the run used the first (%0d fills)", data_fills[12]));

    // THE STOP
    // A start offered for the head stops a fill of its words, an entry or a context, until
    // the offer is gone. The second beat is filled at once.
    set_owners(RUNNING, 10, 11);
    fill_stop = 8'b0000_0011;
    restart();
    wait_credit(10, 1, 1);
    send(meta_entry(10, 64'h50_0000, 64), 600);
    wait_credit(10, 0, 1);
    send(context_item(10, 16'h4321), 600);
    wait_credit(11, 0, 1);
    send(context_item(11, 16'h1234), 600);
    repeat (300) @(negedge clk);
    check(meta_fills[10] == 0, "no entry fill while the start is offered");
    check(context_fills[10] == 0, "no context fill while the start is offered");
    check(context_fills[11] == 1, "context of the second beat filled");
    fill_stop = 8'b0000_0001;
    repeat (300) @(negedge clk);
    check(meta_fills[10] == 1, "entry fill once the offer is gone");
    check(context_fills[10] == 1, "context fill once the offer is gone");
    check(errors_seen == 0, $sformatf("%0d items without a credit flagged", errors_seen));
    check(returned[10][0] == 2, "credit for the context of the head");

    // FOURTEEN QUEUED CLEARS
    // Clears that wait for their beats take no slot, so the entry of the run still lands
    // behind them.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    clear_allowed = 1'b0;
    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    repeat (600) @(negedge clk);
    for (int index = 40; index < 54; index++) begin
      send(clear_item(index), 600);
    end
    for (int index = 39; index < 55; index++) begin
      clear_probe_index = 7'(index);
      @(negedge clk);
      check(clear_probe_pending == (index >= 40 && index < 54), $sformatf("clear of connection %0d pending: %0d",
                                                                         index, clear_probe_pending));
    end
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'hB0_0000, 4096), 2000);
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'hB0_0000, "entry of the run behind fourteen clears");
    clear_allowed = 1'b1;
    repeat (600) @(negedge clk);
    for (int index = 40; index < 54; index++) begin
      check(clears_done[index] == 1, $sformatf("queued clear of connection %0d done", index));
      clear_probe_index = 7'(index);
      @(negedge clk);
      check(!clear_probe_pending, $sformatf("clear of connection %0d no longer pending", index));
    end

    // AN ITEM WITH A RESERVED SLOT AND NO FREE ROOM
    // HEAD reserves past the prefetch limit, and the run's next credit comes with a reserved
    // slot. A metadata item of the run then takes a free slot, so the data entry finds no
    // room but must be let in on its reservation.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    for (int parked = 0; parked < 5; parked++) begin
      for (int item = 0; item < 3; item++) begin
        wait_credit(FIRST_PARKED + parked, 0, 600);
        send(data_entry(FIRST_PARKED + parked, 64'h10_0000 * 64'(parked + 1) + 64'h1000 * 64'(item), 512), 600);
      end
    end
    wait_credit(HEAD, 0, 1);
    send(data_entry(HEAD, 64'hC0_0000, 4096), 600);
    wait_credit(HEAD, 0, 600);
    wait_credit(RUNNING, 0, 1);
    send(data_entry(RUNNING, 64'hC1_0000, 4096), 600);
    repeat (8) @(negedge clk);
    consume_data = 1'b1;
    @(negedge clk);
    consume_data = 1'b0;
    wait_credit(RUNNING, 0, 600);
    wait_credit(RUNNING, 1, 1);
    send(meta_entry(RUNNING, 64'hC2_0000, 64), 600);
    queued_data[0] = 32'(data_entry(RUNNING, 64'hC3_0000, 4096) >> 96);
    repeat (8) @(negedge clk);
    check(!item_room, "no room for an unreserved item");
    check(queued_reserved[0], "reserved slot of the queued entry");
    item_write = 1'b1;
    item_data = data_entry(RUNNING, 64'hC3_0000, 4096);
    @(negedge clk);
    item_write = 1'b0;
    queued_data[0] = '0;
    repeat (8) @(negedge clk);
    expect_item(1'b1, 64'hC3_0000, "entry let in on its reservation");
    check(errors_seen == 0, $sformatf("%0d items without a credit flagged", errors_seen));

    // ITEMS OF A FATAL CONNECTION
    // A parked connection turns fatal: its held items are dropped and it gets no credit
    // until its clear.
    set_owners(RUNNING, HEAD, SECOND);
    fill_stop = 8'b0000_0001;
    restart();
    for (int item = 0; item < 3; item++) begin
      wait_credit(FIRST_PARKED, 0, 600);
      send(data_entry(FIRST_PARKED, 64'hD0_0000 + 64'h1000 * 64'(item), 512), 600);
    end
    repeat (600) @(negedge clk);
    lookup_index = 7'(FIRST_PARKED);
    repeat (4) @(negedge clk);
    expect_item(1'b1, 64'hD0_1000, "held item before the connection turns fatal");
    fatal_valid = 1'b1;
    fatal_index = 7'(FIRST_PARKED);
    @(negedge clk);
    fatal_valid = 1'b0;
    repeat (600) @(negedge clk);
    expect_item(1'b0, '0, "held items dropped");
    check(returned[FIRST_PARKED][0] == spent[FIRST_PARKED][0], "no credit for a fatal connection");
    check(!holding, "no item held");
    lookup_index = 7'(RUNNING);
    send(clear_item(FIRST_PARKED), 600);
    repeat (300) @(negedge clk);
    check(clears_done[FIRST_PARKED] == 1, "clear of the fatal connection done");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

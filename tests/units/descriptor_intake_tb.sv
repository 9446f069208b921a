// Unit testbench for the descriptor intake with models of the landing buffers and return sources.
module descriptor_intake_tb #(
  parameter int ENGINES = 4,
  parameter int SEED = 1
);

  localparam int USER_W = $clog2(128 * ENGINES);
  localparam int CONNECTIONS = 128 * ENGINES;
  localparam int LANDING = 4;
  localparam int SLOTS = 64;
  localparam int MAX_ERRORS_SHOWN = 20;

  // ACTIONS
  localparam int STEER = 0;
  localparam int DROP_FORMAT = 1;
  localparam int DROP_LOCKED = 2;
  localparam int DROP_WITH_CREDIT = 3;

  // PHASES
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_RANDOM = 1;
  localparam int PHASE_FREE_FLOW = 2;
  localparam int PHASE_RETURNS = 3;
  localparam int PHASE_ONE_ENGINE = 4;
  localparam int PHASE_DRAIN = 5;

  logic                    clk = 1'b0;
  logic                    reset;
  logic                    ports_enable;
  logic [ENGINES-1:0]      engine_bist_lock;
  logic                    desc_valid;
  logic                    desc_ready;
  logic [127:0]            desc_data;
  logic                    desc_credit_valid;
  logic                    desc_credit_ready;
  logic [USER_W-1:0]       desc_credit_conn;
  logic [2:0]              desc_credit_kind;
  logic [127:0]            item_data;
  logic [ENGINES-1:0]      item_write;
  logic [ENGINES-1:0]      item_room;
  logic [ENGINES-1:0]      item_last_room = '0;
  logic [ENGINES-1:0]      item_pending;
  logic [1:0][31:0]        queued_data;
  logic [1:0]              queued_valid;
  logic [ENGINES-1:0][1:0] queued_reserved = '0;
  logic [ENGINES-1:0]      credit_valid;
  logic [ENGINES-1:0][6:0] credit_index;
  logic [ENGINES-1:0][2:0] credit_kind;
  logic [ENGINES-1:0]      credit_taken;
  logic                    descriptor_format_error;
  logic                    descriptor_bist_drop;

  always #5 clk = ~clk;

  descriptor_intake #(.ENGINES(ENGINES)) dut (.*);

  // MODEL STATE
  logic [127:0] expected_items [ENGINES][SLOTS];
  int           expected_cycles [ENGINES][SLOTS];
  int           item_head [ENGINES];
  int           item_count [ENGINES];
  int           landing_count [ENGINES];

  logic [9:0]   send_events [ENGINES][SLOTS];          // index and kind
  int           send_head [ENGINES];
  int           send_count [ENGINES];
  logic [9:0]   expected_events [ENGINES][SLOTS];
  int           event_head [ENGINES];
  int           event_count [ENGINES];
  int           events_out [ENGINES];
  logic [USER_W+2:0] own_expected [$];                 // conn and kind

  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           phase = PHASE_IDLE;
  int           format_errors_expected = 0;
  int           format_errors_seen = 0;
  int           bist_drops_expected = 0;
  int           bist_drops_seen = 0;
  int           accepted_in_phase = 0;
  int           credits_out_in_phase = 0;
  int           drain_percent = 50;
  int           credit_ready_percent = 100;
  int           event_percent = 0;
  int           own_credits_sent = 0;
  int           port_stalls = 0;
  int           credit_stalls = 0;
  logic         descriptors_good_only = 1'b0;
  logic [ENGINES-1:0] pending_before = '0;
  logic         credit_stalled = 1'b0;
  logic [USER_W+2:0] credit_stalled_value;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_ERRORS_SHOWN) begin
        $display("FAIL cycle %0d phase %0d: %s", cycle, phase, what);
      end
    end
  endtask

  // REFERENCE CHECKS
  function automatic int classify(input logic [127:0] descriptor);
    logic [3:0]  kind;
    logic [15:0] conn;
    logic [31:0] length;
    int          engine;
    kind = descriptor[127:124];
    conn = descriptor[111:96];
    length = descriptor[95:64];
    if (kind > 4'd3 || int'(conn) >= CONNECTIONS) begin
      return DROP_FORMAT;
    end
    engine = int'(conn) % ENGINES;
    if (engine_bist_lock[engine]) begin
      return DROP_LOCKED;
    end
    if (kind == 4'd0 && (length < 16 || length > 32'h0010_0000)) begin
      return DROP_WITH_CREDIT;
    end
    if (kind == 4'd1 && (length < 8 || length > 32'h0010_0000 || length % 8 != 0
                         || descriptor[2:0] != 3'd0)) begin
      return DROP_WITH_CREDIT;
    end
    return STEER;
  endfunction

  function automatic logic [127:0] random_descriptor(input bit good_only);
    logic [127:0] descriptor;
    int           choice;
    int           engine;
    int           index;
    logic [31:0]  length;
    logic [63:0]  address;
    logic [3:0]   kind;
    for (int i = 0; i < 4; i++) begin
      descriptor[32*i+:32] = $urandom;
    end
    descriptor[122:112] = '0;
    engine = $urandom_range(ENGINES - 1);
    index = $urandom_range(127);
    choice = good_only ? $urandom_range(64) : $urandom_range(99);
    address = {$urandom, $urandom};
    // Malformed entries use indexes below 64, engine events 64 and above.
    if (choice >= 65 && choice < 85) begin
      index = $urandom_range(63);
    end
    if (choice < 30) begin
      kind = 4'd0;
      case ($urandom_range(3))
        0: length = 32'd16;
        1: length = 32'h0010_0000;
        default: length = $urandom_range(32'h0010_0000, 16);
      endcase
    end else if (choice < 50) begin
      kind = 4'd1;
      length = $urandom_range(3) == 0 ? 32'h0010_0000 : 32'($urandom_range(32'h0002_0000, 1)) * 8;
      address[2:0] = 3'd0;
    end else if (choice < 60) begin
      kind = 4'd2;
      length = $urandom;
    end else if (choice < 65) begin
      kind = 4'd3;
      length = $urandom;
    end else if (choice < 75) begin
      kind = 4'd0;
      case ($urandom_range(3))
        0: length = 32'd15;
        1: length = 32'h0010_0001;
        2: length = $urandom_range(15);
        default: length = 32'h8000_0000 | $urandom;
      endcase
    end else if (choice < 85) begin
      kind = 4'd1;
      case ($urandom_range(4))
        0: length = 32'd0;
        1: length = 32'h0010_0008;
        2: length = 32'd8 * $urandom_range(1000, 1) + $urandom_range(7, 1);
        3: length = 32'd4;
        default: begin
          length = 32'd64;
          address[2:0] = 3'($urandom_range(7, 1));
        end
      endcase
    end else if (choice < 92) begin
      kind = 4'($urandom_range(15, 4));
      length = $urandom;
    end else begin
      kind = 4'($urandom_range(3));
      length = 32'd64;
      address[2:0] = 3'd0;
    end
    descriptor[127:124] = kind;
    descriptor[111:96] = 16'(index * ENGINES + engine);
    if (choice >= 92) begin
      descriptor[111:96] = 16'($urandom_range(65535, CONNECTIONS));
    end
    if (kind <= 4'd1 || choice >= 92) begin
      descriptor[95:64] = length;
      descriptor[63:0] = address;
    end
    return descriptor;
  endfunction

  // DRIVERS
  task automatic drive_inputs(input int send_percent);
    for (int e = 0; e < ENGINES; e++) begin
      item_room[e] = LANDING - landing_count[e] >= 2;
      if (send_count[e] < SLOTS && $urandom_range(99) < event_percent) begin
        send_events[e][(send_head[e] + send_count[e]) % SLOTS] = {7'($urandom_range(127, 64)), 3'($urandom_range(4))};
        send_count[e]++;
      end
      credit_valid[e] = send_count[e] != 0;
      credit_index[e] = send_events[e][send_head[e]][9:3];
      credit_kind[e] = send_events[e][send_head[e]][2:0];
    end
    desc_credit_ready = $urandom_range(99) < credit_ready_percent;
    if (desc_valid && !desc_ready) begin
      return;
    end
    desc_valid = 1'b0;
    if (send_percent > 0 && $urandom_range(99) < send_percent) begin
      desc_data = random_descriptor(descriptors_good_only);
      desc_valid = 1'b1;
    end
  endtask

  // CYCLE CHECKS
  task automatic observe_cycle();
    int          engine;
    int          index;
    int          action;
    logic [9:0]  event_value;

    if (!ports_enable || reset) begin
      check(!desc_ready, "desc_ready while the port is disabled");
    end
    if (phase == PHASE_FREE_FLOW) begin
      check(desc_ready, "desc_ready low in free flow");
    end
    if (ports_enable && !reset && !desc_ready) begin
      port_stalls++;
    end
    if (desc_credit_valid && !desc_credit_ready) begin
      credit_stalls++;
    end
    check($onehot0(item_write), "item written to two engines");
    check((item_write & ~pending_before) == '0, "item_write without item_pending a cycle before");
    pending_before = item_pending;

    // Items written to the landing buffers
    for (int e = 0; e < ENGINES; e++) begin
      if (item_write[e]) begin
        check(landing_count[e] < LANDING || item_data[127:124] == 4'd3, $sformatf("landing buffer %0d overflow", e));
        if (item_count[e] == 0) begin
          check(1'b0, $sformatf("unexpected item for engine %0d", e));
        end else begin
          check(item_data == expected_items[e][item_head[e]], $sformatf("item data differs at engine %0d", e));
          if (phase == PHASE_FREE_FLOW) begin
            check(cycle - expected_cycles[e][item_head[e]] == 2, "desc port to item_write is not two cycles");
          end
          item_head[e] = (item_head[e] + 1) % SLOTS;
          item_count[e]--;
        end
      end
    end

    // Descriptors accepted
    if (desc_valid && desc_ready) begin
      accepted_in_phase++;
      action = classify(desc_data);
      engine = int'(desc_data[111:96]) % ENGINES;
      case (action)
        STEER: begin
          check(item_count[engine] < SLOTS, "too many items in flight");
          expected_items[engine][(item_head[engine] + item_count[engine]) % SLOTS] = desc_data;
          expected_cycles[engine][(item_head[engine] + item_count[engine]) % SLOTS] = cycle;
          item_count[engine]++;
        end
        DROP_FORMAT: begin
          format_errors_expected++;
        end
        DROP_LOCKED: begin
          bist_drops_expected++;
        end
        default: begin
          format_errors_expected++;
          own_expected.push_back({desc_data[96+:USER_W], 2'b00, desc_data[124]});
        end
      endcase
    end
    if (descriptor_format_error) begin
      format_errors_seen++;
    end
    if (descriptor_bist_drop) begin
      bist_drops_seen++;
    end

    // Engine returns taken by the intake
    for (int e = 0; e < ENGINES; e++) begin
      if (credit_valid[e] && credit_taken[e]) begin
        check(event_count[e] < SLOTS, "too many events in flight");
        expected_events[e][(event_head[e] + event_count[e]) % SLOTS] = send_events[e][send_head[e]];
        event_count[e]++;
        send_head[e] = (send_head[e] + 1) % SLOTS;
        send_count[e]--;
      end
    end

    // Credit port: held while stalled, then matched against its source
    if (credit_stalled) begin
      check(desc_credit_valid && {desc_credit_conn, desc_credit_kind} == credit_stalled_value,
            "credit output changed while stalled");
    end
    credit_stalled = desc_credit_valid & ~desc_credit_ready;
    credit_stalled_value = {desc_credit_conn, desc_credit_kind};
    if (desc_credit_valid && desc_credit_ready) begin
      credits_out_in_phase++;
      engine = int'(desc_credit_conn) % ENGINES;
      index = int'(desc_credit_conn) / ENGINES;
      if (index < 64) begin
        own_credits_sent++;
        if (own_expected.size() == 0) begin
          check(1'b0, "unexpected intake credit");
        end else begin
          check(own_expected.pop_front() == {desc_credit_conn, desc_credit_kind}, "intake credit differs");
        end
      end else if (event_count[engine] == 0) begin
        check(1'b0, $sformatf("unexpected event from engine %0d", engine));
      end else begin
        event_value = expected_events[engine][event_head[engine]];
        check(event_value == {7'(index), desc_credit_kind}, $sformatf("event from engine %0d differs", engine));
        event_head[engine] = (event_head[engine] + 1) % SLOTS;
        event_count[engine]--;
        events_out[engine]++;
      end
    end

    // Landing buffers drain
    for (int e = 0; e < ENGINES; e++) begin
      if (landing_count[e] > 0 && $urandom_range(99) < drain_percent) begin
        landing_count[e]--;
      end
      // a clear takes no landing place
      if (item_write[e] && item_data[127:124] != 4'd3) begin
        landing_count[e]++;
      end
    end
  endtask

  task automatic clear_models();
    for (int e = 0; e < ENGINES; e++) begin
      item_head[e] = 0;
      item_count[e] = 0;
      landing_count[e] = 0;
      send_head[e] = 0;
      send_count[e] = 0;
      event_head[e] = 0;
      event_count[e] = 0;
    end
    own_expected.delete();
    credit_stalled = 1'b0;
    desc_valid = 1'b0;
  endtask

  task automatic run_cycles(input int count, input int send_percent);
    repeat (count) begin
      @(posedge clk);
      #1;
      cycle++;
      drive_inputs(send_percent);
      @(negedge clk);
      observe_cycle();
    end
  endtask

  function automatic bit models_empty();
    for (int e = 0; e < ENGINES; e++) begin
      if (item_count[e] != 0 || event_count[e] != 0 || send_count[e] != 0) begin
        return 1'b0;
      end
    end
    return own_expected.size() == 0;
  endfunction

  task automatic drain();
    phase = PHASE_DRAIN;
    event_percent = 0;
    drain_percent = 100;
    credit_ready_percent = 100;
    for (int i = 0; i < 2000 && !models_empty(); i++) begin
      run_cycles(1, 0);
    end
    run_cycles(10, 0);
    for (int e = 0; e < ENGINES; e++) begin
      check(item_count[e] == 0, $sformatf("items lost for engine %0d", e));
      check(event_count[e] == 0 && send_count[e] == 0, $sformatf("events lost for engine %0d", e));
    end
    check(own_expected.size() == 0, "intake credits lost");
    check(format_errors_seen == format_errors_expected, "descriptor_format_error count differs");
    check(bist_drops_seen == bist_drops_expected, "descriptor_bist_drop count differs");
  endtask

  int minimum_events;

  initial begin
    void'($urandom(SEED));
    reset = 1'b1;
    ports_enable = 1'b0;
    engine_bist_lock = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_credit_ready = 1'b1;
    item_room = '0;
    credit_valid = '0;
    credit_index = '0;
    credit_kind = '0;
    clear_models();

    // Reset and sweep: the port stays closed
    run_cycles(4, 0);
    reset = 1'b0;
    run_cycles(20, 100);

    // Every descriptor kind with backpressure everywhere
    ports_enable = 1'b1;
    phase = PHASE_RANDOM;
    drain_percent = 30;
    credit_ready_percent = 60;
    event_percent = 10;
    run_cycles(4000, 80);
    drain();

    // Good descriptors at full rate reach the engines two cycles later
    phase = PHASE_FREE_FLOW;
    descriptors_good_only = 1'b1;
    accepted_in_phase = 0;
    run_cycles(1000, 100);
    check(accepted_in_phase == 1000, "free flow below one descriptor a cycle");
    descriptors_good_only = 1'b0;
    drain();

    // Every engine returns at once: each gets its share
    phase = PHASE_RETURNS;
    event_percent = 100;
    for (int e = 0; e < ENGINES; e++) begin
      events_out[e] = 0;
    end
    credits_out_in_phase = 0;
    run_cycles(1000, 0);
    check(credits_out_in_phase >= 990, "credit port below one return a cycle");
    minimum_events = 1000;
    for (int e = 0; e < ENGINES; e++) begin
      if (events_out[e] < minimum_events) begin
        minimum_events = events_out[e];
      end
    end
    check(minimum_events >= 990 / ENGINES - 2, $sformatf("unfair merge (%0d)", minimum_events));
    drain();

    // Malformed entries and engine returns compete for the port
    phase = PHASE_RANDOM;
    event_percent = 60;
    credit_ready_percent = 50;
    run_cycles(2000, 100);
    check(own_credits_sent > 100, "too few intake credits exercised");
    drain();

    // One engine alone returns an event every cycle
    phase = PHASE_ONE_ENGINE;
    credits_out_in_phase = 0;
    for (int i = 0; i < 500; i++) begin
      @(posedge clk);
      #1;
      cycle++;
      drive_inputs(0);
      if (send_count[0] < SLOTS) begin
        send_events[0][(send_head[0] + send_count[0]) % SLOTS] = {7'($urandom_range(127, 64)), 3'($urandom_range(4))};
        send_count[0]++;
      end
      credit_valid[0] = 1'b1;
      credit_index[0] = send_events[0][send_head[0]][9:3];
      credit_kind[0] = send_events[0][send_head[0]][2:0];
      @(negedge clk);
      observe_cycle();
    end
    check(credits_out_in_phase >= 495, "one engine cannot return an event every cycle");
    drain();

    // Locked engine: its descriptors are dropped without credit
    engine_bist_lock = ENGINES'(2);
    phase = PHASE_RANDOM;
    event_percent = 20;
    credit_ready_percent = 80;
    bist_drops_expected = 0;
    bist_drops_seen = 0;
    run_cycles(1000, 90);
    drain();
    check(bist_drops_seen > 20, "too few locked drops exercised");

    // Reset in mid-traffic, then a descriptor in the first ready cycle
    engine_bist_lock = '0;
    phase = PHASE_RANDOM;
    event_percent = 30;
    run_cycles(300, 90);
    reset = 1'b1;
    ports_enable = 1'b0;
    phase = PHASE_IDLE;
    clear_models();
    event_percent = 0;
    drain_percent = 100;
    run_cycles(1, 0);
    clear_models();
    run_cycles(3, 0);
    check(!desc_credit_valid && item_write == '0 && item_pending == '0 && credit_taken == '0,
          "outputs active in reset");
    format_errors_expected = 0;
    format_errors_seen = 0;
    bist_drops_expected = 0;
    bist_drops_seen = 0;
    reset = 1'b0;
    run_cycles(4, 100);
    ports_enable = 1'b1;
    run_cycles(1, 100);
    phase = PHASE_RANDOM;
    event_percent = 20;
    drain_percent = 40;
    run_cycles(500, 100);
    drain();

    check(port_stalls > 0 && credit_stalls > 0, "backpressure never reached the ports");
    $display("intake credits returned: %0d, desc_ready low %0d cycles, credit port stalled %0d cycles",
             own_credits_sent, port_stalls, credit_stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

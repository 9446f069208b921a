// Unit testbench for the dispatcher with a model of each engine's ingress buffer.
module dispatcher_tb #(
  parameter int ENGINES = 4,
  parameter int SEED = 1
);

  localparam int USER_W = $clog2(128 * ENGINES);
  localparam int CONNECTIONS = 128 * ENGINES;
  localparam int DEPTH = 4;
  localparam int MAX_ERRORS_SHOWN = 20;

  // PHASES
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CONTRACT = 1;
  localparam int PHASE_BUSY_ENGINE = 2;
  localparam int PHASE_RATE = 3;
  localparam int PHASE_VIOLATION = 4;
  localparam int PHASE_DRAIN = 5;

  logic                    clk = 1'b0;
  logic                    reset;
  logic                    s_axis_tvalid;
  logic                    s_axis_tready;
  logic [511:0]            s_axis_tdata;
  logic [63:0]             s_axis_tkeep;
  logic                    s_axis_tlast;
  logic [USER_W-1:0]       s_axis_tuser;
  logic [ENGINES-1:0]      s_axis_engine_ready;
  logic                    ports_enable;
  logic [ENGINES-1:0]      engine_hold;
  logic [511:0]            beat_data;
  logic [6:0]              beat_bytes;
  logic                    beat_last;
  logic [6:0]              beat_index;
  logic [ENGINES-1:0]      beat_write;
  logic [ENGINES-1:0][2:0] ingress_free;
  logic [ENGINES-1:0]      beat_arriving;
  logic [ENGINES-1:0]      beat_pending;
  logic                    dropped_beat;

  always #5 clk = ~clk;

  dispatcher #(.ENGINES(ENGINES)) dut (.*);

  // SCOREBOARD
  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic [6:0]   index;
  } beat_record_t;

  localparam int SLOTS = 8;

  // Beats accepted and not yet written, as a ring per engine
  beat_record_t expected_beats [ENGINES][SLOTS];
  int           accept_cycles [ENGINES][SLOTS];
  int           expected_head [ENGINES];
  int           expected_count [ENGINES];
  int           occupancy [ENGINES];
  int           pop_timer [ENGINES];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           phase = PHASE_IDLE;
  int           dropped_sent = 0;
  int           dropped_seen = 0;
  int           accepted_in_phase = 0;
  int           other_engine_beats = 0;
  int           stalled_cycles = 0;
  int           next_engine = 0;
  int           hold_engine;
  logic         dropped_expected = 1'b0;
  logic [ENGINES-1:0] hold_seen = '0;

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

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i+:32] = $urandom;
    end
    return value;
  endfunction

  // OFFLOAD MODEL
  // Picks a new beat unless one is still waiting for s_axis_tready.
  task automatic offer_beat(input int send_percent, input bit keep_contract);
    int candidates [$];
    int engine;
    int bytes;
    if (s_axis_tvalid && !s_axis_tready) begin
      return;
    end
    s_axis_tvalid = 1'b0;
    if ($urandom_range(99) >= send_percent) begin
      return;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!keep_contract || s_axis_engine_ready[e]) begin
        candidates.push_back(e);
      end
    end
    s_axis_tdata = random_data();
    s_axis_tlast = $urandom_range(3) == 0;
    bytes = s_axis_tlast ? $urandom_range(64, 1) : 64;
    s_axis_tkeep = bytes == 64 ? '1 : (64'd1 << bytes) - 64'd1;
    if (CONNECTIONS < 2 ** USER_W && phase != PHASE_RATE && $urandom_range(15) == 0) begin
      s_axis_tuser = USER_W'($urandom_range(2 ** USER_W - 1, CONNECTIONS));
      s_axis_tvalid = 1'b1;
      return;
    end
    if (candidates.size() == 0) begin
      return;
    end
    if (phase == PHASE_RATE) begin
      engine = -1;
      for (int i = 0; i < ENGINES; i++) begin
        if (engine < 0 && (keep_contract == 1'b0 || s_axis_engine_ready[(next_engine + i) % ENGINES])) begin
          engine = (next_engine + i) % ENGINES;
        end
      end
      if (engine < 0) begin
        return;
      end
      next_engine = (engine + 1) % ENGINES;
    end else begin
      engine = candidates[$urandom_range(candidates.size() - 1)];
    end
    s_axis_tuser = USER_W'($urandom_range(127) * ENGINES + engine);
    s_axis_tvalid = 1'b1;
  endtask

  // ENGINE MODEL
  function automatic bit engine_pops(input int e);
    case (phase)
      PHASE_RATE: begin
        return pop_timer[e] == 0;
      end
      PHASE_BUSY_ENGINE: begin
        return e != 0 && $urandom_range(3) == 0;
      end
      PHASE_VIOLATION: begin
        return $urandom_range(7) == 0;
      end
      PHASE_DRAIN: begin
        return 1'b1;
      end
      default: begin
        return $urandom_range(3) == 0;
      end
    endcase
  endfunction

  // CYCLE CHECKS
  task automatic observe_cycle();
    logic                  accept;
    logic                  in_range;
    int                    engine;
    logic [ENGINES-1:0]    arriving_expected;
    beat_record_t          record;
    beat_record_t          written;

    accept = s_axis_tvalid & s_axis_tready;
    in_range = 32'(s_axis_tuser) < CONNECTIONS;
    engine = int'(s_axis_tuser) % ENGINES;
    arriving_expected = '0;
    if (accept && in_range) begin
      arriving_expected[engine] = 1'b1;
    end

    // A reset edge also clears the pulse of a beat dropped just before it
    if (reset && dropped_expected) begin
      dropped_sent--;
      dropped_expected = 1'b0;
    end

    check(beat_arriving == arriving_expected, "beat_arriving differs from the accepted beat");
    check(dropped_beat == dropped_expected, "dropped_beat pulse missing or extra");
    check((beat_write & ~beat_pending) == '0, "beat_write outside beat_pending");
    check($onehot0(beat_pending), "more than one beat pending");

    if (!ports_enable) begin
      check(!s_axis_tready && s_axis_engine_ready == '0, "ready while the ports are disabled");
    end
    if (phase == PHASE_CONTRACT || phase == PHASE_BUSY_ENGINE || phase == PHASE_RATE) begin
      check(s_axis_tready, "s_axis_tready low while the contract is kept");
    end
    if (phase == PHASE_VIOLATION && !s_axis_tready) begin
      stalled_cycles++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (hold_seen[e]) begin
        check(!s_axis_engine_ready[e], "engine ready while held");
      end
    end

    // Beats written into the engine buffers
    for (int e = 0; e < ENGINES; e++) begin
      if (beat_write[e]) begin
        check(occupancy[e] < DEPTH, $sformatf("ingress buffer %0d overflow", e));
        if (expected_count[e] == 0) begin
          check(1'b0, $sformatf("unexpected beat written to engine %0d", e));
        end else begin
          record = expected_beats[e][expected_head[e]];
          written = '{data: beat_data, bytes: beat_bytes, last: beat_last, index: beat_index};
          check(written == record, $sformatf("beat fields differ at engine %0d: bytes %0d/%0d last %b/%b index %0d/%0d",
                                             e, beat_bytes, record.bytes, beat_last, record.last,
                                             beat_index, record.index));
          if (phase != PHASE_VIOLATION && phase != PHASE_DRAIN) begin
            check(cycle - accept_cycles[e][expected_head[e]] == 1, "port to beat_write is not one cycle");
          end
          expected_head[e] = (expected_head[e] + 1) % SLOTS;
          expected_count[e]--;
        end
      end
    end

    // Beats accepted at the port
    dropped_expected = accept & ~in_range;
    if (accept && !in_range) begin
      dropped_sent++;
    end
    if (accept && in_range) begin
      record.data = s_axis_tdata;
      record.bytes = 7'($countones(s_axis_tkeep));
      record.last = s_axis_tlast;
      record.index = 7'(int'(s_axis_tuser) / ENGINES);
      check(expected_count[engine] < SLOTS, "too many beats in flight");
      expected_beats[engine][(expected_head[engine] + expected_count[engine]) % SLOTS] = record;
      accept_cycles[engine][(expected_head[engine] + expected_count[engine]) % SLOTS] = cycle;
      expected_count[engine]++;
      accepted_in_phase++;
      if (engine != 0) begin
        other_engine_beats++;
      end
    end
    if (dropped_beat) begin
      dropped_seen++;
    end

    // Engine buffer state for the next cycle
    for (int e = 0; e < ENGINES; e++) begin
      if (occupancy[e] > 0 && engine_pops(e)) begin
        occupancy[e]--;
        pop_timer[e] = 3;
      end else if (pop_timer[e] > 0) begin
        pop_timer[e]--;
      end
      if (beat_write[e]) begin
        occupancy[e]++;
      end
    end
  endtask

  task automatic clear_models();
    for (int e = 0; e < ENGINES; e++) begin
      expected_head[e] = 0;
      expected_count[e] = 0;
      occupancy[e] = 0;
      pop_timer[e] = 0;
    end
    dropped_expected = 1'b0;
  endtask

  // One clock cycle: drive after the edge, check before the next one.
  task automatic run_cycles(input int count, input int send_percent, input bit keep_contract,
                            input bit change_holds);
    repeat (count) begin
      @(posedge clk);
      hold_seen = engine_hold;
      #1;
      cycle++;
      for (int e = 0; e < ENGINES; e++) begin
        ingress_free[e] = 3'(DEPTH - occupancy[e]);
      end
      if (change_holds && $urandom_range(31) == 0) begin
        hold_engine = $urandom_range(ENGINES - 1);
        engine_hold[hold_engine] = ~engine_hold[hold_engine];
      end
      offer_beat(send_percent, keep_contract);
      @(negedge clk);
      observe_cycle();
    end
  endtask

  task automatic drain();
    engine_hold = '0;
    phase = PHASE_DRAIN;
    run_cycles(20, 0, 1'b1, 1'b0);
    for (int e = 0; e < ENGINES; e++) begin
      check(expected_count[e] == 0, $sformatf("beats lost for engine %0d", e));
      check(occupancy[e] == 0, "ingress buffer not drained");
    end
  endtask

  initial begin
    void'($urandom(SEED));
    reset = 1'b1;
    ports_enable = 1'b0;
    engine_hold = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    clear_models();
    for (int e = 0; e < ENGINES; e++) begin
      ingress_free[e] = 3'(DEPTH);
    end

    // Reset and sweep: nothing is ready
    run_cycles(4, 0, 1'b1, 1'b0);
    reset = 1'b0;
    run_cycles(16, 0, 1'b1, 1'b0);

    // Contract traffic with random holds, then a beat in the first enabled cycle
    ports_enable = 1'b1;
    phase = PHASE_CONTRACT;
    run_cycles(3000, 90, 1'b1, 1'b1);
    drain();

    // One engine stops draining; the others keep flowing
    phase = PHASE_BUSY_ENGINE;
    other_engine_beats = 0;
    run_cycles(400, 100, 1'b1, 1'b0);
    check(other_engine_beats > 60 * (ENGINES - 1), $sformatf("busy engine stalled the others (%0d beats)", other_engine_beats));
    drain();

    // Sustained rate with every engine draining a beat every four cycles
    phase = PHASE_RATE;
    run_cycles(50, 100, 1'b1, 1'b0);
    accepted_in_phase = 0;
    run_cycles(1000, 100, 1'b1, 1'b0);
    $display("rate: %0d beats in 1000 cycles", accepted_in_phase);
    check(accepted_in_phase >= (ENGINES >= 4 ? 970 : 970 * ENGINES / 4), "stream rate below the engines' rate");
    drain();

    // Offload ignores the engine readies: s_axis_tready stalls, nothing is lost
    phase = PHASE_VIOLATION;
    stalled_cycles = 0;
    run_cycles(1500, 100, 1'b0, 1'b0);
    check(stalled_cycles > 0, "s_axis_tready never dropped against the contract");
    run_cycles(1, 0, 1'b0, 1'b0);
    drain();

    // Reset in mid-traffic, then a beat in the first enabled cycle
    phase = PHASE_CONTRACT;
    run_cycles(100, 100, 1'b1, 1'b0);
    reset = 1'b1;
    ports_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    phase = PHASE_IDLE;
    run_cycles(1, 0, 1'b1, 1'b0);
    clear_models();
    run_cycles(3, 0, 1'b1, 1'b0);
    check(beat_write == '0 && beat_pending == '0, "beats left after reset");
    reset = 1'b0;
    run_cycles(5, 0, 1'b1, 1'b0);
    ports_enable = 1'b1;
    run_cycles(1, 0, 1'b1, 1'b0);
    phase = PHASE_CONTRACT;
    run_cycles(200, 100, 1'b1, 1'b1);
    drain();

    check(dropped_sent == dropped_seen, "dropped_beat count differs");
    $display("dropped beats: %0d sent, %0d seen", dropped_sent, dropped_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

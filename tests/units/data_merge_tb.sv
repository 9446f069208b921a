// Unit test of the data merge behind real packers: W occupancy, AXI rules, latency and response routing.
module data_merge_tb;

  parameter int ENGINES = 4;
  localparam int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int WINDOW_START = 300;
  localparam int WINDOW_CYCLES = 3000;
  localparam int RANDOM_CYCLES = 12000;

  localparam int PHASE_THROUGHPUT = 0;
  localparam int PHASE_LATENCY = 1;
  localparam int PHASE_RANDOM = 2;
  localparam int PHASE_DRAIN = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  // ENGINE SIDE
  logic [ENGINES-1:0]            lane_valid = '0;
  logic [ENGINES-1:0][6:0]       lane_connection = '0;
  logic [ENGINES-1:0][127:0]     lane_data = '0;
  logic [ENGINES-1:0][1:0]       run_valid = '0;
  logic [ENGINES-1:0][1:0][63:0] run_address = '0;
  logic [ENGINES-1:0][1:0][3:0]  run_first = '0;
  logic [ENGINES-1:0][1:0][4:0]  run_count = '0;
  logic [ENGINES-1:0][1:0]       run_close = '0;
  logic [ENGINES-1:0]            packer_ready;
  logic [ENGINES-1:0]            flush_request = '0;
  logic [ENGINES-1:0]            burst_valid;
  logic [ENGINES-1:0][63:0]      burst_address;
  logic [ENGINES-1:0][7:0]       burst_length;
  logic [ENGINES-1:0][511:0]     beat_data;
  logic [ENGINES-1:0][63:0]      beat_strobe;
  logic [ENGINES-1:0]            burst_start;
  logic [ENGINES-1:0]            beat_pop;
  logic [ENGINES-1:0]            line_pushed;
  logic [ENGINES-1:0]            flush_done;
  logic [ENGINES-1:0]            packer_busy;
  logic [ENGINES-1:0]            write_response;
  logic [ENGINES-1:0]            write_response_error;

  // WRITE MASTER
  logic            m_data_awvalid;
  logic            m_data_awready = 1'b1;
  logic [63:0]     m_data_awaddr;
  logic [7:0]      m_data_awlen;
  logic [ID_W-1:0] m_data_awid;
  logic            m_data_wvalid;
  logic            m_data_wready = 1'b1;
  logic [511:0]    m_data_wdata;
  logic [63:0]     m_data_wstrb;
  logic            m_data_wlast;
  logic            m_data_bvalid = 1'b0;
  logic            m_data_bready;
  logic [ID_W-1:0] m_data_bid = '0;
  logic [1:0]      m_data_bresp = '0;
  logic            merge_busy;

  for (genvar e = 0; e < ENGINES; e++) begin : g_packer
    packer u_packer (
      .clk(clk),
      .reset(reset),
      .test_enable(1'b0),
      .lane_valid(lane_valid[e]),
      .lane_connection(lane_connection[e]),
      .lane_parity(1'b0),
      .lane_data(lane_data[e]),
      .run_valid(run_valid[e]),
      .run_address(run_address[e]),
      .run_first(run_first[e]),
      .run_count(run_count[e]),
      .run_close(run_close[e]),
      .packer_ready(packer_ready[e]),
      .flush_request(flush_request[e]),
      .burst_valid(burst_valid[e]),
      .burst_tag(),
      .burst_address(burst_address[e]),
      .burst_length(burst_length[e]),
      .beat_data(beat_data[e]),
      .beat_strobe(beat_strobe[e]),
      .burst_start(burst_start[e]),
      .beat_pop(beat_pop[e]),
      .line_pushed(line_pushed[e]),
      .flush_done(flush_done[e]),
      .busy(packer_busy[e])
    );
  end

  data_merge #(.ENGINES(ENGINES)) dut (
    .clk(clk),
    .reset(reset),
    .burst_valid(burst_valid),
    .burst_address(burst_address),
    .burst_length(burst_length),
    .beat_data(beat_data),
    .beat_strobe(beat_strobe),
    .burst_start(burst_start),
    .beat_pop(beat_pop),
    .write_response(write_response),
    .write_response_error(write_response_error),
    .m_data_awvalid(m_data_awvalid),
    .m_data_awready(m_data_awready),
    .m_data_awaddr(m_data_awaddr),
    .m_data_awlen(m_data_awlen),
    .m_data_awid(m_data_awid),
    .m_data_wvalid(m_data_wvalid),
    .m_data_wready(m_data_wready),
    .m_data_wdata(m_data_wdata),
    .m_data_wstrb(m_data_wstrb),
    .m_data_wlast(m_data_wlast),
    .m_data_bvalid(m_data_bvalid),
    .m_data_bready(m_data_bready),
    .m_data_bid(m_data_bid),
    .m_data_bresp(m_data_bresp),
    .busy(merge_busy)
  );

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int phase = PHASE_THROUGHPUT;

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

  logic [7:0] expected_byte [longint unsigned];
  bit         close_byte [longint unsigned];
  bit         written [longint unsigned];
  int         bytes_expected = 0;
  int         bytes_written = 0;

  // LANE SOURCES
  longint unsigned entry_address [ENGINES];
  int              entry_left [ENGINES];
  logic            aligned_entries = 1'b1;
  int              lane_chance = 100;
  int              lanes_sent [ENGINES];
  int              ready_low [ENGINES];

  function automatic void new_entry(input int e);
    if (aligned_entries) begin
      entry_address[e] = (entry_address[e] + 64'd4095) & ~64'd4095;
      entry_left[e] = 4096;
    end else begin
      entry_address[e] = entry_address[e] + longint'($urandom_range(0, 40));
      entry_left[e] = $urandom_range(16, 2000);
    end
  endfunction

  task automatic make_lane(input int e, input int first, input int bytes_wanted);
    int position;
    int left;
    int page_left;
    int run_bytes;
    position = first;
    left = bytes_wanted;
    run_valid[e] = 2'b00;
    run_close[e] = 2'b00;
    for (int i = 0; i < 16; i++) begin
      lane_data[e][8*i +: 8] = 8'($urandom);
    end
    for (int r = 0; r < 2; r++) begin
      if (left > 0) begin
        if (entry_left[e] == 0) begin
          new_entry(e);
        end
        page_left = 4096 - int'(entry_address[e] % 4096);
        run_bytes = left;
        if (run_bytes > page_left) run_bytes = page_left;
        if (run_bytes > entry_left[e]) run_bytes = entry_left[e];
        run_valid[e][r] = 1'b1;
        run_address[e][r] = entry_address[e];
        run_first[e][r] = 4'(position);
        run_count[e][r] = 5'(run_bytes);
        run_close[e][r] = run_bytes == entry_left[e];
        for (int k = 0; k < run_bytes; k++) begin
          expected_byte[entry_address[e] + longint'(k)] = lane_data[e][8*(position + k) +: 8];
          bytes_expected++;
        end
        if (run_close[e][r]) begin
          close_byte[entry_address[e] + longint'(run_bytes) - 64'd1] = 1'b1;
        end
        entry_address[e] = entry_address[e] + longint'(run_bytes);
        entry_left[e] = entry_left[e] - run_bytes;
        position = position + run_bytes;
        left = left - run_bytes;
      end
    end
    lane_connection[e] = 7'(e);
  endtask

  logic sources_on = 1'b0;
  logic random_lanes = 1'b0;
  logic manual_lane = 1'b0;

  always @(negedge clk) begin
    for (int e = (manual_lane ? 1 : 0); e < ENGINES; e++) begin
      lane_valid[e] = 1'b0;
      run_valid[e] = 2'b00;
      flush_request[e] = 1'b0;
      if (sources_on && !reset) begin
        if (phase == PHASE_THROUGHPUT && cycle < 7 * e) begin
          lane_valid[e] = 1'b0;
        end else if (!packer_ready[e]) begin
          ready_low[e]++;
        end else if (int'($urandom_range(1, 100)) <= lane_chance) begin
          int first;
          int bytes_wanted;
          first = 0;
          bytes_wanted = 16;
          if (random_lanes && $urandom_range(0, 3) == 0) begin
            first = $urandom_range(0, 15);
            bytes_wanted = $urandom_range(1, 16 - first);
          end
          make_lane(e, first, bytes_wanted);
          lane_valid[e] = 1'b1;
          lanes_sent[e]++;
        end
        if (random_lanes) begin
          flush_request[e] = $urandom_range(0, 200) == 0;
        end
      end
    end
  end

  // SLAVE MODEL
  // Accepts AW and W with the ready pattern of the phase, checks every beat and
  // returns B after a random delay, in order per ID and out of order across IDs.
  int              ready_chance = 100;
  int              error_chance = 0;
  logic [63:0]     aw_address [$];
  int              aw_length [$];
  int              aw_id [$];
  int              w_beat = 0;
  int              aw_presented = 0;
  int              aw_accepted = 0;
  int              bursts_done = 0;
  int              done_id [$];
  int              done_index [$];
  int              pending_id [$];
  int              pending_due [$];
  bit              pending_error [$];
  int              responses_expected [ENGINES];
  int              errors_expected [ENGINES];
  int              responses_seen [ENGINES];
  int              errors_seen [ENGINES];
  int              overtaken [ENGINES];
  int              w_busy_cycles = 0;
  int              window_cycles = 0;
  logic            aw_pending = 1'b0;
  logic            w_pending = 1'b0;
  logic [63:0]     held_awaddr;
  logic [7:0]      held_awlen;
  logic [511:0]    held_wdata;
  logic            held_wlast;
  logic            previous_awvalid = 1'b0;
  logic            previous_aw_handshake = 1'b0;
  int              first_w_cycle = -1;

  function automatic int engine_of(input logic [63:0] address);
    return int'(address >> 40) - 1;
  endfunction

  task automatic check_beat(input logic [63:0] line, input int id, input bit last_beat);
    longint unsigned address;
    check(engine_of(line) == id, $sformatf("AWID %0d for a line of engine %0d", id, engine_of(line)));
    for (int i = 0; i < 64; i++) begin
      address = line + longint'(i);
      if (m_data_wstrb[i]) begin
        check(expected_byte.exists(address), $sformatf("strobe on a byte never sent at %h", address));
        if (expected_byte.exists(address)) begin
          check(!written.exists(address), $sformatf("byte written twice at %h", address));
          check(m_data_wdata[8*i +: 8] == expected_byte[address], $sformatf("data at %h", address));
          written[address] = 1'b1;
          bytes_written++;
          if (close_byte.exists(address)) begin
            check(last_beat, $sformatf("burst continues past a close at %h", address));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;

      // AXI stability and the AW with the first W
      if (aw_pending) begin
        check(m_data_awvalid && m_data_awaddr === held_awaddr && m_data_awlen === held_awlen, "AW changed before awready");
      end
      if (w_pending) begin
        check(m_data_wvalid && m_data_wdata === held_wdata && m_data_wlast == held_wlast, "W changed before wready");
      end
      // W beats may be taken before their AW, so bursts are matched in the order
      // in which their AW is first presented.
      if (m_data_awvalid && (!previous_awvalid || previous_aw_handshake)) begin
        check(m_data_wvalid, "awvalid rose without wvalid");
        check(w_beat == 0, "AW presented inside a W burst");
        check(m_data_awlen <= 8'd3, "awlen above 3");
        check(m_data_awaddr[5:0] == 6'd0, "awaddr not line aligned");
        check(int'(m_data_awaddr[11:6]) + int'(m_data_awlen) <= 63, "burst crosses 4 KiB");
        aw_address.push_back(m_data_awaddr);
        aw_length.push_back(int'(m_data_awlen));
        aw_id.push_back(int'(m_data_awid));
        aw_presented++;
      end
      aw_pending <= m_data_awvalid && !m_data_awready;
      w_pending <= m_data_wvalid && !m_data_wready;
      held_awaddr <= m_data_awaddr;
      held_awlen <= m_data_awlen;
      held_wdata <= m_data_wdata;
      held_wlast <= m_data_wlast;
      previous_awvalid <= m_data_awvalid;
      previous_aw_handshake <= m_data_awvalid && m_data_awready;

      if (m_data_awvalid && m_data_awready) begin
        aw_accepted++;
      end

      if (m_data_wvalid && m_data_wready) begin
        if (first_w_cycle < 0) begin
          first_w_cycle = cycle;
        end
        if (aw_address.size() == 0) begin
          check(1'b0, "W beat ahead of its AW");
        end else begin
          check_beat(aw_address[0] + 64'(64 * w_beat), aw_id[0], w_beat == aw_length[0]);
          check(m_data_wlast == (w_beat == aw_length[0]), "wlast on the wrong beat");
          if (w_beat == aw_length[0]) begin
            done_id.push_back(aw_id[0]);
            done_index.push_back(bursts_done);
            bursts_done++;
            void'(aw_address.pop_front());
            void'(aw_length.pop_front());
            void'(aw_id.pop_front());
            w_beat = 0;
          end else begin
            w_beat = w_beat + 1;
          end
        end
      end

      // A response waits for both the last W beat and the AW handshake.
      while (done_index.size() > 0 && done_index[0] < aw_accepted) begin
        int id;
        int due;
        bit error;
        id = done_id.pop_front();
        void'(done_index.pop_front());
        due = cycle + int'($urandom_range(2, 40));
        error = int'($urandom_range(1, 100)) <= error_chance;
        pending_id.push_back(id);
        pending_due.push_back(due);
        pending_error.push_back(error);
        responses_expected[id] = responses_expected[id] + 1;
      end

      // Occupancy window
      if (phase == PHASE_THROUGHPUT && cycle >= WINDOW_START && cycle < WINDOW_START + WINDOW_CYCLES) begin
        window_cycles++;
        if (m_data_wvalid && m_data_wready) begin
          w_busy_cycles++;
        end
      end

      // Round robin: while an engine offers a burst, at most ENGINES-1 bursts of
      // other engines start before its own.
      for (int e = 0; e < ENGINES; e++) begin
        if (burst_valid[e] && !burst_start[e]) begin
          for (int o = 0; o < ENGINES; o++) begin
            if (o != e && burst_start[o]) begin
              overtaken[e]++;
            end
          end
          check(overtaken[e] <= ENGINES - 1, $sformatf("engine %0d passed over %0d times", e, overtaken[e]));
        end else begin
          overtaken[e] = 0;
        end
      end

      // Responses routed back
      for (int e = 0; e < ENGINES; e++) begin
        if (write_response[e]) begin
          responses_seen[e]++;
        end
        if (write_response_error[e]) begin
          errors_seen[e]++;
          check(write_response[e], "error without response");
        end
      end
    end
  end

  // B CHANNEL
  // One response queue for all IDs: the oldest due response of a randomly chosen
  // ID goes out, so responses of one ID keep their order.
  always @(negedge clk) begin
    int start;
    int chosen;
    bit blocked [ENGINES];
    m_data_awready = int'($urandom_range(1, 100)) <= ready_chance;
    m_data_wready = int'($urandom_range(1, 100)) <= ready_chance;
    if (!m_data_bvalid || m_data_bready) begin
      m_data_bvalid = 1'b0;
      chosen = -1;
      start = $urandom_range(0, ENGINES - 1);
      for (int e = 0; e < ENGINES; e++) begin
        blocked[e] = 1'b0;
      end
      for (int k = 0; k < ENGINES; k++) begin
        for (int i = 0; i < pending_id.size(); i++) begin
          if (chosen < 0 && pending_id[i] == (start + k) % ENGINES && !blocked[pending_id[i]]) begin
            if (pending_due[i] <= cycle) begin
              chosen = i;
            end
            blocked[pending_id[i]] = 1'b1;
          end
        end
      end
      if (chosen >= 0) begin
        m_data_bvalid = 1'b1;
        m_data_bid = ID_W'(pending_id[chosen]);
        m_data_bresp = pending_error[chosen] ? 2'b10 : 2'b00;
        if (pending_error[chosen]) begin
          errors_expected[pending_id[chosen]]++;
        end
        pending_id.delete(chosen);
        pending_due.delete(chosen);
        pending_error.delete(chosen);
      end
    end
  end

  // SEQUENCE
  real occupancy;
  int  latency_lane_cycle;

  initial begin
    void'($urandom(11));
    for (int e = 0; e < ENGINES; e++) begin
      entry_address[e] = 64'(e + 1) << 40;
      entry_left[e] = 0;
      lanes_sent[e] = 0;
      ready_low[e] = 0;
      responses_expected[e] = 0;
      errors_expected[e] = 0;
      responses_seen[e] = 0;
      errors_seen[e] = 0;
      overtaken[e] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // THROUGHPUT
    // Every packer takes a full lane in every cycle from 4 KiB aligned entries; W
    // must carry a beat in at least 99% of the window's cycles.
    phase = PHASE_THROUGHPUT;
    sources_on = 1'b1;
    repeat (WINDOW_START + WINDOW_CYCLES + 10) @(negedge clk);
    sources_on = 1'b0;
    occupancy = real'(w_busy_cycles) / real'(window_cycles);
    $display("data_merge: W busy in %0d of %0d cycles (%0.4f), lanes %0d, ready low %0d", w_busy_cycles,
             window_cycles, occupancy, lanes_sent[0], ready_low[0]);
    if (ENGINES >= 4) begin
      check(occupancy >= 0.99, $sformatf("W occupancy %0.4f below 0.99", occupancy));
    end
    repeat (100) @(negedge clk);

    // LATENCY
    // A lane that ends a line reaches the W register three cycles after it.
    phase = PHASE_LATENCY;
    manual_lane = 1'b1;
    first_w_cycle = -1;
    entry_address[0] = (entry_address[0] + 64'd4095) & ~64'd4095;
    entry_address[0] = entry_address[0] + 64'd48;
    entry_left[0] = 16;
    @(negedge clk);
    latency_lane_cycle = cycle;
    make_lane(0, 0, 16);
    lane_valid[0] = 1'b1;
    @(negedge clk);
    lane_valid[0] = 1'b0;
    run_valid[0] = 2'b00;
    repeat (10) @(negedge clk);
    manual_lane = 1'b0;
    check(first_w_cycle - latency_lane_cycle == 3,
          $sformatf("lane to W handshake %0d cycles, expected 3", first_w_cycle - latency_lane_cycle));
    repeat (50) @(negedge clk);

    // RANDOM
    // Random lane windows, entries, flushes, ready patterns and write errors.
    phase = PHASE_RANDOM;
    aligned_entries = 1'b0;
    random_lanes = 1'b1;
    lane_chance = 70;
    ready_chance = 60;
    error_chance = 5;
    sources_on = 1'b1;
    repeat (RANDOM_CYCLES) @(negedge clk);
    sources_on = 1'b0;

    // DRAIN
    phase = PHASE_DRAIN;
    ready_chance = 100;
    repeat (200) @(negedge clk);
    check(!merge_busy && packer_busy == '0, "busy after the drain");
    check(bytes_written == bytes_expected, $sformatf("%0d of %0d bytes written", bytes_written, bytes_expected));
    for (int e = 0; e < ENGINES; e++) begin
      check(responses_seen[e] == responses_expected[e],
            $sformatf("engine %0d: %0d responses of %0d", e, responses_seen[e], responses_expected[e]));
      check(errors_seen[e] == errors_expected[e],
            $sformatf("engine %0d: %0d error responses of %0d", e, errors_seen[e], errors_expected[e]));
    end
    $display("data_merge: %0d bytes, responses %0d, errors %0d", bytes_written, responses_seen[0], errors_seen[0]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

// Unit test of the metadata merge behind real metadata stages: AXI rules, burst lengths and response routing.
module metadata_merge_tb;

  parameter int ENGINES = 4;
  localparam int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int RANDOM_CYCLES = 12000;

  localparam int PHASE_BACKLOG = 0;
  localparam int PHASE_RANDOM = 2;
  localparam int PHASE_DRAIN = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  // ENGINE SIDE
  logic [ENGINES-1:0]            tuple_valid = '0;
  logic [ENGINES-1:0][63:0]      tuple_address = '0;
  logic [ENGINES-1:0][63:0]      tuple = '0;
  logic [ENGINES-1:0]            tuple_close = '0;
  logic [ENGINES-1:0]            tuple_ready;
  logic [ENGINES-1:0]            staging_room;
  logic [ENGINES-1:0]            flush_request = '0;
  logic [ENGINES-1:0]            burst_valid;
  logic [ENGINES-1:0][63:0]      burst_address;
  logic [ENGINES-1:0][7:0]       burst_length;
  logic [ENGINES-1:0][127:0]     beat_data;
  logic [ENGINES-1:0][15:0]      beat_strobe;
  logic [ENGINES-1:0]            burst_start;
  logic [ENGINES-1:0]            beat_pop;
  logic [ENGINES-1:0]            line_pushed;
  logic [ENGINES-1:0]            flush_done;
  logic [ENGINES-1:0]            stage_busy;
  logic [ENGINES-1:0]            write_response;
  logic [ENGINES-1:0]            write_response_error;

  // WRITE MASTER
  logic            m_meta_awvalid;
  logic            m_meta_awready = 1'b1;
  logic [63:0]     m_meta_awaddr;
  logic [7:0]      m_meta_awlen;
  logic [ID_W-1:0] m_meta_awid;
  logic            m_meta_wvalid;
  logic            m_meta_wready = 1'b1;
  logic [127:0]    m_meta_wdata;
  logic [15:0]     m_meta_wstrb;
  logic            m_meta_wlast;
  logic            m_meta_bvalid = 1'b0;
  logic            m_meta_bready;
  logic [ID_W-1:0] m_meta_bid = '0;
  logic [1:0]      m_meta_bresp = '0;
  logic            merge_busy;

  for (genvar e = 0; e < ENGINES; e++) begin : g_stage
    logic         ram_enable;
    logic         ram_write_enable;
    logic [5:0]   ram_address;
    logic [255:0] ram_write_data;
    logic [255:0] ram_read_data;

    metadata_stage u_stage (
      .clk(clk),
      .reset(reset),
      .test_enable(1'b0),
      .tuple_valid(tuple_valid[e]),
      .tuple_address(tuple_address[e]),
      .tuple(tuple[e]),
      .tuple_close(tuple_close[e]),
      .tuple_tag(8'(e)),
      .tuple_ready(tuple_ready[e]),
      .flush_request(flush_request[e]),
      .staging_room(staging_room[e]),
      .ram_enable(ram_enable),
      .ram_write_enable(ram_write_enable),
      .ram_address(ram_address),
      .ram_write_data(ram_write_data),
      .ram_read_data(ram_read_data),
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
      .busy(stage_busy[e])
    );

    ram_64x256 u_staging (
      .clk(clk),
      .enable(ram_enable),
      .write_enable(ram_write_enable),
      .address(ram_address),
      .write_data(ram_write_data),
      .read_data(ram_read_data),
      .bist_select(1'b0),
      .bist_enable(1'b0),
      .bist_write_enable(1'b0),
      .bist_address(6'd0),
      .bist_write_data(256'd0)
    );
  end

  metadata_merge #(.ENGINES(ENGINES)) dut (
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
    .m_meta_awvalid(m_meta_awvalid),
    .m_meta_awready(m_meta_awready),
    .m_meta_awaddr(m_meta_awaddr),
    .m_meta_awlen(m_meta_awlen),
    .m_meta_awid(m_meta_awid),
    .m_meta_wvalid(m_meta_wvalid),
    .m_meta_wready(m_meta_wready),
    .m_meta_wdata(m_meta_wdata),
    .m_meta_wstrb(m_meta_wstrb),
    .m_meta_wlast(m_meta_wlast),
    .m_meta_bvalid(m_meta_bvalid),
    .m_meta_bready(m_meta_bready),
    .m_meta_bid(m_meta_bid),
    .m_meta_bresp(m_meta_bresp),
    .busy(merge_busy)
  );

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int phase = PHASE_BACKLOG;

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

  // TUPLE SOURCES
  // Each engine writes tuples through metadata entries of its own region.
  longint unsigned entry_address [ENGINES];
  int              entry_left [ENGINES];
  int              tuple_chance = 100;
  int              tuples_sent [ENGINES];

  task automatic make_tuple(input int e);
    if (entry_left[e] == 0) begin
      entry_address[e] = entry_address[e] + 64'(8 * $urandom_range(0, 5));
      entry_left[e] = 8 * $urandom_range(1, 100);
    end
    tuple_address[e] = entry_address[e];
    tuple[e] = {$urandom, $urandom};
    tuple_close[e] = entry_left[e] == 8;
    for (int k = 0; k < 8; k++) begin
      expected_byte[entry_address[e] + longint'(k)] = tuple[e][8*k +: 8];
      bytes_expected++;
    end
    if (tuple_close[e]) begin
      close_byte[entry_address[e] + 64'd7] = 1'b1;
    end
    entry_address[e] = entry_address[e] + 64'd8;
    entry_left[e] = entry_left[e] - 8;
  endtask

  logic sources_on = 1'b0;

  always @(negedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      tuple_valid[e] = 1'b0;
      tuple_close[e] = 1'b0;
      flush_request[e] = 1'b0;
      if (sources_on && !reset) begin
        if (tuple_ready[e] && staging_room[e] && int'($urandom_range(1, 100)) <= tuple_chance) begin
          make_tuple(e);
          tuple_valid[e] = 1'b1;
          tuples_sent[e]++;
        end
        flush_request[e] = $urandom_range(0, 100) == 0;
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
  logic [127:0]    held_wdata;
  logic            held_wlast;
  logic            previous_awvalid = 1'b0;
  logic            previous_aw_handshake = 1'b0;
  int              length_seen [4];

  function automatic int engine_of(input logic [63:0] address);
    return int'(address >> 40) - 1;
  endfunction

  task automatic check_beat(input logic [63:0] line, input int id, input bit last_beat);
    longint unsigned address;
    check(engine_of(line) == id, $sformatf("AWID %0d for a line of engine %0d", id, engine_of(line)));
    for (int i = 0; i < 16; i++) begin
      address = line + longint'(i);
      if (m_meta_wstrb[i]) begin
        check(expected_byte.exists(address), $sformatf("strobe on a byte never sent at %h", address));
        if (expected_byte.exists(address)) begin
          check(!written.exists(address), $sformatf("byte written twice at %h", address));
          check(m_meta_wdata[8*i +: 8] == expected_byte[address], $sformatf("data at %h", address));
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
        check(m_meta_awvalid && m_meta_awaddr === held_awaddr && m_meta_awlen === held_awlen, "AW changed before awready");
      end
      if (w_pending) begin
        check(m_meta_wvalid && m_meta_wdata === held_wdata && m_meta_wlast == held_wlast, "W changed before wready");
      end
      // W beats may be taken before their AW, so bursts are matched in the order
      // in which their AW is first presented.
      if (m_meta_awvalid && (!previous_awvalid || previous_aw_handshake)) begin
        check(m_meta_wvalid, "awvalid rose without wvalid");
        check(w_beat == 0, "AW presented inside a W burst");
        check(m_meta_awlen <= 8'd3, "awlen above 3");
        check(m_meta_awaddr[3:0] == 4'd0, "awaddr not line aligned");
        check(int'(m_meta_awaddr[11:4]) + int'(m_meta_awlen) <= 255, "burst crosses 4 KiB");
        length_seen[m_meta_awlen[1:0]]++;
        aw_address.push_back(m_meta_awaddr);
        aw_length.push_back(int'(m_meta_awlen));
        aw_id.push_back(int'(m_meta_awid));
        aw_presented++;
      end
      aw_pending <= m_meta_awvalid && !m_meta_awready;
      w_pending <= m_meta_wvalid && !m_meta_wready;
      held_awaddr <= m_meta_awaddr;
      held_awlen <= m_meta_awlen;
      held_wdata <= m_meta_wdata;
      held_wlast <= m_meta_wlast;
      previous_awvalid <= m_meta_awvalid;
      previous_aw_handshake <= m_meta_awvalid && m_meta_awready;

      if (m_meta_awvalid && m_meta_awready) begin
        aw_accepted++;
      end

      if (m_meta_wvalid && m_meta_wready) begin
        if (aw_address.size() == 0) begin
          check(1'b0, "W beat ahead of its AW");
        end else begin
          check_beat(aw_address[0] + 64'(16 * w_beat), aw_id[0], w_beat == aw_length[0]);
          check(m_meta_wlast == (w_beat == aw_length[0]), "wlast on the wrong beat");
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
    m_meta_awready = int'($urandom_range(1, 100)) <= ready_chance;
    m_meta_wready = int'($urandom_range(1, 100)) <= ready_chance;
    if (!m_meta_bvalid || m_meta_bready) begin
      m_meta_bvalid = 1'b0;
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
        m_meta_bvalid = 1'b1;
        m_meta_bid = ID_W'(pending_id[chosen]);
        m_meta_bresp = pending_error[chosen] ? 2'b10 : 2'b00;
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
  initial begin
    void'($urandom(13));
    for (int e = 0; e < ENGINES; e++) begin
      entry_address[e] = 64'(e + 1) << 40;
      entry_left[e] = 0;
      tuples_sent[e] = 0;
      responses_expected[e] = 0;
      errors_expected[e] = 0;
      responses_seen[e] = 0;
      errors_seen[e] = 0;
      overtaken[e] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      length_seen[i] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // BACKLOG
    // Every engine sends a tuple in every cycle while the write channel is held
    // off, so the staging RAMs fill and drain in long bursts.
    phase = PHASE_BACKLOG;
    ready_chance = 0;
    sources_on = 1'b1;
    repeat (400) @(negedge clk);
    check(staging_room == '0, "room flags still set with the write channel held");
    ready_chance = 100;
    repeat (600) @(negedge clk);

    // RANDOM
    phase = PHASE_RANDOM;
    tuple_chance = 40;
    ready_chance = 50;
    error_chance = 5;
    repeat (RANDOM_CYCLES) @(negedge clk);
    sources_on = 1'b0;

    // DRAIN
    phase = PHASE_DRAIN;
    ready_chance = 100;
    repeat (400) @(negedge clk);
    check(!merge_busy && stage_busy == '0, "busy after the drain");
    check(bytes_written == bytes_expected, $sformatf("%0d of %0d bytes written", bytes_written, bytes_expected));
    for (int e = 0; e < ENGINES; e++) begin
      check(responses_seen[e] == responses_expected[e],
            $sformatf("engine %0d: %0d responses of %0d", e, responses_seen[e], responses_expected[e]));
      check(errors_seen[e] == errors_expected[e],
            $sformatf("engine %0d: %0d error responses of %0d", e, errors_seen[e], errors_expected[e]));
    end
    for (int i = 0; i < 4; i++) begin
      check(length_seen[i] > 0, $sformatf("no burst of %0d beats", i + 1));
    end
    $display("metadata_merge: %0d bytes, awlen 0-3 seen %0d %0d %0d %0d, responses %0d, errors %0d", bytes_written,
             length_seen[0], length_seen[1], length_seen[2], length_seen[3], responses_seen[0], errors_seen[0]);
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

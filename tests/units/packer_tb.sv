// Unit test of the packer: byte placement, strobes, burst rules, flushes, time-out, ready and latency.
module packer_tb;

  localparam int CONNECTIONS = 3;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int RANDOM_LANES = 6000;

  localparam int PHASE_LATENCY = 0;
  localparam int PHASE_STREAM = 1;
  localparam int PHASE_RANDOM = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_SHIFTED = 4;
  localparam int PHASE_JOINED = 5;
  localparam int JOINED_LANES = 4000;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             test_enable = 1'b0;
  logic             lane_valid = 1'b0;
  logic [6:0]       lane_connection = '0;
  logic             lane_parity = 1'b0;
  logic [127:0]     lane_data = '0;
  logic [1:0]       run_valid = '0;
  logic [1:0][63:0] run_address = '0;
  logic [1:0][3:0]  run_first = '0;
  logic [1:0][4:0]  run_count = '0;
  logic [1:0]       run_close = '0;
  logic             packer_ready;
  logic             flush_request = 1'b0;
  logic             burst_valid;
  logic [7:0]       burst_tag;
  logic [63:0]      burst_address;
  logic [7:0]       burst_length;
  logic [511:0]     beat_data;
  logic [63:0]      beat_strobe;
  logic             burst_start = 1'b0;
  logic             beat_pop = 1'b0;
  logic             line_pushed;
  logic             flush_done;
  logic             busy;

  packer dut (.*);

  always #5 clk = !clk;

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int phase = PHASE_LATENCY;

  logic [7:0]  expected_byte [longint unsigned];
  logic [7:0]  expected_tag [longint unsigned];
  int          byte_cycle [longint unsigned];
  bit          close_byte [longint unsigned];
  int          written_line [longint unsigned];
  int          lines_out = 0;
  int          pushes_seen = 0;
  int          bytes_expected = 0;
  int          bytes_written = 0;
  int          flush_cycles [$];
  int          flush_limits [$];
  int          flush_checked = 0;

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

  // CONNECTION CURSORS
  // Each connection writes its own region, entry after entry, with a gap between
  // entries so that two entries never share a byte.
  longint unsigned entry_address [CONNECTIONS];
  int              entry_left [CONNECTIONS];
  logic            aligned_entries = 1'b0;
  int              page_entry_chance = 0;   // percent of entries that start a page at a lane-sized offset
  int              page_entry_lines = 8;    // and end at a line end within this many lines
  int              page_entry_offsets = 4;  // lane-sized offsets to choose from

  function automatic void new_entry(input int c);
    longint unsigned gap;
    int offset;
    if (int'($urandom_range(1, 100)) <= page_entry_chance) begin
      // The next page, 0 to 48 bytes in, up to a line end: an entry change inside a lane
      // then gives a second run with the first run's shift.
      offset = 16 * $urandom_range(0, page_entry_offsets - 1);
      entry_address[c] = ((entry_address[c] + 64'd4095) & ~64'd4095) + 64'(offset);
      entry_left[c] = 64 * $urandom_range(1, page_entry_lines) - offset;
    end else if (aligned_entries) begin
      entry_address[c] = (entry_address[c] + 64'd4095) & ~64'd4095;
      entry_left[c] = 4096;
    end else begin
      gap = longint'($urandom_range(0, 40));
      entry_address[c] = entry_address[c] + gap;
      case ($urandom_range(0, 3))
        0: entry_left[c] = $urandom_range(16, 40);
        1: entry_left[c] = $urandom_range(16, 200);
        2: entry_left[c] = $urandom_range(100, 1000);
        default: entry_left[c] = $urandom_range(1000, 6000);
      endcase
    end
  endfunction

  // One lane for connection c from lane byte first, at most bytes_wanted bytes,
  // split into at most two runs at page and entry ends.
  task automatic make_lane(input int c, input int first, input int bytes_wanted);
    int position;
    int left;
    int page_left;
    int run_bytes;
    position = first;
    left = bytes_wanted;
    run_valid = 2'b00;
    run_close = 2'b00;
    for (int i = 0; i < 16; i++) begin
      lane_data[8*i +: 8] = 8'($urandom);
    end
    for (int r = 0; r < 2; r++) begin
      if (left > 0) begin
        if (entry_left[c] == 0) begin
          new_entry(c);
        end
        page_left = 4096 - int'(entry_address[c] % 4096);
        run_bytes = left;
        if (run_bytes > page_left) run_bytes = page_left;
        if (run_bytes > entry_left[c]) run_bytes = entry_left[c];
        run_valid[r] = 1'b1;
        run_address[r] = entry_address[c];
        run_first[r] = 4'(position);
        run_count[r] = 5'(run_bytes);
        run_close[r] = run_bytes == entry_left[c];
        for (int k = 0; k < run_bytes; k++) begin
          expected_byte[entry_address[c] + longint'(k)] = lane_data[8*(position + k) +: 8];
          expected_tag[entry_address[c] + longint'(k)] = {c % 3 == 1, 7'(c + 10)};
          byte_cycle[entry_address[c] + longint'(k)] = cycle;
          bytes_expected++;
        end
        if (run_close[r]) begin
          close_byte[entry_address[c] + longint'(run_bytes) - 64'd1] = 1'b1;
        end
        entry_address[c] = entry_address[c] + longint'(run_bytes);
        entry_left[c] = entry_left[c] - run_bytes;
        position = position + run_bytes;
        left = left - run_bytes;
      end
    end
    lane_connection = 7'(c + 10);
    lane_parity = c % 3 == 1;
  endtask

  // MERGE MODEL
  // Takes bursts and pops beats like the east merge, with pauses when pop_chance
  // is below 100.
  int          start_chance = 100;
  int          pop_chance = 100;
  logic        in_burst = 1'b0;
  int          beat_index = 0;
  int          beats_total = 0;
  logic [63:0] current_burst = '0;
  logic [7:0]  current_tag = '0;
  logic [6:0]  first_line_cycle_gap;

  task automatic take_beat();
    longint unsigned line;
    longint unsigned address;
    line = current_burst + 64'(64 * beat_index);
    for (int i = 0; i < 64; i++) begin
      address = line + longint'(i);
      if (beat_strobe[i]) begin
        check(expected_byte.exists(address), $sformatf("strobe on a byte never sent at %h", address));
        if (expected_byte.exists(address)) begin
          check(!written_line.exists(address), $sformatf("byte written twice at %h", address));
          check(beat_data[8*i +: 8] == expected_byte[address], $sformatf("data at %h", address));
          check(current_tag == expected_tag[address], $sformatf("burst tag %h for a byte of tag %h at %h", current_tag,
                                                                expected_tag[address], address));
          written_line[address] = lines_out;
          bytes_written++;
          if (close_byte.exists(address)) begin
            check(beat_index == beats_total - 1, $sformatf("burst continues past a close at %h", address));
          end
        end
      end
    end
    lines_out++;
  endtask

  always @(negedge clk) begin
    burst_start <= 1'b0;
    beat_pop <= 1'b0;
    if (!reset) begin
      if (in_burst) begin
        if (int'($urandom_range(1, 100)) <= pop_chance) begin
          beat_pop <= 1'b1;
          beat_index = beat_index + 1;
          take_beat();
          if (beat_index == beats_total - 1) begin
            in_burst = 1'b0;
          end
        end
      end else if (burst_valid && (int'($urandom_range(1, 100)) <= start_chance)) begin
        check(burst_length <= 8'd3, "burst longer than four beats");
        check(burst_address[5:0] == 6'd0, "burst address not line aligned");
        check(int'(burst_address[11:6]) + int'(burst_length) <= 63, "burst crosses 4 KiB");
        burst_start <= 1'b1;
        beat_pop <= 1'b1;
        current_burst = burst_address;
        current_tag = burst_tag;
        beats_total = int'(burst_length) + 1;
        beat_index = 0;
        take_beat();
        in_burst = burst_length != 8'd0;
      end
    end
  end

  // FLUSH CHECK
  // A flush done covers every flush request of an earlier cycle; the bytes taken
  // in or before the request cycle must sit in lines pushed before the done.
  int flush_open [$];

  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
      if (line_pushed) begin
        pushes_seen = pushes_seen + 1;
      end
      if (flush_done) begin
        while (flush_open.size() > 0 && flush_open[0] < cycle) begin
          flush_cycles.push_back(flush_open.pop_front());
          flush_limits.push_back(pushes_seen);
        end
      end
      if (flush_request) begin
        flush_open.push_back(cycle);
      end
    end
  end

  // STIMULUS
  int  lanes_sent = 0;
  int  ready_low_cycles = 0;
  int  latency_start;
  int  latency_seen;
  int  current_connection = 0;
  int  lines_before;

  task automatic idle_cycle();
    lane_valid = 1'b0;
    run_valid = 2'b00;
    @(negedge clk);
  endtask

  task automatic send_lane(input int c, input int first, input int bytes_wanted);
    while (!packer_ready) begin
      lane_valid = 1'b0;
      run_valid = 2'b00;
      @(negedge clk);
    end
    make_lane(c, first, bytes_wanted);
    lane_valid = 1'b1;
    lanes_sent++;
    @(negedge clk);
    lane_valid = 1'b0;
    run_valid = 2'b00;
  endtask

  initial begin
    void'($urandom(7));
    for (int c = 0; c < CONNECTIONS; c++) begin
      entry_address[c] = (64'(c + 1) << 32) + 64'(c * 7);
      entry_left[c] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // LATENCY
    // A lane that ends a line must reach the burst output two cycles later.
    phase = PHASE_LATENCY;
    entry_address[0] = 64'h0000_0001_0000_1030;
    entry_left[0] = 16;
    start_chance = 0;
    check(packer_ready, "ready after reset");
    latency_start = cycle;
    send_lane(0, 0, 16);
    latency_seen = -1;
    for (int i = 0; i < 6; i++) begin
      if (burst_valid && latency_seen < 0) begin
        latency_seen = cycle - latency_start;
      end
      @(negedge clk);
    end
    check(latency_seen == 2, $sformatf("lane to burst output %0d cycles, expected 2", latency_seen));
    start_chance = 100;
    repeat (4) @(negedge clk);

    // TIME-OUT
    // A partial line leaves on its own after eight cycles without a lane.
    entry_left[0] = 0;
    entry_address[0] = 64'h0000_0001_0000_2000;
    entry_left[0] = 64;
    send_lane(0, 0, 16);
    latency_start = cycle;
    latency_seen = -1;
    for (int i = 0; i < 20; i++) begin
      if (burst_valid && latency_seen < 0) begin
        latency_seen = cycle - latency_start;
      end
      @(negedge clk);
    end
    check(latency_seen >= 8 && latency_seen <= 12, $sformatf("time-out after %0d cycles", latency_seen));
    entry_left[0] = 0;

    // STREAM
    // Aligned full lanes of one connection with a merge that always pops: the
    // packer must take a lane in every cycle.
    phase = PHASE_STREAM;
    aligned_entries = 1'b1;
    new_entry(0);
    for (int i = 0; i < 2000; i++) begin
      if (!packer_ready) begin
        ready_low_cycles++;
      end
      send_lane(0, 0, 16);
    end
    check(ready_low_cycles == 0, $sformatf("ready low in %0d cycles of a plain stream", ready_low_cycles));
    aligned_entries = 1'b0;
    repeat (20) idle_cycle();

    // SHIFTED STREAM
    // Full lanes into an entry that starts 7 bytes into a line: the runs continue
    // across every line end and across a short gap with junk on the idle run fields,
    // so each of the 32 lines the entry touches leaves once, and the packer still takes
    // a lane in every cycle.
    phase = PHASE_SHIFTED;
    entry_address[0] = ((entry_address[0] + 64'd8191) & ~64'd4095) + 64'd7;
    entry_left[0] = 2000;
    lines_before = lines_out;
    ready_low_cycles = 0;
    for (int i = 0; i < 125; i++) begin
      if (i == 70) begin
        repeat (3) begin
          run_address[0] = {$urandom, $urandom};
          run_count[0] = 5'($urandom);
          idle_cycle();
        end
      end
      if (!packer_ready) begin
        ready_low_cycles++;
      end
      send_lane(0, 0, 16);
    end
    repeat (20) idle_cycle();
    check(lines_out - lines_before == 32, $sformatf("%0d lines for an entry over 32 lines", lines_out - lines_before));
    check(ready_low_cycles == 0, $sformatf("ready low in %0d cycles of a shifted stream", ready_low_cycles));

    // RANDOM
    // Random connections, lane windows, entries, gaps, flushes and merge pauses.
    phase = PHASE_RANDOM;
    for (int i = 0; i < RANDOM_LANES; i++) begin
      int first;
      int bytes_wanted;
      if ($urandom_range(0, 49) == 0) begin
        current_connection = $urandom_range(0, CONNECTIONS - 1);
      end
      if (i % 1000 == 0) begin
        pop_chance = (i % 2000 == 0) ? 100 : 40;
        start_chance = (i % 3000 == 0) ? 100 : 30;
      end
      if ($urandom_range(0, 3) == 0) begin
        first = $urandom_range(0, 15);
      end else begin
        first = 0;
      end
      bytes_wanted = (first == 0 && $urandom_range(0, 1) == 0) ? 16 : $urandom_range(1, 16 - first);
      flush_request = $urandom_range(0, 60) == 0;
      send_lane(current_connection, first, bytes_wanted);
      flush_request = 1'b0;
      if ($urandom_range(0, 20) == 0) begin
        repeat ($urandom_range(1, 12)) begin
          flush_request = $urandom_range(0, 8) == 0;
          idle_cycle();
          flush_request = 1'b0;
        end
      end
    end

    // JOINED ENTRIES
    // Full lanes of one connection from a lane byte that is not zero, into entries of one
    // to four lines at page starts, with a merge that always pops: each entry change puts a second
    // run into a lane, and the packer must still take a lane in every cycle. (An entry that
    // starts inside a line can put a straddle right after the joined lane's push, which
    // waits for the beat as any straddle does.)
    phase = PHASE_JOINED;
    pop_chance = 100;
    start_chance = 100;
    repeat (20) idle_cycle();
    page_entry_chance = 100;
    page_entry_lines = 4;
    page_entry_offsets = 1;
    for (int c = 0; c < CONNECTIONS; c++) begin
      entry_left[c] = 0;
    end
    ready_low_cycles = 0;
    send_lane(0, 4, 12);
    for (int i = 0; i < 400; i++) begin
      if (!packer_ready) begin
        ready_low_cycles++;
      end
      send_lane(0, 0, 16);
    end
    check(ready_low_cycles == 0, $sformatf("ready low in %0d cycles of a stream over page-aligned entries",
                                           ready_low_cycles));
    repeat (20) idle_cycle();
    // Then random connections, lane windows, entries, flushes and merge pauses, with most
    // entries page-aligned.
    page_entry_chance = 75;
    page_entry_lines = 8;
    page_entry_offsets = 4;
    for (int i = 0; i < JOINED_LANES; i++) begin
      int first;
      int bytes_wanted;
      if ($urandom_range(0, 29) == 0) begin
        current_connection = $urandom_range(0, CONNECTIONS - 1);
      end
      if (i % 1000 == 0) begin
        pop_chance = (i % 2000 == 0) ? 100 : 40;
        start_chance = (i % 3000 == 0) ? 100 : 30;
      end
      if ($urandom_range(0, 3) == 0) begin
        first = $urandom_range(0, 15);
      end else begin
        first = 0;
      end
      bytes_wanted = (first == 0 && $urandom_range(0, 1) == 0) ? 16 : $urandom_range(1, 16 - first);
      flush_request = $urandom_range(0, 60) == 0;
      send_lane(current_connection, first, bytes_wanted);
      flush_request = 1'b0;
      if ($urandom_range(0, 20) == 0) begin
        repeat ($urandom_range(1, 12)) begin
          flush_request = $urandom_range(0, 8) == 0;
          idle_cycle();
          flush_request = 1'b0;
        end
      end
    end
    page_entry_chance = 0;

    // DRAIN
    phase = PHASE_DRAIN;
    pop_chance = 100;
    start_chance = 100;
    repeat (60) idle_cycle();
    check(!busy, "busy after the drain");
    check(bytes_written == bytes_expected, $sformatf("%0d of %0d bytes written", bytes_written, bytes_expected));
    foreach (expected_byte[address]) begin
      if (!written_line.exists(address)) begin
        check(1'b0, $sformatf("byte never written at %h", address));
      end
    end
    check(flush_cycles.size() > 20, $sformatf("only %0d flushes completed", flush_cycles.size()));
    // The first flush at or after a byte's cycle gives the tightest limit.
    foreach (byte_cycle[address]) begin
      int low;
      int high;
      int middle;
      low = 0;
      high = flush_cycles.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (flush_cycles[middle] < byte_cycle[address]) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      if (low < flush_cycles.size() && written_line.exists(address)) begin
        flush_checked++;
        if (written_line[address] >= flush_limits[low]) begin
          check(1'b0, $sformatf("byte %h of cycle %0d not pushed before the flush of cycle %0d", address,
                                byte_cycle[address], flush_cycles[low]));
        end
      end
    end
    check(flush_checked > 1000, $sformatf("only %0d bytes covered by a flush", flush_checked));
    check(pushes_seen == lines_out, $sformatf("%0d pushes against %0d lines out", pushes_seen, lines_out));
    $display("packer: %0d lanes, %0d lines, %0d bytes, %0d flushes", lanes_sent, lines_out, bytes_written,
             flush_cycles.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // PROTOCOL
  always @(posedge clk) begin
    if (!reset && lane_valid) begin
      check(packer_ready, "lane offered while not ready");
    end
  end

  // OFFER STABILITY
  // A burst that is offered and not started keeps its address and first beat.
  logic         offer_waiting = 1'b0;
  logic [63:0]  offer_address;
  logic [511:0] offer_data;
  logic [63:0]  offer_strobe;

  always @(posedge clk) begin
    if (!reset && offer_waiting) begin
      check(burst_valid, "offered burst withdrawn before it started");
      check(burst_address == offer_address, "offered burst address changed before it started");
      check(beat_data == offer_data && beat_strobe == offer_strobe, "offered first beat changed before it started");
    end
    offer_waiting <= !reset && burst_valid && !burst_start;
    offer_address <= burst_address;
    offer_data <= beat_data;
    offer_strobe <= beat_strobe;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

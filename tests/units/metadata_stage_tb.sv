// Unit test of the metadata stage with its staging RAM: lines, strobes, burst rules, flushes and room.
module metadata_stage_tb;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int STREAMS = 3;
  localparam int RANDOM_TUPLES = 5000;

  localparam int PHASE_LATENCY = 0;
  localparam int PHASE_BACKLOG = 1;
  localparam int PHASE_RANDOM = 2;
  localparam int PHASE_DRAIN = 3;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic         tuple_valid = 1'b0;
  logic [63:0]  tuple_address = '0;
  logic [63:0]  tuple = '0;
  logic         tuple_close = 1'b0;
  logic [7:0]   tuple_tag = '0;
  logic         tuple_ready;
  logic         flush_request = 1'b0;
  logic         staging_room;
  logic         ram_enable;
  logic         ram_write_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         burst_valid;
  logic [7:0]   burst_tag;
  logic [63:0]  burst_address;
  logic [7:0]   burst_length;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic         burst_start = 1'b0;
  logic         beat_pop = 1'b0;
  logic         line_pushed;
  logic         flush_done;
  logic         busy;

  metadata_stage dut (.*);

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

  always #5 clk = !clk;

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int phase = PHASE_LATENCY;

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
  logic [7:0] expected_tag [longint unsigned];
  int         byte_cycle [longint unsigned];
  bit         close_byte [longint unsigned];
  int         written_line [longint unsigned];
  int         lines_out = 0;
  int         pushes_seen = 0;
  int         bytes_expected = 0;
  int         bytes_written = 0;
  int         length_seen [4];
  int         flush_cycles [$];
  int         flush_limits [$];
  int         flush_open [$];
  int         flush_checked = 0;

  // TUPLE STREAMS
  longint unsigned entry_address [STREAMS];
  int              entry_left [STREAMS];

  task automatic make_tuple(input int s);
    if (entry_left[s] == 0) begin
      entry_address[s] = entry_address[s] + 64'(8 * $urandom_range(0, 5));
      entry_left[s] = 8 * (($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(1, 120));
    end
    tuple_address = entry_address[s];
    tuple = {$urandom, $urandom};
    tuple_close = entry_left[s] == 8;
    tuple_tag = {s % 2 == 1, 7'(s + 20)};
    for (int k = 0; k < 8; k++) begin
      expected_byte[entry_address[s] + longint'(k)] = tuple[8*k +: 8];
      expected_tag[entry_address[s] + longint'(k)] = tuple_tag;
      byte_cycle[entry_address[s] + longint'(k)] = cycle;
      bytes_expected++;
    end
    if (tuple_close) begin
      close_byte[entry_address[s] + 64'd7] = 1'b1;
    end
    entry_address[s] = entry_address[s] + 64'd8;
    entry_left[s] = entry_left[s] - 8;
  endtask

  // MERGE MODEL
  int          start_chance = 100;
  int          pop_chance = 100;
  logic        in_burst = 1'b0;
  int          beat_index = 0;
  int          beats_total = 0;
  logic [63:0] current_burst = '0;
  logic [7:0]  current_tag = '0;

  task automatic take_beat();
    longint unsigned address;
    for (int i = 0; i < 16; i++) begin
      address = current_burst + 64'(16 * beat_index) + longint'(i);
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
        check(burst_address[3:0] == 4'd0, "burst address not line aligned");
        check(int'(burst_address[11:4]) + int'(burst_length) <= 255, "burst crosses 4 KiB");
        length_seen[burst_length[1:0]]++;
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

  // MONITORS
  int ram_accesses = 0;
  int room_low_cycles = 0;
  int held_lines = 0;
  int held_lines_most = 0;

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
      if (tuple_valid) begin
        check(tuple_ready, "tuple offered while not ready");
      end
      if (ram_enable) begin
        ram_accesses++;
      end
      if (!staging_room) begin
        room_low_cycles++;
      end
      held_lines = pushes_seen - lines_out;
      if (held_lines > held_lines_most) begin
        held_lines_most = held_lines;
      end
    end
  end

  // STIMULUS
  int current_stream = 0;
  int tuples_sent = 0;
  int first_seen;
  int start_cycle;
  int tuple_chance = 100;
  logic obey_room = 1'b1;

  task automatic send_tuple(input int s);
    while (!tuple_ready || (obey_room && !staging_room)) begin
      tuple_valid = 1'b0;
      @(negedge clk);
    end
    make_tuple(s);
    tuple_valid = 1'b1;
    tuples_sent++;
    @(negedge clk);
    tuple_valid = 1'b0;
    tuple_close = 1'b0;
  endtask

  initial begin
    void'($urandom(3));
    for (int s = 0; s < STREAMS; s++) begin
      entry_address[s] = (64'(s + 1) << 36) + 64'(8 * s);
      entry_left[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      length_seen[i] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // LATENCY AND TIME-OUT
    // A full line reaches the output in a few cycles, and a lone tuple leaves after
    // the time-out.
    phase = PHASE_LATENCY;
    entry_address[0] = 64'h0000_0010_0000_0100;
    entry_left[0] = 64;
    send_tuple(0);
    send_tuple(0);
    start_cycle = cycle;
    first_seen = -1;
    for (int i = 0; i < 20; i++) begin
      if (lines_out > 0 && first_seen < 0) begin
        first_seen = cycle - start_cycle;
      end
      @(negedge clk);
    end
    check(first_seen >= 0 && first_seen <= 5, $sformatf("full line out after %0d cycles", first_seen));
    send_tuple(0);
    start_cycle = cycle;
    first_seen = -1;
    for (int i = 0; i < 30; i++) begin
      if (lines_out > 1 && first_seen < 0) begin
        first_seen = cycle - start_cycle;
      end
      @(negedge clk);
    end
    check(first_seen >= 8 && first_seen <= 14, $sformatf("time-out line out after %0d cycles", first_seen));
    entry_left[0] = 0;

    // BACKLOG
    // With the output stopped the RAM fills until the room flag drops; released,
    // the queue drains in bursts of every length.
    phase = PHASE_BACKLOG;
    start_chance = 0;
    for (int i = 0; i < 300; i++) begin
      if (!staging_room) begin
        break;
      end
      send_tuple(0);
    end
    repeat (20) @(negedge clk);
    check(!staging_room, "room flag still set with the RAM full");
    check(held_lines >= 60 && held_lines <= 64 + 4, $sformatf("%0d lines held at the room limit", held_lines));
    start_chance = 100;
    repeat (200) @(negedge clk);
    check(staging_room, "room flag low after the drain");

    // RANDOM
    phase = PHASE_RANDOM;
    for (int i = 0; i < RANDOM_TUPLES; i++) begin
      if ($urandom_range(0, 30) == 0) begin
        current_stream = $urandom_range(0, STREAMS - 1);
      end
      if (i % 500 == 0) begin
        start_chance = (i % 1000 == 0) ? 100 : 10;
        pop_chance = (i % 1500 == 0) ? 100 : 50;
        tuple_chance = (i % 1000 == 0) ? 30 : 100;
      end
      flush_request = $urandom_range(0, 40) == 0;
      send_tuple(current_stream);
      flush_request = 1'b0;
      while (int'($urandom_range(1, 100)) > tuple_chance) begin
        flush_request = $urandom_range(0, 30) == 0;
        @(negedge clk);
        flush_request = 1'b0;
      end
    end

    // DRAIN
    phase = PHASE_DRAIN;
    start_chance = 100;
    pop_chance = 100;
    repeat (300) @(negedge clk);
    check(!busy, "busy after the drain");
    check(bytes_written == bytes_expected, $sformatf("%0d of %0d bytes written", bytes_written, bytes_expected));
    foreach (expected_byte[address]) begin
      if (!written_line.exists(address)) begin
        check(1'b0, $sformatf("byte never written at %h", address));
      end
    end
    for (int i = 0; i < 4; i++) begin
      check(length_seen[i] > 0, $sformatf("no burst of %0d beats", i + 1));
    end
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
    $display("metadata_stage: %0d tuples, %0d lines, bursts of 1-4 beats %0d %0d %0d %0d, most held %0d, RAM accesses %0d",
             tuples_sent, lines_out, length_seen[0], length_seen[1], length_seen[2], length_seen[3],
             held_lines_most, ram_accesses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

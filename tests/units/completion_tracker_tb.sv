// Unit test of the completion tracker against models of the packer, metadata stage, merges and slaves.
module completion_tracker_tb;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int REQUESTS = 400;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       done_valid = 1'b0;
  logic [6:0] done_connection = '0;
  logic       done_error = 1'b0;
  logic       done_ready;
  logic       flush_request;
  logic       transfer_parity;
  logic [1:0][7:0] burst_tag = '0;
  logic [1:0] tag_room;
  logic [1:0] line_pushed = '0;
  logic [1:0] flush_done = '0;
  logic [1:0] burst_start = '0;
  logic [1:0] beat_pop = '0;
  logic [1:0] write_response = '0;
  logic [1:0] write_response_error = '0;
  logic       event_valid;
  logic [6:0] event_connection;
  logic [2:0] event_kind;
  logic       event_taken = 1'b0;
  logic       busy;

  completion_tracker dut (
    .clk(clk),
    .reset(reset),
    .done_valid(done_valid),
    .done_connection(done_connection),
    .done_error(done_error),
    .done_ready(done_ready),
    .flush_request(flush_request),
    .transfer_parity(transfer_parity),
    .clear_valid(1'b0),
    .clear_connection(7'd0),
    .data_line_pushed(line_pushed[0]),
    .data_flush_done(flush_done[0]),
    .data_burst_start(burst_start[0]),
    .data_burst_tag(burst_tag[0]),
    .data_tag_room(tag_room[0]),
    .data_beat_pop(beat_pop[0]),
    .data_write_response(write_response[0]),
    .data_write_response_error(write_response_error[0]),
    .meta_line_pushed(line_pushed[1]),
    .meta_flush_done(flush_done[1]),
    .meta_burst_start(burst_start[1]),
    .meta_burst_tag(burst_tag[1]),
    .meta_tag_room(tag_room[1]),
    .meta_beat_pop(beat_pop[1]),
    .meta_write_response(write_response[1]),
    .meta_write_response_error(write_response_error[1]),
    .event_valid(event_valid),
    .event_connection(event_connection),
    .event_kind(event_kind),
    .event_taken(event_taken),
    .busy(busy)
  );

  always #5 clk = !clk;

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_ERRORS_SHOWN) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // MASTER MODELS
  // Lines are numbered in push order on each master. A line belongs to the transfer
  // of the next done request, whose connection is chosen ahead from four. A burst
  // takes the oldest lines not yet on W, all of one transfer, and its response
  // returns in order after a random delay. No connection makes three requests in a
  // row, since a real transfer spans more lines than a flush can hold back.
  int push_chance = 30;
  int flush_chance = 20;
  int pop_chance = 70;
  int response_chance = 60;
  int error_chance = 3;
  int lines_pushed [2];
  int lines_issued [2];
  int lines_acknowledged [2];
  int burst_left [2];
  int burst_end [$];
  int burst_master [$];
  int burst_due [$];
  bit burst_error [$];
  int burst_transfer [$];
  int line_transfer [2][$];
  logic [7:0] line_tag [2][$];
  bit parity_model [128];
  bit transfer_error [int];
  int next_connection = 0;
  int last_connections [2] = '{-1, -2};
  bit request_parity [$];
  int flush_waiting [2][$];
  int request_cycle [$];
  int request_connection [$];
  bit request_error [$];
  int request_required [2][$];
  int requests_sent = 0;
  int events_seen = 0;
  logic previous_event_valid = 1'b0;
  logic previous_event_taken = 1'b0;
  logic sources_on = 1'b1;

  always @(negedge clk) begin
    line_pushed = '0;
    flush_done = '0;
    burst_start = '0;
    beat_pop = '0;
    write_response = '0;
    write_response_error = '0;
    event_taken = int'($urandom_range(1, 100)) <= 60;
    if (!reset) begin
      for (int m = 0; m < 2; m++) begin
        // Pushes, with some lines of a request still arriving before its flush done. The
        // packer and the staging RAM hold at most 64 lines not yet on W.
        if (sources_on && (lines_pushed[m] - lines_issued[m] < 64)
            && int'($urandom_range(1, 100)) <= push_chance) begin
          line_pushed[m] = 1'b1;
          lines_pushed[m]++;
          line_transfer[m].push_back(requests_sent);
          line_tag[m].push_back({parity_model[next_connection], 7'(next_connection)});
        end

        // Flush done covers every flush request of an earlier cycle
        if (flush_waiting[m].size() > 0 && flush_waiting[m][0] < cycle
            && int'($urandom_range(1, 100)) <= flush_chance) begin
          flush_done[m] = 1'b1;
          while (flush_waiting[m].size() > 0 && flush_waiting[m][0] < cycle) begin
            void'(flush_waiting[m].pop_front());
            request_required[m].push_back(lines_pushed[m]);
          end
        end

        // Merge model
        if (burst_left[m] > 0) begin
          if (int'($urandom_range(1, 100)) <= pop_chance) begin
            beat_pop[m] = 1'b1;
            lines_issued[m]++;
            burst_left[m]--;
            if (burst_left[m] == 0) begin
              burst_end.push_back(lines_issued[m]);
              burst_master.push_back(m);
              burst_due.push_back(cycle + $urandom_range(2, 30));
              burst_error.push_back(int'($urandom_range(1, 100)) <= error_chance);
              burst_transfer.push_back(line_transfer[m][lines_issued[m] - 1]);
            end
          end
        end else if (lines_pushed[m] > lines_issued[m] && tag_room[m] && int'($urandom_range(1, 100)) <= pop_chance) begin
          burst_left[m] = $urandom_range(1, 4);
          if (burst_left[m] > lines_pushed[m] - lines_issued[m]) begin
            burst_left[m] = lines_pushed[m] - lines_issued[m];
          end
          for (int k = 1; k < burst_left[m]; k++) begin
            if (line_transfer[m][lines_issued[m] + k] != line_transfer[m][lines_issued[m]]) begin
              burst_left[m] = k;
              break;
            end
          end
          burst_start[m] = 1'b1;
          burst_tag[m] = line_tag[m][lines_issued[m]];
          beat_pop[m] = 1'b1;
          lines_issued[m]++;
          burst_left[m]--;
          if (burst_left[m] == 0) begin
            burst_end.push_back(lines_issued[m]);
            burst_master.push_back(m);
            burst_due.push_back(cycle + $urandom_range(2, 30));
            burst_error.push_back(int'($urandom_range(1, 100)) <= error_chance);
            burst_transfer.push_back(line_transfer[m][lines_issued[m] - 1]);
          end
        end
      end

      // Responses in order on each master
      for (int m = 0; m < 2; m++) begin
        for (int i = 0; i < burst_end.size(); i++) begin
          if (burst_master[i] == m) begin
            if (burst_due[i] <= cycle && int'($urandom_range(1, 100)) <= response_chance) begin
              write_response[m] = 1'b1;
              write_response_error[m] = burst_error[i];
              lines_acknowledged[m] = burst_end[i];
              if (burst_error[i]) begin
                transfer_error[burst_transfer[i]] = 1'b1;
              end
              burst_end.delete(i);
              burst_master.delete(i);
              burst_due.delete(i);
              burst_error.delete(i);
              burst_transfer.delete(i);
            end
            break;
          end
        end
      end

      // Done requests
      done_valid = 1'b0;
      if (done_ready && requests_sent < REQUESTS && int'($urandom_range(1, 100)) <= 15) begin
        done_valid = 1'b1;
        done_connection = 7'(next_connection);
        done_error = $urandom_range(0, 9) == 0;
        request_cycle.push_back(cycle);
        request_connection.push_back(next_connection);
        request_error.push_back(done_error);
        request_parity.push_back(parity_model[next_connection]);
        parity_model[next_connection] = !parity_model[next_connection];
        last_connections[1] = last_connections[0];
        last_connections[0] = next_connection;
        do begin
          next_connection = $urandom_range(0, 3);
        end while (next_connection == last_connections[0] && next_connection == last_connections[1]);
        requests_sent++;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
      if (flush_request) begin
        flush_waiting[0].push_back(cycle);
        flush_waiting[1].push_back(cycle);
      end
      if (done_valid) begin
        check(done_ready, "done request while not ready");
        check(transfer_parity == request_parity[request_parity.size() - 1], "transfer parity of a done request");
      end

      // A new event: the lines of its request are acknowledged on both masters
      if (event_valid && (!previous_event_valid || previous_event_taken)) begin
        if (request_cycle.size() == 0) begin
          check(1'b0, "event without a request");
        end else begin
          check(int'(event_connection) == request_connection[0], "event connection out of order");
          check(event_kind == ((request_error[0] || transfer_error.exists(events_seen)) ? 3'd3 : 3'd2),
                $sformatf("event kind %0d of request %0d, request error %0d, response error %0d", event_kind,
                          events_seen, request_error[0], transfer_error.exists(events_seen)));
          for (int m = 0; m < 2; m++) begin
            check(request_required[m].size() > 0, "event before the flush done");
            if (request_required[m].size() > 0) begin
              check(lines_acknowledged[m] >= request_required[m][0],
                    $sformatf("event with %0d of %0d lines acknowledged on master %0d", lines_acknowledged[m],
                              request_required[m][0], m));
              void'(request_required[m].pop_front());
            end
          end
          void'(request_cycle.pop_front());
          void'(request_connection.pop_front());
          void'(request_error.pop_front());
        end
        events_seen++;
      end
      previous_event_valid <= event_valid;
      previous_event_taken <= event_taken;
    end
  end

  initial begin
    void'($urandom(5));
    for (int m = 0; m < 2; m++) begin
      lines_pushed[m] = 0;
      lines_issued[m] = 0;
      lines_acknowledged[m] = 0;
      burst_left[m] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (requests_sent == REQUESTS);
    repeat (50) @(negedge clk);
    sources_on = 1'b0;
    repeat (400) @(negedge clk);
    check(events_seen == REQUESTS, $sformatf("%0d events for %0d requests", events_seen, REQUESTS));
    check(!busy, "busy after the drain");
    $display("completion_tracker: %0d requests, %0d events, %0d data lines, %0d metadata lines", requests_sent,
             events_seen, lines_pushed[0], lines_pushed[1]);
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

// Holds an engine's transfer-done requests until both masters have acknowledged their writes.
module completion_tracker #(
  parameter int DEPTH = 2,
  parameter int COUNT_W = 12,
  parameter int DATA_TAGS = 128,
  parameter int META_TAGS = 16
) (
  input  logic       clk,
  input  logic       reset,

  // DONE REQUESTS
  input  logic       done_valid,
  input  logic [6:0] done_connection,
  input  logic       done_error,
  output logic       done_ready,
  output logic       flush_request,
  output logic       transfer_parity,   // of done_connection's open transfer

  // CONNECTION CLEAR
  input  logic       clear_valid,
  input  logic [6:0] clear_connection,

  // DATA MASTER
  input  logic       data_line_pushed,
  input  logic       data_flush_done,
  input  logic       data_burst_start,
  input  logic [7:0] data_burst_tag,
  output logic       data_tag_room,
  input  logic       data_beat_pop,
  input  logic       data_write_response,
  input  logic       data_write_response_error,

  // METADATA MASTER
  input  logic       meta_line_pushed,
  input  logic       meta_flush_done,
  input  logic       meta_burst_start,
  input  logic [7:0] meta_burst_tag,
  output logic       meta_tag_room,
  input  logic       meta_beat_pop,
  input  logic       meta_write_response,
  input  logic       meta_write_response_error,

  // EVENTS
  output logic       event_valid,
  output logic [6:0] event_connection,
  output logic [2:0] event_kind,
  input  logic       event_taken,

  output logic       busy
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [2:0] KIND_DONE = 3'd2;
  localparam logic [2:0] KIND_DONE_ERROR = 3'd3;

  // LINE AND BURST COUNTERS
  // Lines are counted from their push until their pop onto W, bursts from their start
  // until their response, so at most 2^COUNT_W - 1 of each may be open on a master.
  logic [1:0]               line_pushed;
  logic [1:0]               flush_done;
  logic [1:0]               burst_start;
  logic [1:0]               beat_pop;
  logic [1:0]               write_response;
  logic [1:0][COUNT_W-1:0]  lines_held;
  logic [1:0][COUNT_W-1:0]  lines_held_next;
  logic [1:0][COUNT_W-1:0]  bursts_open;

  assign line_pushed = {meta_line_pushed, data_line_pushed};
  assign flush_done = {meta_flush_done, data_flush_done};
  assign burst_start = {meta_burst_start, data_burst_start};
  assign beat_pop = {meta_beat_pop, data_beat_pop};
  assign write_response = {meta_write_response, data_write_response};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lines_held_next[m] = lines_held[m] + COUNT_W'(line_pushed[m]) - COUNT_W'(beat_pop[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lines_held <= '0;
      bursts_open <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        lines_held[m] <= lines_held_next[m];
        bursts_open[m] <= bursts_open[m] + COUNT_W'(burst_start[m]) - COUNT_W'(write_response[m]);
      end
    end
  end

  // TRANSFER PARITY
  // Each connection's parity flips with every done request it makes, so a burst tagged
  // with the connection and parity tells its transfer apart from the next one. The flip,
  // and the clear of the connection's held error, are made a cycle after the request,
  // and the reads forward them.
  logic [127:0] parity;
  logic         accept_last;
  logic [6:0]   accept_connection;
  logic         accept_again;       // the last request was of done_connection too

  assign accept_again = accept_last && (accept_connection == done_connection);
  assign transfer_parity = parity[done_connection] ^ accept_again;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= '0;
    end else if (accept_last) begin
      parity[accept_connection] <= !parity[accept_connection];
    end
  end

  // BURST TAGS
  // One tag per open burst, in start order, so the response of each master finds the
  // tag of its burst at the queue head. A start is written into the queue a cycle
  // later, which is still ahead of the earliest response.
  localparam int TAGS_MAX = (DATA_TAGS > META_TAGS) ? DATA_TAGS : META_TAGS;
  localparam int TAG_POINTER_W = $clog2(TAGS_MAX);

  logic [1:0][7:0]                      burst_tag;
  logic [1:0]                           start_last;
  logic [1:0][7:0]                      start_tag;
  logic [1:0][TAG_POINTER_W-1:0]        tag_write;
  logic [1:0][TAG_POINTER_W-1:0]        tag_read;
  logic [1:0][TAG_POINTER_W-1:0]        tag_limit;
  logic [1:0][7:0]                      response_tag;
  logic [1:0]                           tag_room;

  assign burst_tag = {meta_burst_tag, data_burst_tag};
  assign tag_limit = {TAG_POINTER_W'(META_TAGS - 1), TAG_POINTER_W'(DATA_TAGS - 1)};
  assign data_tag_room = tag_room[0];
  assign meta_tag_room = tag_room[1];

  always_ff @(posedge clk) begin
    start_tag <= burst_tag;
    if (reset) begin
      start_last <= '0;
      tag_write <= '0;
      tag_read <= '0;
      tag_room <= '0;
    end else begin
      start_last <= burst_start;
      for (int m = 0; m < 2; m++) begin
        if (start_last[m]) begin
          tag_write[m] <= (tag_write[m] == tag_limit[m]) ? '0 : tag_write[m] + 1'b1;
        end
        if (write_response[m]) begin
          tag_read[m] <= (tag_read[m] == tag_limit[m]) ? '0 : tag_read[m] + 1'b1;
        end
        tag_room[m] <= (bursts_open[m] + COUNT_W'(burst_start[m]) - COUNT_W'(write_response[m]))
                     <= COUNT_W'(tag_limit[m]);
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_master
    localparam int COUNT = (m == 0) ? DATA_TAGS : META_TAGS;
    localparam int INDEX_W = $clog2(COUNT);

    logic [COUNT-1:0][7:0] queue;

    always_ff @(posedge clk) begin
      for (int k = 0; k < COUNT; k++) begin
        if (start_last[m] && (tag_write[m] == TAG_POINTER_W'(k))) begin
          queue[k] <= start_tag[m];
        end
      end
    end

    assign response_tag[m] = queue[tag_read[m][INDEX_W-1:0]];
  end

  // PENDING REQUESTS
  // A request waits in three steps on each master: the flush that follows it
  // fixes the last line it needs, the pop of that line fixes the last burst,
  // and the response of that burst releases it. A request is armed one cycle
  // after it is taken, because a flush done only covers flush requests sent in
  // earlier cycles. Each step counts down what is still to come on its master:
  // first the lines up to the last one pushed before the flush, then the bursts
  // started up to the pop of that line.
  logic [DEPTH-1:0]                     entry_valid;
  logic [DEPTH-1:0]                     entry_armed;
  logic [DEPTH-1:0][6:0]                entry_connection;
  logic [DEPTH-1:0]                     entry_parity;
  logic [DEPTH-1:0]                     entry_error;
  logic [DEPTH-1:0][1:0]                entry_snapped;
  logic [DEPTH-1:0][1:0]                entry_captured;
  logic [DEPTH-1:0][1:0][COUNT_W-1:0]   entry_left;
  logic [POINTER_W-1:0]                 write_pointer;
  logic [POINTER_W-1:0]                 read_pointer;
  logic [POINTER_W:0]                   entry_count;
  logic                                 accept;
  logic                                 release_ready;
  logic                                 release_now;
  logic [1:0]                           response_error;

  assign accept = done_valid && done_ready;
  assign response_error = {meta_write_response && meta_write_response_error,
                           data_write_response && data_write_response_error};
  assign release_ready = entry_valid[read_pointer] && (entry_captured[read_pointer] == 2'b11)
                       && (entry_left[read_pointer][0] == '0) && (entry_left[read_pointer][1] == '0);
  assign release_now = release_ready && (!event_valid || event_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_armed <= '0;
      entry_snapped <= '0;
      entry_captured <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_armed[i] <= entry_valid[i];
        for (int m = 0; m < 2; m++) begin
          if (flush_done[m] && entry_valid[i] && entry_armed[i] && !entry_snapped[i][m]) begin
            entry_snapped[i][m] <= 1'b1;
          end
          if (entry_snapped[i][m] && !entry_captured[i][m] && (entry_left[i][m] == '0)) begin
            entry_captured[i][m] <= 1'b1;
          end
        end
      end
      if (release_now) begin
        entry_valid[read_pointer] <= 1'b0;
        entry_armed[read_pointer] <= 1'b0;
        entry_snapped[read_pointer] <= 2'b00;
        entry_captured[read_pointer] <= 2'b00;
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_armed[write_pointer] <= 1'b0;
        entry_snapped[write_pointer] <= 2'b00;
        entry_captured[write_pointer] <= 2'b00;
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      entry_count <= entry_count + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(release_now);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int m = 0; m < 2; m++) begin
        if (flush_done[m] && entry_valid[i] && entry_armed[i] && !entry_snapped[i][m]) begin
          entry_left[i][m] <= lines_held_next[m];
        end else if (entry_snapped[i][m] && !entry_captured[i][m] && (entry_left[i][m] == '0)) begin
          entry_left[i][m] <= bursts_open[m] - COUNT_W'(write_response[m]);
        end else if (entry_snapped[i][m] && (entry_left[i][m] != '0)) begin
          entry_left[i][m] <= entry_left[i][m] - COUNT_W'(entry_captured[i][m] ? write_response[m] : beat_pop[m]);
        end
      end
    end
    if (accept) begin
      entry_connection[write_pointer] <= done_connection;
      entry_parity[write_pointer] <= transfer_parity;
    end
  end

  // RESPONSE ERRORS
  // An error response goes to the request whose tag it carries while that request still
  // waits for responses on the master. A request that is no longer waiting there can only
  // share its tag with a transfer two requests later, whose responses come after its own.
  // Any other error belongs to its connection's open transfer and is held per connection
  // until that transfer's request, or until a clear of the connection.
  logic [DEPTH-1:0][1:0] entry_waiting;
  logic [DEPTH-1:0][1:0] response_match;
  logic [1:0]            response_matched;
  logic [DEPTH-1:0]      entry_error_set;
  logic [127:0]          open_error;
  logic [127:0]          open_error_set;
  logic                  open_error_taken;

  always_comb begin
    entry_error_set = '0;
    open_error_set = '0;
    for (int m = 0; m < 2; m++) begin
      response_matched[m] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_waiting[i][m] = entry_valid[i] && !(entry_captured[i][m] && (entry_left[i][m] == '0));
        response_match[i][m] = entry_waiting[i][m] && (entry_connection[i] == response_tag[m][6:0])
                             && (entry_parity[i] == response_tag[m][7]);
        entry_error_set[i] = entry_error_set[i] || (response_match[i][m] && response_error[m]);
        response_matched[m] = response_matched[m] || response_match[i][m];
      end
      if (response_error[m] && !response_matched[m]) begin
        open_error_set[response_tag[m][6:0]] = 1'b1;
      end
    end
    open_error_taken = (open_error[done_connection] && !accept_again) || open_error_set[done_connection];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_error <= '0;
    end else begin
      open_error <= open_error | open_error_set;
      if (accept_last) begin
        open_error[accept_connection] <= 1'b0;
      end
      if (clear_valid) begin
        open_error[clear_connection] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    accept_connection <= done_connection;
    if (reset) begin
      accept_last <= 1'b0;
    end else begin
      accept_last <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept && (write_pointer == POINTER_W'(i))) begin
        entry_error[i] <= done_error || open_error_taken;
      end else if (entry_error_set[i]) begin
        entry_error[i] <= 1'b1;
      end
    end
  end

  // EVENT OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      flush_request <= 1'b0;
      done_ready <= 1'b0;
    end else begin
      if (release_now) begin
        event_valid <= 1'b1;
      end else if (event_taken) begin
        event_valid <= 1'b0;
      end
      flush_request <= accept;
      done_ready <= (entry_count + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(release_now)) < (POINTER_W + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      event_connection <= entry_connection[read_pointer];
      event_kind <= entry_error[read_pointer] ? KIND_DONE_ERROR : KIND_DONE;
    end
  end

  assign busy = (entry_count != '0) || event_valid || flush_request || (lines_held != '0) || (bursts_open != '0);

endmodule

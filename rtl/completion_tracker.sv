// Holds an engine's transfer-done requests until both masters have acknowledged their writes.
module completion_tracker #(
  parameter int DEPTH = 2,
  parameter int COUNT_W = 12
) (
  input  logic       clk,
  input  logic       reset,

  // DONE REQUESTS
  input  logic       done_valid,
  input  logic [6:0] done_connection,
  input  logic       done_error,
  output logic       done_ready,
  output logic       flush_request,

  // DATA MASTER
  input  logic       data_line_pushed,
  input  logic       data_flush_done,
  input  logic       data_burst_start,
  input  logic       data_beat_pop,
  input  logic       data_write_response,
  input  logic       data_write_response_error,

  // METADATA MASTER
  input  logic       meta_line_pushed,
  input  logic       meta_flush_done,
  input  logic       meta_burst_start,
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
  logic                                 response_error;
  logic                                 error_seen;

  assign accept = done_valid && done_ready;
  assign response_error = (data_write_response && data_write_response_error)
                        || (meta_write_response && meta_write_response_error);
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
      entry_error[write_pointer] <= done_error;
    end
  end

  // EVENT OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      error_seen <= 1'b0;
      flush_request <= 1'b0;
      done_ready <= 1'b0;
    end else begin
      if (release_now) begin
        event_valid <= 1'b1;
      end else if (event_taken) begin
        event_valid <= 1'b0;
      end
      error_seen <= release_now ? 1'b0 : (error_seen || response_error);
      flush_request <= accept;
      done_ready <= (entry_count + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(release_now)) < (POINTER_W + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      event_connection <= entry_connection[read_pointer];
      event_kind <= (entry_error[read_pointer] || error_seen || response_error) ? KIND_DONE_ERROR : KIND_DONE;
    end
  end

  assign busy = (entry_count != '0) || event_valid || flush_request || (lines_held != '0) || (bursts_open != '0);

endmodule

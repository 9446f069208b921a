// Realigns an engine's lane runs to 64-byte host lines and offers bursts of complete lines.
module packer (
  input  logic             clk,
  input  logic             reset,

  // LANE INPUT
  input  logic             lane_valid,
  input  logic [6:0]       lane_connection,
  input  logic [127:0]     lane_data,
  input  logic [1:0]       run_valid,
  input  logic [1:0][63:0] run_address,
  input  logic [1:0][3:0]  run_first,
  input  logic [1:0][4:0]  run_count,
  input  logic [1:0]       run_close,
  output logic             packer_ready,
  input  logic             flush_request,

  // BURST OUTPUT
  output logic             burst_valid,
  output logic [63:0]      burst_address,
  output logic [7:0]       burst_length,     // beats minus one
  output logic [511:0]     beat_data,
  output logic [63:0]      beat_strobe,
  input  logic             burst_start,
  input  logic             beat_pop,

  // COMPLETION TRACKING
  output logic             line_pushed,
  output logic             flush_done,
  output logic             busy
);

  localparam logic [1:0] STEP_FIRST = 2'd0;   // run not yet started
  localparam logic [1:0] STEP_END = 2'd1;     // line holding the run's first part still to push
  localparam logic [1:0] STEP_TAIL = 2'd2;    // closing line after a straddle still to push
  localparam int BUFFER_LINES = 3;
  localparam int IDLE_LIMIT = 8;

  // LINE INCREMENT
  // Written as a log-depth prefix of ANDs, because a plain add became a long carry
  // chain behind the lane inputs.
  function automatic logic [57:0] next_line_of(input logic [57:0] line);
    logic [57:0] ones;
    ones = line;
    for (int distance = 1; distance < 58; distance = distance * 2) begin
      for (int i = 57; i >= distance; i--) begin
        ones[i] = ones[i] & ones[i - distance];
      end
    end
    next_line_of[0] = !line[0];
    for (int i = 1; i < 58; i++) begin
      next_line_of[i] = line[i] ^ ones[i - 1];
    end
  endfunction

  // RUN ALIGNMENT
  // Each run is rotated so that every byte sits at its host address modulo 16. The
  // low mask marks the bytes of the run's first 16-byte chunk and the high mask the
  // bytes that wrap into the following chunk.
  logic [1:0][3:0]   align_shift;
  logic [1:0][127:0] align_data;
  logic [1:0][15:0]  align_low;
  logic [1:0][15:0]  align_high;
  logic [1:0][3:0]   byte_distance [16];
  logic [1:0][6:0]   run_end;
  logic [1:0]        run_straddle;
  logic [1:0]        run_exact;
  logic [1:0]        run_ends_line;
  logic [1:0]        run_needs_end;
  logic [1:0]        run_needs_tail;
  logic [1:0]        run_leaves_open;
  logic [1:0][57:0]  run_line;
  logic [1:0][57:0]  run_next_line;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      align_shift[r] = run_address[r][3:0] - run_first[r];
      align_data[r] = lane_data;
      for (int k = 0; k < 4; k++) begin
        if (align_shift[r][k]) begin
          align_data[r] = (align_data[r] << (8 * (1 << k))) | (align_data[r] >> (128 - 8 * (1 << k)));
        end
      end
      for (int j = 0; j < 16; j++) begin
        byte_distance[j][r] = 4'(j) - run_address[r][3:0];
        align_low[r][j] = ({1'b0, byte_distance[j][r]} < run_count[r]) && (4'(j) >= run_address[r][3:0]);
        align_high[r][j] = ({1'b0, byte_distance[j][r]} < run_count[r]) && (4'(j) < run_address[r][3:0]);
      end
      run_end[r] = {1'b0, run_address[r][5:0]} + {2'b00, run_count[r]};
      run_ends_line[r] = run_end[r] >= 7'd64;
      run_straddle[r] = run_end[r] > 7'd64;
      run_exact[r] = run_end[r] == 7'd64;
      run_needs_end[r] = run_ends_line[r] || (run_close[r] && !run_straddle[r]);
      run_needs_tail[r] = run_straddle[r] && run_close[r];
      run_leaves_open[r] = !run_close[r] && !run_exact[r];
      run_line[r] = run_address[r][63:6];
      run_next_line[r] = next_line_of(run_address[r][63:6]);
    end
  end

  // STAGE ONE REGISTER
  logic              stage_valid;
  logic              stage_covered;
  logic [1:0]        stage_step;
  logic              stage_run;
  logic [6:0]        stage_connection;
  logic              stage_merge;
  logic              stage_first_last;
  logic              stage_first_push;
  logic              stage_second_run;
  logic [1:0][127:0] stage_data;
  logic [1:0][15:0]  stage_low;
  logic [1:0][15:0]  stage_high;
  logic [1:0][1:0]   stage_chunk;
  logic [1:0][57:0]  stage_line;
  logic [1:0][57:0]  stage_next_line;
  logic [1:0]        stage_straddle;
  logic [1:0]        stage_needs_end;
  logic [1:0]        stage_needs_tail;
  logic [1:0]        stage_close;
  logic              stage_leaves_open;

  // OPEN LINE PREDICTION
  // The input stage follows the open line in lane order, so that the merge decision
  // and the registered ready need no compare against the open line itself. A flush
  // or time-out only empties the open line early, which the prediction treats as open.
  // The stage one register still holds the last lane taken, so its last run gives
  // the line that the prediction follows.
  logic        predict_open;
  logic        predict_covered;
  logic [57:0] predict_line;
  logic        lane_merge;
  logic        lane_flush_first;
  logic        lane_two_runs;
  logic        lane_last_step;
  logic        lane_step_push;
  logic        lane_final_run;

  always_comb begin
    if (stage_straddle[stage_second_run]) begin
      predict_line = stage_next_line[stage_second_run];
    end else begin
      predict_line = stage_line[stage_second_run];
    end
    lane_merge = predict_open && !predict_covered && (lane_connection == stage_connection)
               && (run_line[0] == predict_line);
    lane_flush_first = predict_open && !lane_merge;
    lane_two_runs = run_valid[1];
    lane_final_run = lane_two_runs;
    if (lane_two_runs) begin
      lane_last_step = !lane_flush_first && run_needs_end[0] && !run_straddle[0]
                     && !run_needs_end[1] && !run_needs_tail[1];
      lane_step_push = 1'b1;
    end else begin
      lane_last_step = (2'(lane_flush_first) + 2'(run_needs_end[0]) + 2'(run_needs_tail[0])) <= 2'd1;
      lane_step_push = lane_flush_first || run_needs_end[0] || run_needs_tail[0];
    end
  end

  // OPEN LINE
  logic              open_valid;
  logic              open_covered;
  logic [6:0]        open_connection;
  logic [57:0]       open_line;
  logic [511:0]      open_data;
  logic [63:0]       open_strobe;
  logic [3:0]        idle_count;

  // QUEUE
  logic [2:0]        queue_count;
  logic              queue_full;
  logic [511:0]      buffer_data [BUFFER_LINES];
  logic [63:0]       buffer_strobe [BUFFER_LINES];
  logic [57:0]       buffer_line [BUFFER_LINES];
  logic [1:0]        buffer_read;
  logic [1:0]        buffer_write;
  logic [3:1]        queue_link;
  logic [57:0]       head_line;
  logic [6:0]        tail_connection;
  logic              tail_close;
  logic [57:0]       tail_next_line;
  logic              burst_active;
  logic [1:0]        burst_remaining;
  logic              flush_pending;

  assign queue_full = queue_count == 3'd4;

  // LINE STEP
  logic              current_run;
  logic [127:0]      current_data;
  logic [63:0]       current_mask_first;
  logic [63:0]       current_mask_wrap;
  logic [63:0]       second_mask_first;
  logic              current_flush_first;
  logic              step_push;
  logic              step_merged;
  logic              step_close;
  logic              step_run_done;
  logic              step_lane_done;
  logic [1:0]        step_next;
  logic              step_next_run;
  logic              step_stall;
  logic              open_next_valid;
  logic              open_keep;
  logic              open_from_lane;
  logic [63:0]       open_write_mask;
  logic              open_source_run;
  logic [57:0]       open_next_line;
  logic              idle_expired;

  assign current_run = stage_run;
  assign current_data = stage_data[current_run];
  assign idle_expired = idle_count == 4'(IDLE_LIMIT);
  assign current_flush_first = (stage_step == STEP_FIRST) && open_valid && (current_run || !stage_merge);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      current_mask_first[16*s +: 16] = ((stage_chunk[current_run] == 2'(s)) ? stage_low[current_run] : 16'h0000)
                                     | (((s > 0) && (stage_chunk[current_run] == 2'(s - 1))) ? stage_high[current_run] : 16'h0000);
      second_mask_first[16*s +: 16] = ((stage_chunk[1] == 2'(s)) ? stage_low[1] : 16'h0000)
                                    | (((s > 0) && (stage_chunk[1] == 2'(s - 1))) ? stage_high[1] : 16'h0000);
    end
    current_mask_wrap = {48'h0, stage_straddle[current_run] ? stage_high[current_run] : 16'h0000};
  end

  always_comb begin
    step_push = 1'b0;
    step_merged = 1'b0;
    step_close = 1'b0;
    step_run_done = 1'b0;
    step_lane_done = 1'b0;
    step_next = stage_step;
    step_next_run = stage_run;
    open_next_valid = open_valid;
    open_keep = 1'b1;
    open_from_lane = 1'b0;
    open_write_mask = 64'h0;
    open_source_run = current_run;
    open_next_line = open_line;

    if (stage_valid) begin
      case (stage_step)
        STEP_FIRST: begin
          if (current_flush_first) begin
            step_push = 1'b1;
            open_next_valid = 1'b1;
            open_keep = 1'b0;
            open_from_lane = 1'b1;
            open_write_mask = current_mask_first;
            open_next_line = stage_line[current_run];
            if (stage_needs_end[current_run]) begin
              step_next = STEP_END;
            end else begin
              step_run_done = 1'b1;
            end
          end else if (stage_needs_end[current_run]) begin
            step_push = 1'b1;
            step_merged = 1'b1;
            step_close = stage_close[current_run] && !stage_straddle[current_run];
            open_keep = 1'b0;
            open_next_valid = stage_straddle[current_run];
            open_from_lane = stage_straddle[current_run];
            open_write_mask = current_mask_wrap;
            open_next_line = stage_next_line[current_run];
            if (stage_needs_tail[current_run]) begin
              step_next = STEP_TAIL;
            end else begin
              step_run_done = 1'b1;
            end
          end else begin
            open_next_valid = 1'b1;
            open_keep = open_valid;
            open_from_lane = 1'b1;
            open_write_mask = current_mask_first;
            open_next_line = stage_line[current_run];
            step_run_done = 1'b1;
          end
        end
        STEP_END: begin
          step_push = 1'b1;
          step_close = stage_close[current_run] && !stage_straddle[current_run];
          open_keep = 1'b0;
          open_next_valid = stage_straddle[current_run];
          open_from_lane = stage_straddle[current_run];
          open_write_mask = current_mask_wrap;
          open_next_line = stage_next_line[current_run];
          if (stage_needs_tail[current_run]) begin
            step_next = STEP_TAIL;
          end else begin
            step_run_done = 1'b1;
          end
        end
        default: begin
          step_push = 1'b1;
          step_close = 1'b1;
          open_keep = 1'b0;
          open_next_valid = 1'b0;
          step_run_done = 1'b1;
        end
      endcase

      // A second run that needs no push of its own starts its line in the same cycle.
      if (step_run_done) begin
        if (!current_run && stage_second_run) begin
          if (!open_next_valid && !stage_needs_end[1] && !stage_needs_tail[1]) begin
            open_next_valid = 1'b1;
            open_keep = 1'b0;
            open_from_lane = 1'b1;
            open_write_mask = second_mask_first;
            open_source_run = 1'b1;
            open_next_line = stage_line[1];
            step_lane_done = 1'b1;
          end else begin
            step_next_run = 1'b1;
            step_next = STEP_FIRST;
          end
        end else begin
          step_lane_done = 1'b1;
        end
      end
    end else if (open_valid && (open_covered || idle_expired)) begin
      step_push = 1'b1;
      open_keep = 1'b0;
      open_next_valid = 1'b0;
    end

    step_stall = step_push && queue_full;
  end

  // PUSH LINE
  logic              push;
  logic [511:0]      push_data;
  logic [63:0]       push_strobe;
  logic [63:0]       push_merge_mask;
  logic [57:0]       push_line;
  logic [6:0]        push_connection;
  logic              push_link;

  assign push = step_push && !queue_full;
  assign push_merge_mask = step_merged ? current_mask_first : 64'h0;
  assign push_strobe = open_strobe | push_merge_mask;
  assign push_line = open_valid ? open_line : stage_line[current_run];
  assign push_connection = open_valid ? open_connection : stage_connection;
  assign push_link = (push_connection == tail_connection) && !tail_close && (push_line == tail_next_line)
                   && (push_line[5:0] != 6'd0);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      push_data[8*i +: 8] = push_merge_mask[i] ? current_data[8*(i % 16) +: 8] : open_data[8*i +: 8];
    end
  end

  // STAGE ONE UPDATE
  logic capture;
  logic stage_advance;

  // A lane record without runs carries no bytes and only restarts the time-out.
  assign capture = lane_valid && run_valid[0];
  assign stage_advance = stage_valid && !step_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_covered <= 1'b0;
      stage_step <= STEP_FIRST;
      stage_run <= 1'b0;
    end else if (capture) begin
      stage_valid <= 1'b1;
      stage_covered <= flush_request;
      stage_step <= STEP_FIRST;
      stage_run <= 1'b0;
    end else begin
      stage_covered <= stage_covered || flush_request;
      if (stage_advance) begin
        stage_valid <= !step_lane_done;
        stage_step <= step_next;
        stage_run <= step_next_run;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      stage_connection <= lane_connection;
      stage_merge <= lane_merge;
      stage_first_last <= lane_last_step;
      stage_first_push <= lane_step_push;
      stage_second_run <= run_valid[1];
      stage_data <= align_data;
      stage_low <= align_low;
      stage_high <= align_high;
      stage_chunk[0] <= run_address[0][5:4];
      stage_chunk[1] <= run_address[1][5:4];
      stage_line <= run_line;
      stage_next_line <= run_next_line;
      stage_straddle <= run_straddle;
      stage_needs_end <= run_needs_end;
      stage_needs_tail <= run_needs_tail;
      stage_close <= run_close;
      stage_leaves_open <= run_leaves_open[0];
    end
  end

  // PREDICTION UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      predict_open <= 1'b0;
      predict_covered <= 1'b0;
    end else if (capture) begin
      predict_open <= run_leaves_open[lane_final_run];
      predict_covered <= flush_request;
    end else begin
      predict_open <= predict_open && !(!stage_valid && push);
      predict_covered <= predict_covered || flush_request;
    end
  end

  // OPEN LINE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_covered <= 1'b0;
      open_strobe <= 64'h0;
    end else if (step_stall || (!stage_valid && !step_push)) begin
      open_covered <= open_covered || (flush_request && open_valid);
    end else begin
      open_valid <= open_next_valid;
      open_strobe <= (open_keep ? open_strobe : 64'h0) | open_write_mask;
      if (!open_next_valid) begin
        open_covered <= 1'b0;
      end else if (open_from_lane) begin
        open_covered <= stage_covered || flush_request || (open_keep && open_covered);
      end else begin
        open_covered <= open_covered || flush_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_advance && open_from_lane) begin
      open_line <= open_next_line;
      open_connection <= stage_connection;
      for (int i = 0; i < 64; i++) begin
        if (open_write_mask[i]) begin
          open_data[8*i +: 8] <= stage_data[open_source_run][8*(i % 16) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= 4'd0;
    end else if (lane_valid) begin
      idle_count <= 4'd0;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // QUEUE UPDATE
  logic [2:0]   queue_after_pop;
  logic [2:0]   queue_next_count;
  logic         push_to_head;
  logic         head_from_buffer;
  logic [3:1]   link_next;
  logic [1:0]   chain_next;
  logic         burst_active_next;

  assign queue_after_pop = queue_count - 3'(beat_pop);
  assign queue_next_count = queue_after_pop + 3'(push);
  assign push_to_head = push && (queue_after_pop == 3'd0);
  assign head_from_buffer = beat_pop && (queue_count >= 3'd2);

  always_comb begin
    link_next = beat_pop ? {1'b0, queue_link[3:2]} : queue_link;
    if (push && (queue_after_pop != 3'd0)) begin
      link_next[queue_after_pop] = push_link;
    end
    if (!link_next[1]) begin
      chain_next = 2'd0;
    end else if (!link_next[2]) begin
      chain_next = 2'd1;
    end else if (!link_next[3]) begin
      chain_next = 2'd2;
    end else begin
      chain_next = 2'd3;
    end
  end

  always_comb begin
    if (burst_start) begin
      burst_active_next = burst_length[1:0] != 2'd0;
    end else if (beat_pop && burst_active) begin
      burst_active_next = burst_remaining != 2'd1;
    end else begin
      burst_active_next = burst_active;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      queue_link <= 3'b000;
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      burst_active <= 1'b0;
      burst_remaining <= 2'd0;
      burst_valid <= 1'b0;
      burst_length <= 8'd0;
    end else begin
      queue_count <= queue_next_count;
      queue_link <= link_next;
      if (head_from_buffer) begin
        buffer_read <= (buffer_read == 2'(BUFFER_LINES - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      if (push && !push_to_head) begin
        buffer_write <= (buffer_write == 2'(BUFFER_LINES - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      burst_active <= burst_active_next;
      if (burst_start) begin
        burst_remaining <= burst_length[1:0];
      end else if (beat_pop && burst_active) begin
        burst_remaining <= burst_remaining - 2'd1;
      end
      burst_valid <= (queue_next_count != 3'd0) && !burst_active_next;
      burst_length <= {6'd0, chain_next};
    end
  end

  // Three buffer entries, so the read select names each one and never reads past
  // the end.
  logic [511:0] buffer_head_data;
  logic [63:0]  buffer_head_strobe;
  logic [57:0]  buffer_head_line;

  always_comb begin
    case (buffer_read)
      2'd0: begin
        buffer_head_data = buffer_data[0];
        buffer_head_strobe = buffer_strobe[0];
        buffer_head_line = buffer_line[0];
      end
      2'd1: begin
        buffer_head_data = buffer_data[1];
        buffer_head_strobe = buffer_strobe[1];
        buffer_head_line = buffer_line[1];
      end
      default: begin
        buffer_head_data = buffer_data[2];
        buffer_head_strobe = buffer_strobe[2];
        buffer_head_line = buffer_line[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (push && !push_to_head) begin
      buffer_data[buffer_write] <= push_data;
      buffer_strobe[buffer_write] <= push_strobe;
      buffer_line[buffer_write] <= push_line;
    end
    if (head_from_buffer) begin
      beat_data <= buffer_head_data;
      beat_strobe <= buffer_head_strobe;
      head_line <= buffer_head_line;
    end else if (push_to_head) begin
      beat_data <= push_data;
      beat_strobe <= push_strobe;
      head_line <= push_line;
    end
    if (push) begin
      tail_connection <= push_connection;
      tail_next_line <= next_line_of(push_line);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_close <= 1'b1;
    end else if (push) begin
      tail_close <= step_close;
    end
  end

  assign burst_address = {head_line, 6'd0};

  // READY
  // The ready flag is registered, so it is computed for the lane that stage one will
  // hold in the next cycle: that lane must finish in one step, with queue room if
  // its step pushes a line.
  logic       next_stage_valid;
  logic       next_last_step;
  logic       next_step_push;
  logic [1:0] next_phase_step;
  logic       next_phase_run;

  always_comb begin
    next_phase_step = stage_advance ? step_next : stage_step;
    next_phase_run = stage_advance ? step_next_run : stage_run;
    next_stage_valid = capture || (stage_valid && !(stage_advance && step_lane_done));
    if (capture) begin
      next_last_step = lane_last_step;
      next_step_push = lane_step_push;
    end else if (!next_phase_run) begin
      case (next_phase_step)
        STEP_FIRST: begin
          next_last_step = stage_first_last;
          next_step_push = stage_first_push;
        end
        STEP_END: begin
          next_last_step = !stage_needs_tail[0]
                         && (!stage_second_run || (!stage_straddle[0] && !stage_needs_end[1] && !stage_needs_tail[1]));
          next_step_push = 1'b1;
        end
        default: begin
          next_last_step = !stage_second_run || (!stage_needs_end[1] && !stage_needs_tail[1]);
          next_step_push = 1'b1;
        end
      endcase
    end else begin
      case (next_phase_step)
        STEP_FIRST: begin
          next_last_step = (2'(stage_leaves_open) + 2'(stage_needs_end[1]) + 2'(stage_needs_tail[1])) <= 2'd1;
          next_step_push = stage_leaves_open || stage_needs_end[1] || stage_needs_tail[1];
        end
        STEP_END: begin
          next_last_step = !stage_needs_tail[1];
          next_step_push = 1'b1;
        end
        default: begin
          next_last_step = 1'b1;
          next_step_push = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_ready <= 1'b0;
    end else begin
      packer_ready <= !next_stage_valid || (next_last_step && (!next_step_push || (queue_next_count != 3'd4)));
    end
  end

  // FLUSH
  logic flush_complete;

  assign flush_complete = flush_pending && !flush_request && !(stage_valid && stage_covered)
                        && !(open_valid && open_covered);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
      line_pushed <= 1'b0;
    end else begin
      flush_pending <= flush_request || (flush_pending && !flush_complete);
      flush_done <= flush_complete;
      line_pushed <= push;
    end
  end

  assign busy = stage_valid || open_valid || (queue_count != 3'd0) || burst_active || flush_pending
              || line_pushed || flush_done;

endmodule

// Realigns an engine's lane runs to 64-byte host lines and offers each complete line as a one-beat burst.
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
  localparam int IDLE_LIMIT = 8;

  // LINE INCREMENT
  // The carry ripples inside 8-bit blocks and skips whole blocks, because a plain add
  // came out larger and a ripple over 58 bits too slow.
  function automatic logic [57:0] next_line_of(input logic [57:0] line);
    logic [7:0]  block_ones;
    logic [7:0]  block_carry;
    logic [57:0] carry;
    for (int b = 0; b < 8; b++) begin
      block_ones[b] = 1'b1;
      for (int i = 8 * b; i < 8 * b + 8 && i < 58; i++) begin
        block_ones[b] = block_ones[b] & line[i];
      end
    end
    block_carry[0] = 1'b1;
    for (int b = 1; b < 8; b++) begin
      block_carry[b] = block_carry[b - 1] & block_ones[b - 1];
    end
    for (int b = 0; b < 8; b++) begin
      carry[8 * b] = block_carry[b];
      for (int i = 8 * b + 1; i < 8 * b + 8 && i < 58; i++) begin
        carry[i] = carry[i - 1] & line[i - 1];
      end
    end
    next_line_of = line ^ carry;
  endfunction

  // RUN FIELDS
  logic [1:0][3:0] lane_shift;
  logic [1:0][6:0] lane_end;
  logic [1:0]      lane_straddle;
  logic [1:0]      lane_needs_end;
  logic [1:0]      lane_needs_tail;
  logic [1:0]      lane_leaves_open;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      lane_shift[r] = run_address[r][3:0] - run_first[r];
      lane_end[r] = {1'b0, run_address[r][5:0]} + {2'b00, run_count[r]};
      lane_straddle[r] = lane_end[r] > 7'd64;
      lane_needs_end[r] = lane_end[r][6] || (run_close[r] && !lane_straddle[r]);
      lane_needs_tail[r] = lane_straddle[r] && run_close[r];
      lane_leaves_open[r] = !run_close[r] && (lane_end[r] != 7'd64);
    end
  end

  // STAGE REGISTER
  // A lane's second run waits in the second fields until the first run is done.
  logic            stage_valid;
  logic            stage_covered;
  logic [1:0]      stage_step;
  logic            stage_second;
  logic            stage_merge;
  logic [6:0]      stage_connection;
  logic [127:0]    stage_data;
  logic [1:0][3:0] current_shift;   // one copy for each half of the lane
  logic [5:0]      current_start;
  logic [6:0]      current_end;
  logic            current_close;
  logic [57:0]     current_line;
  logic [3:0]      second_shift;
  logic [5:0]      second_start;
  logic [6:0]      second_end;
  logic            second_close;
  logic [57:0]     second_line;

  // CURRENT RUN
  logic         current_straddle;
  logic         current_needs_end;
  logic         current_needs_tail;
  logic [6:0]   current_limit;
  logic [57:0]  current_next_line;
  logic         second_straddle;
  logic         second_needs_end;
  logic         second_needs_tail;
  logic [63:0]  from_start;
  logic [127:0] rotated;

  assign current_straddle = current_end[6] && (current_end[5:0] != 6'd0);
  assign current_needs_end = current_end[6] || (current_close && !current_straddle);
  assign current_needs_tail = current_straddle && current_close;
  assign current_limit = current_end[6] ? 7'd64 : current_end;
  assign current_next_line = next_line_of(current_line);
  assign second_straddle = second_end[6] && (second_end[5:0] != 6'd0);
  assign second_needs_end = second_end[6] || (second_close && !second_straddle);
  assign second_needs_tail = second_straddle && second_close;

  // Bytes outside a line's strobe range are free, so a run writes every byte from
  // its start up and a new line writes all 64.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      from_start[i] = 6'(i) >= current_start;
    end
  end

  // Each byte moves to its host address modulo 16. Each half of the lane reads its
  // own copy of the shift, because a single copy drove 128 loads.
  logic [127:0] rotate_level [5];

  always_comb begin
    rotate_level[0] = stage_data;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        if (current_shift[b / 8][k]) begin
          rotate_level[k + 1][8*b +: 8] = rotate_level[k][8*((b + 16 - (1 << k)) % 16) +: 8];
        end else begin
          rotate_level[k + 1][8*b +: 8] = rotate_level[k][8*b +: 8];
        end
      end
    end
    rotated = rotate_level[4];
  end

  // OPEN LINE
  // A run joins the open line only where that line ends, so the strobes are always
  // one range of bytes. The open line also holds a complete line while the beat
  // register is taken.
  logic         open_valid;
  logic         open_complete;
  logic         open_covered;
  logic [57:0]  open_line;
  logic [511:0] open_data;
  logic [5:0]   open_low;
  logic [6:0]   open_high;
  logic         open_partial;

  assign open_partial = open_valid && !open_complete;

  // BEAT REGISTER
  logic         beat_valid;
  logic [57:0]  beat_line;
  logic [5:0]   beat_low;
  logic [6:0]   beat_high;

  // LINE STEP
  logic         first_flush;
  logic         idle_expired;
  logic [3:0]   idle_count;
  logic         timeout_push;
  logic         step_push;
  logic         step_merged;
  logic         step_keep;
  logic         step_open_after;
  logic         step_run_done;
  logic [1:0]   step_next;
  logic         step_write_all;
  logic         step_write_start;
  logic         step_take_run;
  logic         step_take_next;

  assign idle_expired = idle_count == 4'(IDLE_LIMIT);
  assign first_flush = (stage_step == STEP_FIRST) && open_partial && !stage_merge;
  assign timeout_push = !stage_valid && open_partial && (open_covered || idle_expired);

  // STEP DECODE
  // A step that pushes and leaves no open line still writes the pushed line into
  // the open line, where it waits as complete if the beat register is taken.
  always_comb begin
    step_push = 1'b0;
    step_merged = 1'b0;
    step_keep = 1'b0;
    step_open_after = 1'b1;
    step_run_done = 1'b1;
    step_next = STEP_FIRST;
    step_write_all = 1'b0;
    step_write_start = 1'b0;
    step_take_run = 1'b0;
    step_take_next = 1'b0;
    if (!stage_valid) begin
      step_push = timeout_push;
      step_open_after = 1'b0;
    end else begin
      case (stage_step)
        STEP_FIRST: begin
          if (first_flush) begin
            step_push = 1'b1;
            step_write_all = 1'b1;
            step_take_run = 1'b1;
            if (current_needs_end) begin
              step_run_done = 1'b0;
              step_next = STEP_END;
            end
          end else if (current_needs_end) begin
            step_push = 1'b1;
            step_merged = 1'b1;
            step_keep = open_partial && !current_straddle;
            step_open_after = current_straddle;
            step_write_all = current_straddle;
            step_write_start = !current_straddle;
            step_take_run = !current_straddle;
            step_take_next = current_straddle;
            if (current_needs_tail) begin
              step_run_done = 1'b0;
              step_next = STEP_TAIL;
            end
          end else begin
            step_keep = open_partial;
            step_write_all = !open_partial;
            step_write_start = open_partial;
            step_take_run = 1'b1;
          end
        end
        STEP_END: begin
          step_push = 1'b1;
          step_open_after = current_straddle;
          step_write_all = current_straddle;
          step_take_next = current_straddle;
          if (current_needs_tail) begin
            step_run_done = 1'b0;
            step_next = STEP_TAIL;
          end
        end
        default: begin
          step_push = 1'b1;
          step_open_after = 1'b0;
        end
      endcase
    end
  end

  // PUSH
  // A pushed line goes to the beat register only when that is empty and no complete
  // line waits ahead of it. The pop of this cycle is not looked at, so it reaches
  // only the beat valid flag and the ready flag, and never the wide enables.
  logic         step_blocked;
  logic         step_go;
  logic         push;
  logic         push_to_beat;
  logic         move_complete;

  assign step_blocked = (open_complete && beat_valid)
                      || (step_push && step_open_after && (beat_valid || open_complete));
  assign step_go = (stage_valid || timeout_push) && !step_blocked;
  assign push = step_push && step_go;
  assign push_to_beat = push && !beat_valid && !open_complete;
  assign move_complete = open_complete && !beat_valid;

  // OPEN LINE UPDATE
  // A step that writes from the run's start up waits only behind a complete line,
  // so its writes need no more than that test.
  logic [63:0] open_write;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      open_write[i] = (step_go && step_write_all)
                    || (step_write_start && !(open_complete && beat_valid) && from_start[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_complete <= 1'b0;
      open_covered <= 1'b0;
    end else if (step_go && step_push && !step_open_after) begin
      open_valid <= !push_to_beat;
      open_complete <= !push_to_beat;
      open_covered <= 1'b0;
    end else if (step_go) begin
      open_valid <= step_open_after;
      open_complete <= 1'b0;
      open_covered <= step_open_after && (stage_covered || flush_request || (step_keep && open_covered));
    end else if (move_complete) begin
      open_valid <= 1'b0;
      open_complete <= 1'b0;
      open_covered <= 1'b0;
    end else begin
      open_covered <= open_covered || (flush_request && open_valid);
    end
  end

  logic [57:0] open_line_next;
  logic [6:0]  open_high_next;

  always_comb begin
    open_line_next = open_line;
    open_high_next = open_high;
    if (step_go && step_take_next) begin
      open_line_next = current_next_line;
      open_high_next = {1'b0, current_end[5:0]};
    end else if (step_go && step_take_run) begin
      open_line_next = current_line;
      open_high_next = current_limit;
    end
  end

  always_ff @(posedge clk) begin
    open_line <= open_line_next;
    open_high <= open_high_next;
    if (step_go && step_take_next) begin
      open_low <= 6'd0;
    end else if (step_go && step_take_run) begin
      open_low <= step_keep ? open_low : current_start;
    end
    for (int i = 0; i < 64; i++) begin
      open_data[8*i +: 8] <= ({8{open_write[i]}} & rotated[8*(i % 16) +: 8])
                           | ({8{!open_write[i]}} & open_data[8*i +: 8]);
    end
  end

  // BEAT UPDATE
  // An empty beat register loads in every cycle, because what it takes without a
  // push is never offered. Its enable is then the valid flag alone.
  logic        beat_load;
  logic        beat_merge;
  logic [63:0] beat_take_lane;
  logic [63:0] beat_take_open;

  assign beat_load = move_complete || push_to_beat;
  assign beat_merge = step_merged && !open_complete;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_take_lane[i] = !beat_valid && beat_merge && from_start[i];
      beat_take_open[i] = !beat_valid && !(beat_merge && from_start[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load || (beat_valid && !beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_valid) begin
      beat_line <= beat_merge ? current_line : open_line;
      beat_low <= (beat_merge && !open_partial) ? current_start : open_low;
      beat_high <= beat_merge ? current_limit : open_high;
    end
    for (int i = 0; i < 64; i++) begin
      beat_data[8*i +: 8] <= ({8{beat_take_lane[i]}} & rotated[8*(i % 16) +: 8])
                           | ({8{beat_take_open[i]}} & open_data[8*i +: 8])
                           | ({8{beat_valid}} & beat_data[8*i +: 8]);
    end
  end

  // strobes from the range
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_strobe[i] = (6'(i) >= beat_low) && (7'(i) < beat_high);
    end
  end

  // one beat per burst
  assign burst_valid = beat_valid;
  assign burst_length = 8'd0;
  assign burst_address = {beat_line, 6'd0};

  // OPEN LINE PREDICTION
  // A lane is compared, as it is taken, with the line that the open line will hold
  // once the stage's lane is done, so that the merge decision is a register. A lane
  // is taken only when the stage's lane finishes in this cycle, so that line is the
  // open line's next value. A flush or time-out can only empty the open line early,
  // and a merge predicted for a line that is no longer open is ignored.
  logic        predict_open;
  logic        predict_covered;
  logic        lane_merge;
  logic        lane_flush_first;
  logic        capture;

  assign capture = lane_valid && run_valid[0];
  assign lane_merge = predict_open && !predict_covered && (lane_connection == stage_connection)
                    && (run_address[0][5:0] == open_high_next[5:0]) && (run_address[0][63:6] == open_line_next);
  assign lane_flush_first = predict_open && !lane_merge;

  always_ff @(posedge clk) begin
    if (reset) begin
      predict_open <= 1'b0;
      predict_covered <= 1'b0;
    end else if (capture) begin
      predict_open <= lane_leaves_open[run_valid[1]];
      predict_covered <= flush_request;
    end else begin
      predict_open <= predict_open && !(!stage_valid && push);
      predict_covered <= predict_covered || flush_request;
    end
  end

  // STAGE UPDATE
  logic stage_advance;
  logic stage_to_second;
  logic stage_done;

  assign stage_advance = stage_valid && !step_blocked;
  assign stage_to_second = step_run_done && stage_second;
  assign stage_done = stage_advance && step_run_done && !stage_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_covered <= 1'b0;
      stage_step <= STEP_FIRST;
    end else if (capture) begin
      stage_valid <= 1'b1;
      stage_covered <= flush_request;
      stage_step <= STEP_FIRST;
    end else begin
      stage_covered <= stage_covered || flush_request;
      if (stage_done) begin
        stage_valid <= 1'b0;
      end
      if (stage_advance) begin
        stage_step <= step_next;
      end
    end
  end

  // lane fields
  always_ff @(posedge clk) begin
    if (capture) begin
      stage_connection <= lane_connection;
    end
  end

  // The ready flag promises a free stage in the next cycle, so the lane fields load
  // on it alone. Only the connection, which the prediction reads after the lane is
  // done, waits for a lane.
  always_ff @(posedge clk) begin
    if (packer_ready) begin
      stage_data <= lane_data;
      stage_merge <= lane_merge;
      stage_second <= run_valid[1];
      current_shift <= {2{lane_shift[0]}};
      current_start <= run_address[0][5:0];
      current_end <= lane_end[0];
      current_close <= run_close[0];
      current_line <= run_address[0][63:6];
      second_shift <= lane_shift[1];
      second_start <= run_address[1][5:0];
      second_end <= lane_end[1];
      second_close <= run_close[1];
      second_line <= run_address[1][63:6];
    end else if (stage_advance && stage_to_second) begin
      stage_merge <= 1'b0;
      stage_second <= 1'b0;
      current_shift <= {2{second_shift}};
      current_start <= second_start;
      current_end <= second_end;
      current_close <= second_close;
      current_line <= second_line;
    end
  end

  // TIME-OUT
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= 4'd0;
    end else if (lane_valid) begin
      idle_count <= 4'd0;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // READY
  // The ready flag is registered, so it is computed for the lane that the stage will
  // hold in the next cycle. That lane must finish in one step even if the beat
  // register is not popped in that cycle.
  logic       next_stage_valid;
  logic [1:0] next_step;
  logic       next_flush_first;
  logic       next_more;
  logic       next_needs_end;
  logic       next_needs_tail;
  logic       next_straddle;
  logic       next_last;
  logic       next_push;
  logic       next_open_after;
  logic       next_beat_valid;
  logic       next_complete;

  always_comb begin
    next_stage_valid = capture || (stage_valid && !stage_done);
    next_step = stage_advance ? step_next : stage_step;
    next_flush_first = !stage_advance && first_flush;
    next_more = stage_second;
    next_needs_end = current_needs_end;
    next_needs_tail = current_needs_tail;
    next_straddle = current_straddle;
    if (capture) begin
      next_step = STEP_FIRST;
      next_flush_first = lane_flush_first;
      next_more = run_valid[1];
      next_needs_end = lane_needs_end[0];
      next_needs_tail = lane_needs_tail[0];
      next_straddle = lane_straddle[0];
    end else if (stage_advance && stage_to_second) begin
      next_more = 1'b0;
      next_needs_end = second_needs_end;
      next_needs_tail = second_needs_tail;
      next_straddle = second_straddle;
    end

    case (next_step)
      STEP_FIRST: begin
        next_push = next_flush_first || next_needs_end;
        next_open_after = next_flush_first || !next_needs_end || next_straddle;
        next_last = !next_more && (next_flush_first ? !next_needs_end : !next_needs_tail);
      end
      STEP_END: begin
        next_push = 1'b1;
        next_open_after = next_straddle;
        next_last = !next_more && !next_needs_tail;
      end
      default: begin
        next_push = 1'b1;
        next_open_after = 1'b0;
        next_last = !next_more;
      end
    endcase

    next_beat_valid = beat_load || (beat_valid && !beat_pop);
    next_complete = (step_go && step_push && !step_open_after && !push_to_beat)
                  || (open_complete && !move_complete && !step_go);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_ready <= 1'b0;
    end else begin
      packer_ready <= !next_stage_valid
                    || (next_last && !(next_complete && next_beat_valid)
                        && !(next_push && next_open_after && (next_beat_valid || next_complete)));
    end
  end

  // FLUSH
  logic flush_pending;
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

  assign busy = stage_valid || open_valid || beat_valid || flush_pending || line_pushed || flush_done;

endmodule

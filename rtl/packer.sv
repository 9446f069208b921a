// Realigns an engine's lane runs to 64-byte host lines and offers each complete line as a one-beat burst.
module packer (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // LANE INPUT
  input  logic             lane_valid,
  input  logic [6:0]       lane_connection,
  input  logic             lane_parity,      // transfer parity of the connection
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
  output logic [7:0]       burst_tag,        // transfer parity and connection of the beat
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
  function automatic logic [57:0] increment_carry_of(input logic [57:0] line);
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
    increment_carry_of = carry;
  endfunction

  // RUN FIELDS
  logic [1:0][3:0] lane_shift;
  logic [1:0][6:0] lane_end;
  logic [1:0]      lane_straddle;
  logic [1:0]      lane_needs_end;
  logic [1:0]      lane_needs_tail;
  logic [1:0]      lane_leaves_open;
  logic            lane_joined;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      lane_shift[r] = run_address[r][3:0] - run_first[r];
      lane_end[r] = {1'b0, run_address[r][5:0]} + {2'b00, run_count[r]};
      lane_straddle[r] = lane_end[r] > 7'd64;
      lane_needs_end[r] = lane_end[r][6] || (run_close[r] && !lane_straddle[r]);
      lane_needs_tail[r] = lane_straddle[r] && run_close[r];
      lane_leaves_open[r] = !run_close[r] && (lane_end[r] != 7'd64);
    end
    // A second run whose bytes take the first run's shift, after a first run that ends
    // exactly at its line's end, is handled as a straddle whose next line is the second
    // run's: one step pushes the first line and opens the second. Page-aligned entries
    // give exactly this at every entry change.
    lane_joined = run_valid[1] && (lane_end[0] == 7'd64) && (lane_shift[0] == lane_shift[1])
                && !lane_needs_end[1];
  end

  // STAGE REGISTER
  // Both runs of a lane load together. The first run's fields are the current run,
  // and the second run's fields move there once the first is done, unless the second run
  // is joined to the first and goes in the first run's step.
  logic                 stage_valid;
  logic                 stage_covered;
  logic [1:0]           stage_step;
  logic                 stage_second;
  logic                 stage_joined;   // the lane's second run is joined to its first
  logic                 stage_merge;
  logic [6:0]           stage_connection;
  logic                 stage_parity;
  logic [127:0]         stage_data;
  logic [3:0][3:0]      current_shift;  // one copy for each quarter of the lane
  logic [3:0]           second_shift;
  logic [1:0][5:0]      run_start;
  logic [1:0][6:0]      run_end;
  logic [1:0]           run_straddle;
  logic [1:0]           run_needs_end;
  logic [1:0]           run_needs_tail;
  logic [1:0][57:0]     run_line;

  // CURRENT RUN
  logic [5:0]      current_start;
  logic [6:0]      current_end;
  logic [57:0]     current_line;
  logic            current_straddle;
  logic            current_needs_end;
  logic            current_needs_tail;
  logic [6:0]      current_limit;
  logic            second_straddle;
  logic            second_needs_end;
  logic            second_needs_tail;
  logic [127:0]    rotated;

  assign current_start = run_start[0];
  assign current_end = run_end[0];
  assign current_line = run_line[0];

  assign current_straddle = run_straddle[0];
  assign current_needs_end = run_needs_end[0];
  assign current_needs_tail = run_needs_tail[0];
  assign current_limit = current_end[6] ? 7'd64 : current_end;
  assign second_straddle = run_straddle[1];
  assign second_needs_end = run_needs_end[1];
  assign second_needs_tail = run_needs_tail[1];

  // Each byte moves to its host address modulo 16. Each quarter of the lane reads its
  // own copy of the shift, because a single copy drove 128 loads.
  logic [127:0] rotate_level [5];

  always_comb begin
    rotate_level[0] = stage_data;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        if (current_shift[b / 4][k]) begin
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
  // is taken.
  logic         open_valid;
  logic         open_complete;
  logic         open_covered;
  logic [57:0]  open_base;
  logic         open_after_base;   // the open line follows the base line
  logic [57:0]  open_line;
  logic [7:0]   open_tag;
  logic [5:0]   open_low;
  logic [6:0]   open_high;
  logic         open_partial;

  assign open_partial = open_valid && !open_complete;

  // BEAT
  logic         beat_valid;
  logic [57:0]  beat_line_n;       // inverted, so that the flop's output drives the port
  logic [7:0]   beat_tag;
  logic [5:0]   beat_low;
  logic [6:0]   beat_high;

  // LINE STEP
  logic         first_flush;
  logic         idle_expired;
  logic [3:0]   idle_count;
  logic         timeout_push;
  logic         step_push;
  logic         step_keep;
  logic         step_open_after;
  logic         step_run_done;
  logic [1:0]   step_next;
  logic         step_take_run;
  logic         step_take_next;

  assign idle_expired = idle_count == 4'(IDLE_LIMIT);
  assign first_flush = (stage_step == STEP_FIRST) && open_partial && !stage_merge;
  assign timeout_push = !stage_valid && open_partial && (open_covered || idle_expired);

  // STEP DECODE
  always_comb begin
    step_push = 1'b0;
    step_keep = 1'b0;
    step_open_after = 1'b1;
    step_run_done = 1'b1;
    step_next = STEP_FIRST;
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
            step_take_run = 1'b1;
            if (current_needs_end) begin
              step_run_done = 1'b0;
              step_next = STEP_END;
            end
          end else if (current_needs_end) begin
            step_push = 1'b1;
            step_keep = open_partial && !current_straddle;
            step_open_after = current_straddle;
            step_take_run = !current_straddle;
            step_take_next = current_straddle;
            if (current_needs_tail) begin
              step_run_done = 1'b0;
              step_next = STEP_TAIL;
            end
          end else begin
            step_keep = open_partial;
            step_take_run = 1'b1;
          end
        end
        STEP_END: begin
          step_push = 1'b1;
          step_open_after = current_straddle;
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
  // A pushed line goes to the beat only when that is empty and no complete line
  // waits ahead of it. The pop of this cycle is not looked at, so it reaches only
  // the beat valid flag and the ready flag, and never the enables.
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

  // LINE BUFFERS
  // Two line buffers take turns as the open line and the beat, so a line goes to the
  // beat without a copy. Each byte has its own clock gate and takes the rotated lane
  // when written. A run writes every byte from its start up, and the line after a
  // straddle is written whole, because bytes outside a line's strobe range are free.
  logic                  open_select;     // buffer of the open line
  logic [1:0][511:0]     line_data;
  logic                  lane_go;
  logic                  lane_target;
  logic                  next_go;
  logic [63:0]           from_start;
  logic [1:0][63:0]      byte_write;

  assign lane_go = step_go && stage_valid && (stage_step == STEP_FIRST);
  assign lane_target = open_select ^ (first_flush || open_complete);
  assign next_go = step_go && step_take_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      from_start[i] = 6'(i) >= current_start;
      for (int p = 0; p < 2; p++) begin
        byte_write[p][i] = (lane_go && (lane_target == 1'(p)) && from_start[i])
                         || (next_go && (open_select != 1'(p)));
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    for (genvar i = 0; i < 64; i++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_data;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (byte_write[p][i]),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_data <= rotated[8*(i % 16) +: 8];
      end

      assign line_data[p][8*i +: 8] = byte_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_select <= 1'b0;
    end else if (push_to_beat || move_complete) begin
      open_select <= !open_select;
    end
  end

  // OPEN LINE UPDATE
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

  logic open_clk;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (step_go && (step_take_next || step_take_run)),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  // The open line keeps the run's line and a flag for the line after it, so that the
  // increment is on the way to the beat and not behind the step decode.
  always_ff @(posedge open_clk) begin
    open_base <= (step_take_next && stage_joined) ? run_line[1] : current_line;
    open_tag <= {stage_parity, stage_connection};
    open_after_base <= step_take_next && !stage_joined;
    if (step_take_next) begin
      open_high <= stage_joined ? run_end[1] : {1'b0, current_end[5:0]};
      open_low <= stage_joined ? run_start[1] : 6'd0;
    end else begin
      open_high <= current_limit;
      if (!step_keep) begin
        open_low <= current_start;
      end
    end
  end

  assign open_line = open_base ^ (open_after_base ? increment_carry_of(open_base) : 58'd0);

  // BEAT UPDATE
  // The beat's fields load in every cycle while it is empty, because what they take
  // without a push is never offered. So the lane's own fields are chosen whenever its
  // first step could push its line, which needs registers only.
  logic beat_load;
  logic beat_merge;
  logic beat_clk;

  assign beat_load = move_complete || push_to_beat;
  assign beat_merge = stage_valid && (stage_step == STEP_FIRST) && !open_complete
                    && (!open_valid || stage_merge);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load || (beat_valid && !beat_pop);
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (!beat_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_line_n <= ~(beat_merge ? current_line : open_line);
    beat_tag <= beat_merge ? {stage_parity, stage_connection} : open_tag;
    beat_low <= (beat_merge && !open_partial) ? current_start : open_low;
    beat_high <= beat_merge ? current_limit : open_high;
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
  assign burst_address = {~beat_line_n, 6'd0};
  assign burst_tag = beat_tag;
  assign beat_data = open_select ? line_data[0] : line_data[1];

  // OPEN LINE PREDICTION
  // A lane is compared, as it is taken, with the end of the last run taken before it,
  // which is where any open line ends, so that the merge decision is a register. A
  // flush or time-out can only empty the open line early, and a merge predicted for a
  // line that is no longer open is ignored. After a straddle the lane's line differs
  // from the run's line exactly in the increment carry, which avoids an adder here.
  logic        predict_open;
  logic        predict_covered;
  logic [57:0] line_difference;
  logic        match_end;
  logic        lane_merge;
  logic        lane_flush_first;
  logic        capture;

  // The end of the last run taken is kept in the second run's fields (see the stage register).
  logic [57:0] last_line;
  logic [6:0]  last_end;
  logic        last_straddle;
  logic [57:0] last_carry;

  assign last_line = run_line[1];
  assign last_end = run_end[1];
  assign last_straddle = run_straddle[1];
  assign last_carry = increment_carry_of(last_line);

  assign capture = lane_valid && run_valid[0];
  assign line_difference = run_address[0][63:6] ^ last_line;
  assign match_end = (line_difference == (last_straddle ? last_carry : 58'd0))
                     && (run_address[0][5:0] == last_end[5:0]);
  assign lane_merge = match_end && predict_open && !predict_covered
                    && (lane_connection == stage_connection);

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

  always_ff @(posedge clk) begin
    if (packer_ready) begin
      stage_merge <= lane_merge;
      stage_second <= run_valid[1] && !lane_joined;
    end else if (stage_advance && stage_to_second) begin
      stage_merge <= 1'b0;
      stage_second <= 1'b0;
    end
  end

  // The lane fields load only with a lane, so that after the lane is done the second
  // run's fields still give the end of its last run to the prediction.
  logic stage_clk;
  logic current_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // The second run's line, end and straddle are the first run's in a lane of one run, so
  // that they always hold the end of the lane's last run.
  always_ff @(posedge stage_clk) begin
    stage_connection <= lane_connection;
    stage_parity <= lane_parity;
    stage_data <= lane_data;
    stage_joined <= lane_joined;
    second_shift <= lane_shift[1];
    run_start[1] <= run_address[1][5:0];
    run_end[1] <= run_valid[1] ? lane_end[1] : lane_end[0];
    run_straddle[1] <= run_valid[1] ? lane_straddle[1] : lane_straddle[0];
    run_needs_end[1] <= lane_needs_end[1];
    run_needs_tail[1] <= lane_needs_tail[1];
    run_line[1] <= run_valid[1] ? run_address[1][63:6] : run_address[0][63:6];
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (capture || (stage_advance && stage_to_second)),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  // The ready flag chooses the source, because a lane is taken only while ready and
  // the second run moves up only while not.
  always_ff @(posedge current_clk) begin
    if (packer_ready) begin
      current_shift <= {4{lane_shift[0]}};
      run_start[0] <= run_address[0][5:0];
      run_end[0] <= lane_end[0];
      run_straddle[0] <= lane_straddle[0] || lane_joined;
      run_needs_end[0] <= lane_needs_end[0];
      run_needs_tail[0] <= lane_needs_tail[0];
      run_line[0] <= run_address[0][63:6];
    end else begin
      current_shift <= {4{second_shift}};
      run_start[0] <= run_start[1];
      run_end[0] <= run_end[1];
      run_straddle[0] <= run_straddle[1];
      run_needs_end[0] <= run_needs_end[1];
      run_needs_tail[0] <= run_needs_tail[1];
      run_line[0] <= run_line[1];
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
  // is not popped in that cycle. For a lane taken now, both outcomes of the merge
  // compare are worked out first, and the compare only chooses between them.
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
  logic       ready_staying;
  logic       ready_joining;
  logic       ready_flushing;

  always_comb begin
    next_stage_valid = stage_valid && !stage_done;
    next_step = stage_advance ? step_next : stage_step;
    next_flush_first = !stage_advance && first_flush;
    next_more = stage_second;
    next_needs_end = current_needs_end;
    next_needs_tail = current_needs_tail;
    next_straddle = current_straddle;
    if (stage_advance && stage_to_second) begin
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

    ready_staying = !next_stage_valid
                  || (next_last && !(next_complete && next_beat_valid)
                      && !(next_push && next_open_after && (next_beat_valid || next_complete)));

    // a lane taken now, at its first step
    ready_joining = !(run_valid[1] && !lane_joined) && !lane_needs_tail[0] && !(next_complete && next_beat_valid)
                  && !(lane_needs_end[0] && (lane_straddle[0] || lane_joined) && (next_beat_valid || next_complete));
    ready_flushing = !run_valid[1] && !lane_needs_end[0] && !next_complete && !next_beat_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_ready <= 1'b0;
    end else if (capture) begin
      packer_ready <= lane_flush_first ? ready_flushing : ready_joining;
    end else begin
      packer_ready <= ready_staying;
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

// One engine: parses the PDUs of its connections and places their data and tuples.
module engine
  import engine_pkg::*;
#(
  parameter int ENGINE_INDEX = 0,
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  // BEATS FROM THE DISPATCHER
  input  logic               beat_write,
  input  logic [511:0]       beat_data,
  input  logic [6:0]         beat_bytes,
  input  logic               beat_last,
  input  logic [6:0]         beat_index,
  output logic [2:0]         ingress_free,

  // ITEMS FROM THE INTAKE
  input  logic               item_write,
  input  logic [127:0]       item_data,
  output logic               item_room,

  // CREDITS AND EVENTS
  output logic               credit_valid,
  output logic [6:0]         credit_index,
  output logic [2:0]         credit_kind,
  input  logic               credit_taken,

  // DATA BURSTS
  output logic               data_burst_valid,
  output logic [63:0]        data_burst_address,
  output logic [7:0]         data_burst_length,
  output logic [511:0]       data_beat_data,
  output logic [63:0]        data_beat_strobe,
  input  logic               data_burst_start,
  input  logic               data_beat_pop,
  input  logic               data_write_response,
  input  logic               data_write_response_error,

  // METADATA BURSTS
  output logic               meta_burst_valid,
  output logic [63:0]        meta_burst_address,
  output logic [7:0]         meta_burst_length,
  output logic [127:0]       meta_beat_data,
  output logic [15:0]        meta_beat_strobe,
  input  logic               meta_burst_start,
  input  logic               meta_beat_pop,
  input  logic               meta_write_response,
  input  logic               meta_write_response_error,

  // REGISTER BANK
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [7:0]         access_offset,
  input  logic [31:0]        access_write_data,
  output logic               access_done,
  output logic [31:0]        access_read_data,
  output logic               access_error,

  // STATUS
  output logic               sweep_done,
  output logic               hold,
  output logic               locked,
  output logic               busy
);

  import crc_pkg::*;

  // MEMORY PORTS
  logic           read_enable;
  logic [6:0]     read_address;
  logic [383:0]   read_words;
  logic           write_enable;
  logic [6:0]     write_address;
  logic [383:0]   write_words;
  logic [383:0]   write_mask;
  logic           bist_select;
  logic           bist_read_enable;
  logic [6:0]     bist_read_address;
  logic           bist_write_enable;
  logic [6:0]     bist_write_address;
  logic [63:0]    bist_write_data;
  logic           bist_start;
  logic           bist_running;
  logic           bist_done;
  logic           bist_pass;
  logic [6:0]     bist_fail_map;
  logic           drained;
  logic           bist_clk;

  // Macro order: residue low and high, data cursor low and high, metadata cursor low and high.
  for (genvar macro = 0; macro < 6; macro++) begin : g_regfile
    regfile_128x64 u_regfile (
      .clk                (clk),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .write_enable       (write_enable & (|write_mask[64*macro+:64])),
      .write_address      (write_address),
      .write_data         (write_words[64*macro+:64]),
      .write_mask         (write_mask[64*macro+:64]),
      .read_data          (read_words[64*macro+:64]),
      .bist_select        (bist_select),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );
  end

  // SWEEP AFTER RESET
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_address <= 8'd0;
    end else if (!sweep_address[7]) begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  assign sweep_done = sweep_address[7];

  // INGRESS BUFFER
  logic         head_valid;
  logic [511:0] head_data;
  logic [6:0]   head_bytes;
  logic         head_last;
  logic [6:0]   head_index;
  logic         head_take;
  logic [3:0]   held_valid;
  logic [6:0]   held_index [4];

  ingress_buffer u_ingress_buffer (
    .clk         (clk),
    .reset       (reset),
    .write       (beat_write),
    .write_data  (beat_data),
    .write_bytes (beat_bytes),
    .write_last  (beat_last),
    .write_index (beat_index),
    .free        (ingress_free),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_bytes  (head_bytes),
    .head_last   (head_last),
    .head_index  (head_index),
    .take        (head_take),
    .held_valid  (held_valid),
    .held_index  (held_index)
  );

  // WRITE FORWARDING
  // A beat waiting for its connection's words takes every write of that index, including
  // the write on the edge of its own read, which the regfile answers with the old word.
  logic           last_write_enable;
  logic [6:0]     last_write_address;
  logic [383:0]   last_write_words;
  logic [383:0]   last_write_mask;

  always_ff @(posedge clk) begin
    last_write_enable <= write_enable;
    last_write_address <= write_address;
    last_write_words <= write_words;
    last_write_mask <= write_mask;
  end

  function automatic logic [383:0] merge_write(input logic [383:0] words, input logic [6:0] index,
                                               input logic enable, input logic [6:0] address,
                                               input logic [383:0] data, input logic [383:0] mask);
    merge_write = words;
    if (enable && (address == index)) begin
      merge_write = (words & ~mask) | (data & mask);
    end
  endfunction

  // NEXT BEAT: STATE READ
  logic           next_valid;
  logic           next_pending;
  logic [511:0]   next_data;
  logic [6:0]     next_bytes;
  logic [6:0]     next_index;
  logic [383:0]   next_words;
  logic [383:0]   next_words_now;
  logic           next_to_current;

  always_comb begin
    if (next_pending) begin
      next_words_now = merge_write(read_words, next_index, last_write_enable, last_write_address, last_write_words, last_write_mask);
    end else begin
      next_words_now = next_words;
    end
    next_words_now = merge_write(next_words_now, next_index, write_enable, write_address, write_words, write_mask);
  end

  assign head_take = head_valid & (~next_valid | next_to_current) & sweep_done & ~bist_select;
  assign read_enable = head_take;
  assign read_address = head_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      if (head_take) begin
        next_valid <= 1'b1;
        next_pending <= 1'b1;
      end else begin
        if (next_to_current) begin
          next_valid <= 1'b0;
        end
        next_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      next_data <= head_data;
      next_bytes <= head_bytes;
      next_index <= head_index;
    end
    next_words <= next_words_now;
  end

  // CURRENT BEAT AND RUN CONTROL
  logic           current_valid;
  logic [511:0]   current_data;
  logic [6:0]     current_bytes;
  logic [6:0]     current_index;
  logic [383:0]   current_words;
  logic [5:0]     current_position;
  logic           run_open;
  logic [6:0]     run_index;
  logic [1:0]     run_id;
  logic [3:0]     idle_count;
  logic           stall_issue;
  logic           pipe_stall;
  logic           cursor_stall;

  // lane geometry
  logic [1:0]     lane_number;
  logic [6:0]     lane_remaining;
  logic [4:0]     lane_start;
  logic [4:0]     lane_end;
  logic [127:0]   lane_data;
  logic [4:0]     consumed_end;
  logic           beat_finished;

  // issue decision
  logic           issue_lane;
  logic           issue_close;
  logic           issue_start;
  logic           writeback_pending;
  logic           hazard;
  logic           clear_wants_run;

  residue_word_t  load_residue_now;
  data_word_t     load_data_now;
  meta_word_t     load_meta_now;

  assign load_residue_now = current_words[127:0];
  assign load_data_now = current_words[255:128];
  assign load_meta_now = current_words[383:256];

  always_comb begin
    lane_number = current_position[5:4];
    lane_remaining = current_bytes - {lane_number, 4'b0000};
    lane_start = {1'b0, current_position[3:0]};
    lane_end = (lane_remaining >= 7'd16) ? 5'd16 : lane_remaining[4:0];
    lane_data = current_data[128*lane_number+:128];
  end

  // parser outputs for the presented lane
  logic           digest_open;
  logic           data_present;
  logic [4:0]     data_first_now;
  parse_lane_t    p1;
  logic [1:0]     p1_run_id;

  // close lanes on their way to the write-back
  logic [3:0]     close_in_flight;
  logic [6:0]     close_index [4];
  logic           p2_valid;
  logic           p2_run_close;
  logic [6:0]     p2_index;
  logic           p3_valid;
  logic           p3_run_close;
  logic [6:0]     p3_index;
  logic           p4_valid;
  logic           p4_run_close;
  logic [6:0]     p4_index;

  always_comb begin
    close_in_flight[0] = p1.valid & p1.run_close;
    close_index[0] = p1.index;
    close_in_flight[1] = p2_valid & p2_run_close;
    close_index[1] = p2_index;
    close_in_flight[2] = p3_valid & p3_run_close;
    close_index[2] = p3_index;
    close_in_flight[3] = p4_valid & p4_run_close;
    close_index[3] = p4_index;
  end

  always_comb begin
    writeback_pending = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (close_in_flight[stage] && (close_index[stage] == current_index)) begin
        writeback_pending = 1'b1;
      end
    end
  end

  logic clear_waiting;
  logic [6:0] clear_index;

  assign clear_wants_run = clear_waiting & run_open & (clear_index == run_index);
  assign stall_issue = cursor_stall | pipe_stall;

  // A resumed range needs the corrected value of the lane that stopped it, and a resumed
  // guard needs its loop register after the previous data lane: such a lane waits a cycle.
  always_comb begin
    hazard = 1'b0;
    if (p1.valid && !p1.run_close && (p1_run_id == run_id)) begin
      if (p1.digest_pause && digest_open) begin
        hazard = 1'b1;
      end
      if ((|p1.data_mask) && data_present && !((p1.data_end == 5'd16) && (data_first_now == 5'd0))) begin
        hazard = 1'b1;
      end
    end
  end

  always_comb begin
    issue_lane = 1'b0;
    issue_close = 1'b0;
    issue_start = 1'b0;
    if (!stall_issue && sweep_done && !bist_select) begin
      if (current_valid) begin
        if (run_open && (current_index == run_index)) begin
          issue_lane = ~hazard;
        end else if (run_open) begin
          issue_close = 1'b1;
        end else if (!writeback_pending) begin
          issue_lane = 1'b1;
          issue_start = 1'b1;
        end
      end else if (run_open && ((idle_count == 4'd8) || clear_wants_run)) begin
        issue_close = 1'b1;
      end
    end
  end

  assign beat_finished = issue_lane & (({1'b0, lane_number, 4'b0000} + 7'(consumed_end)) >= current_bytes);
  assign next_to_current = next_valid & (~current_valid | beat_finished);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      run_open <= 1'b0;
      run_id <= 2'd0;
      idle_count <= 4'd0;
    end else begin
      if (next_to_current) begin
        current_valid <= 1'b1;
      end else if (beat_finished) begin
        current_valid <= 1'b0;
      end
      if (issue_close) begin
        run_open <= 1'b0;
      end
      if (issue_start) begin
        run_open <= 1'b1;
        run_index <= current_index;
        run_id <= run_id + 2'd1;
      end
      if (issue_lane || issue_close || current_valid) begin
        idle_count <= 4'd0;
      end else if (run_open && (idle_count != 4'd8)) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_to_current) begin
      current_data <= next_data;
      current_bytes <= next_bytes;
      current_index <= next_index;
      current_words <= next_words_now;
      current_position <= 6'd0;
    end else begin
      current_words <= merge_write(current_words, current_index, write_enable, write_address, write_words, write_mask);
      if (issue_lane) begin
        if (consumed_end == lane_end) begin
          current_position <= {lane_number + 2'd1, 4'b0000};
        end else begin
          current_position <= {lane_number, consumed_end[3:0]};
        end
      end
    end
  end

  // P0: PARSER
  logic [1:0] lane_run_id;
  logic [3:0] sticky_fatal;

  assign lane_run_id = issue_start ? run_id + 2'd1 : run_id;

  pdu_parser u_pdu_parser (
    .clk           (clk),
    .reset         (reset),
    .lane_valid    (issue_lane | issue_close),
    .run_start     (issue_start),
    .run_close     (issue_close),
    .lane_index    (issue_close ? run_index : current_index),
    .lane_data     (lane_data),
    .lane_start    (issue_close ? 5'd0 : lane_start),
    .lane_end      (issue_close ? 5'd0 : lane_end),
    .load_state    (load_residue_now),
    .late_fatal    (sticky_fatal[lane_run_id] & ~issue_start),
    .stall         (stall_issue),
    .consumed_end  (consumed_end),
    .digest_open   (digest_open),
    .data_present  (data_present),
    .data_first_now(data_first_now),
    .lane_out      (p1)
  );

  // words loaded with a run's first lane, and the run id beside the parser's lane
  data_word_t    p1_load_data;
  meta_word_t    p1_load_meta;
  residue_word_t p1_load_residue;

  always_ff @(posedge clk) begin
    if (!stall_issue) begin
      p1_run_id <= lane_run_id;
      if (issue_start) begin
        p1_load_data <= load_data_now;
        p1_load_meta <= load_meta_now;
        p1_load_residue <= load_residue_now;
      end
    end
  end

  // P1: DESCRIPTOR POOL LOOKUP, CURSOR AND DIGEST LOOP
  logic        data_item_valid;
  item_t       data_item;
  logic        meta_item_valid;
  item_t       meta_item;
  logic        consume_data;
  logic        consume_meta;
  logic        cursor_data_empty;
  logic        cursor_meta_empty;
  logic        transfer_ended;
  logic [15:0] guard_state;
  logic [3:0]  guard_deficit;

  // cursor outputs (P2)
  logic          p2_run_start;
  logic [127:0]  p2_data;
  logic          p2_drop;
  logic          p2_check_fail;
  logic          p2_beyond;
  logic [15:0]   p2_guard_loop_mask;
  logic [4:0]    p2_guard_loop_end;
  logic          p2_guard_seed;
  logic [15:0]   p2_guard_seed_value;
  logic [15:0]   p2_guard_close_mask;
  logic [4:0]    p2_guard_close_end;
  logic          p2_guard_split;
  logic          p2_guard_close_seed;
  logic [15:0]   p2_guard_close_seed_value;
  logic          p2_guard_close;
  logic          p2_guard_pause;
  logic [1:0]    p2_run_valid;
  logic [63:0]   p2_run_address [2];
  logic [3:0]    p2_run_first [2];
  logic [4:0]    p2_run_count [2];
  logic [1:0]    p2_run_close_entry;
  logic          p2_tuple_valid;
  logic [63:0]   p2_tuple_address;
  logic [31:0]   p2_tuple_reference;
  logic [15:0]   p2_tuple_application;
  logic          p2_tuple_close;
  logic          p2_transfer_done;
  logic          p2_pdu_end;
  logic          p2_pdu_end_h2c;
  logic [15:0]   p2_header_digest_mask;
  logic [15:0]   p2_data_digest_mask;
  logic [31:0]   p2_digest_index;
  residue_word_t p2_residue;
  data_word_t    p2_data_word;
  meta_word_t    p2_meta_word;

  cursor u_cursor (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (test_enable),
    .lane                   (p1),
    .load_data              (p1_load_data),
    .load_meta              (p1_load_meta),
    .load_residue           (p1_load_residue),
    .data_item_valid        (data_item_valid),
    .data_item              (data_item),
    .meta_item_valid        (meta_item_valid),
    .meta_item              (meta_item),
    .consume_data           (consume_data),
    .consume_meta           (consume_meta),
    .data_emptied           (cursor_data_empty),
    .meta_emptied           (cursor_meta_empty),
    .transfer_ended         (transfer_ended),
    .guard_loop_state       (guard_state),
    .downstream_stall       (pipe_stall),
    .stall                  (cursor_stall),
    .out_valid              (p2_valid),
    .out_run_start          (p2_run_start),
    .out_run_close          (p2_run_close),
    .out_index              (p2_index),
    .out_data               (p2_data),
    .out_drop               (p2_drop),
    .out_check_fail         (p2_check_fail),
    .out_beyond             (p2_beyond),
    .out_guard_loop_mask    (p2_guard_loop_mask),
    .out_guard_loop_end     (p2_guard_loop_end),
    .out_guard_seed         (p2_guard_seed),
    .out_guard_seed_value   (p2_guard_seed_value),
    .out_guard_close_mask   (p2_guard_close_mask),
    .out_guard_close_end    (p2_guard_close_end),
    .out_guard_split        (p2_guard_split),
    .out_guard_close_seed   (p2_guard_close_seed),
    .out_guard_close_seed_value (p2_guard_close_seed_value),
    .out_guard_close        (p2_guard_close),
    .out_guard_pause        (p2_guard_pause),
    .out_run_valid          (p2_run_valid),
    .out_run_address        (p2_run_address),
    .out_run_first          (p2_run_first),
    .out_run_count          (p2_run_count),
    .out_run_close_entry    (p2_run_close_entry),
    .out_tuple_valid        (p2_tuple_valid),
    .out_tuple_address      (p2_tuple_address),
    .out_tuple_reference    (p2_tuple_reference),
    .out_tuple_application  (p2_tuple_application),
    .out_tuple_close        (p2_tuple_close),
    .out_transfer_done      (p2_transfer_done),
    .out_pdu_end            (p2_pdu_end),
    .out_pdu_end_h2c        (p2_pdu_end_h2c),
    .out_header_digest_mask (p2_header_digest_mask),
    .out_data_digest_mask   (p2_data_digest_mask),
    .out_digest_index       (p2_digest_index),
    .out_residue            (p2_residue),
    .out_data_word          (p2_data_word),
    .out_meta_word          (p2_meta_word)
  );

  // digest ranges of the lane at P1
  logic [15:0] digest_loop_mask;
  logic [4:0]  digest_loop_end;
  logic        digest_loop_seed;
  logic [31:0] digest_seed_value;
  logic [15:0] digest_close_mask;
  logic [4:0]  digest_close_end;
  logic        digest_close_split;
  logic        digest_close_seed;
  logic [31:0] digest_close_seed_value;
  logic        digest_close_loop;
  logic        digest_closed_valid;
  logic [31:0] digest_closed_value;
  logic        digest_paused_valid;
  logic [31:0] digest_paused_value;
  logic [31:0] digest_resume_value;

  // seeds of a digest range that starts at byte a: init * x^(-8a)
  function automatic logic [15:0][31:0] digest_seed_table();
    for (int bytes = 0; bytes < 16; bytes++) begin
      digest_seed_table[bytes] = multiply32(CRC32C_INIT, back_factor32(bytes));
    end
  endfunction

  localparam logic [15:0][31:0] DIGEST_SEED = digest_seed_table();

  function automatic logic [31:0] digest_seed(input logic [3:0] position);
    digest_seed = DIGEST_SEED[position];
  endfunction

  assign digest_resume_value = p1.run_start ? p1_load_residue.digest : digest_paused_value;

  always_comb begin
    digest_loop_mask = 16'h0;
    digest_loop_end = p1.lane_end;
    digest_loop_seed = 1'b0;
    digest_seed_value = digest_resume_value;
    digest_close_mask = 16'h0;
    digest_close_end = p1.lane_end;
    digest_close_split = 1'b0;
    digest_close_seed = 1'b0;
    digest_close_seed_value = digest_resume_value;
    digest_close_loop = 1'b0;
    if (p1.header_close && p1.data_open) begin
      digest_close_seed = p1.digest_resume;
      digest_close_mask = p1.header_mask;
      digest_close_end = p1.header_close_end;
      digest_close_split = 1'b1;
      digest_loop_mask = p1.data_mask;
      digest_loop_end = p1.data_end;
      digest_loop_seed = 1'b1;
      digest_seed_value = digest_seed(p1.data_open_position);
    end else if (p1.data_close && p1.header_open) begin
      // a short PDU's data range can open and end in this lane
      digest_close_seed = p1.data_open | p1.digest_resume;
      digest_close_seed_value = p1.data_open ? digest_seed(p1.data_open_position) : digest_resume_value;
      digest_close_mask = p1.data_mask;
      digest_close_end = p1.data_end;
      digest_close_split = 1'b1;
      digest_loop_mask = p1.header_mask;
      digest_loop_seed = 1'b1;
      digest_seed_value = digest_seed(p1.header_open_position);
    end else if (|p1.header_mask) begin
      digest_loop_mask = p1.header_mask;
      digest_loop_end = p1.header_close ? p1.header_close_end : p1.lane_end;
      digest_loop_seed = p1.header_open | p1.digest_resume;
      if (p1.header_open) begin
        digest_seed_value = digest_seed(p1.header_open_position);
      end
      digest_close_loop = p1.header_close;
    end else if (|p1.data_mask) begin
      digest_loop_mask = p1.data_mask;
      digest_loop_end = p1.data_end;
      digest_loop_seed = p1.data_open | p1.digest_resume;
      if (p1.data_open) begin
        digest_seed_value = digest_seed(p1.data_open_position);
      end
      digest_close_loop = p1.data_close;
    end
  end

  digest_crc u_digest_crc (
    .clk          (clk),
    .advance      (~pipe_stall),
    .lane_valid   (p1.valid & ~cursor_stall & ~p1.drop),
    .lane_data    (p1.data),
    .loop_mask    (digest_loop_mask),
    .loop_end     (digest_loop_end),
    .loop_seed    (digest_loop_seed),
    .seed_value   (digest_seed_value),
    .close_mask   (digest_close_mask),
    .close_end    (digest_close_end),
    .close_split  (digest_close_split),
    .close_seed   (digest_close_seed),
    .close_seed_value (digest_close_seed_value),
    .close_loop   (digest_close_loop),
    .pause_loop   (p1.digest_pause),
    .closed_valid (digest_closed_valid),
    .closed_value (digest_closed_value),
    .paused_valid (digest_paused_valid),
    .paused_value (digest_paused_value),
    .state        (),
    .deficit      ()
  );

  // which digest range closed in a lane
  logic p2_closed_header;
  logic p3_closed_header;

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      p2_closed_header <= p1.header_close;
      p3_closed_header <= p2_closed_header;
    end
  end

  // per-run values that the close lane needs at the write-back
  logic [1:0]  p2_run_id;
  logic        p1_guard_fresh;
  logic        p2_guard_fresh;
  logic [15:0] run_loaded_guard;
  logic [15:0] p2_loaded_guard;
  logic [15:0] p3_loaded_guard;
  logic [15:0] p4_loaded_guard;

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      p2_run_id <= p1_run_id;
      if (p1.valid && !cursor_stall) begin
        if (p1.run_start) begin
          p1_guard_fresh <= ~(|p1.data_mask);
          run_loaded_guard <= p1_load_residue.guard;
        end else if (|p1.data_mask) begin
          p1_guard_fresh <= 1'b0;
        end
        p2_guard_fresh <= p1.run_start ? ~(|p1.data_mask) : (p1_guard_fresh & ~(|p1.data_mask));
        p2_loaded_guard <= p1.run_start ? p1_load_residue.guard : run_loaded_guard;
      end
    end
  end

  // P2: GUARD LOOP
  logic        guard_closed_valid;
  logic [15:0] guard_closed_value;
  logic        guard_paused_valid;
  logic [15:0] guard_paused_value;

  guard_crc u_guard_crc (
    .clk          (clk),
    .advance      (~pipe_stall),
    .lane_valid   (p2_valid & ~p2_drop),
    .lane_data    (p2_data),
    .loop_mask    (p2_guard_loop_mask),
    .loop_end     (p2_guard_loop_end),
    .loop_seed    (p2_guard_seed),
    .seed_value   (p2_guard_seed_value),
    .close_mask   (p2_guard_close_mask),
    .close_end    (p2_guard_close_end),
    .close_split  (p2_guard_split),
    .close_seed   (p2_guard_close_seed),
    .close_seed_value (p2_guard_close_seed_value),
    .close_loop   (p2_guard_close),
    .pause_loop   (p2_guard_pause),
    .closed_valid (guard_closed_valid),
    .closed_value (guard_closed_value),
    .paused_valid (guard_paused_valid),
    .paused_value (guard_paused_value),
    .state        (guard_state),
    .deficit      (guard_deficit)
  );

  // P3: DIGEST COMPARE
  logic          p3_run_start;
  logic [1:0]    p3_run_id;
  logic [127:0]  p3_data;
  logic          p3_drop;
  logic          p3_check_fail;
  logic          p3_beyond;
  logic [1:0]    p3_run_valid;
  logic [63:0]   p3_run_address [2];
  logic [3:0]    p3_run_first [2];
  logic [4:0]    p3_run_count [2];
  logic [1:0]    p3_run_close_entry;
  logic          p3_tuple_valid;
  logic [63:0]   p3_tuple_address;
  logic [31:0]   p3_tuple_reference;
  logic [15:0]   p3_tuple_application;
  logic          p3_tuple_close;
  logic          p3_transfer_done;
  logic          p3_pdu_end;
  logic          p3_pdu_end_h2c;
  logic [15:0]   p3_header_digest_mask;
  logic [15:0]   p3_data_digest_mask;
  logic [31:0]   p3_digest_index;
  residue_word_t p3_residue;
  data_word_t    p3_data_word;
  meta_word_t    p3_meta_word;
  logic          p3_guard_fresh;
  residue_word_t p3_load_residue;

  // a header error is counted when its run first turns fatal
  logic p2_late;
  logic p3_header_error;

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      p3_header_error <= p2_late & ~sticky_fatal[p2_run_id];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else if (!pipe_stall) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      p3_run_start <= p2_run_start;
      p3_run_close <= p2_run_close;
      p3_index <= p2_index;
      p3_run_id <= p2_run_id;
      p3_data <= p2_data;
      p3_drop <= p2_drop;
      p3_check_fail <= p2_check_fail;
      p3_beyond <= p2_beyond;
      p3_run_valid <= p2_run_valid;
      p3_run_address <= p2_run_address;
      p3_run_first <= p2_run_first;
      p3_run_count <= p2_run_count;
      p3_run_close_entry <= p2_run_close_entry;
      p3_tuple_valid <= p2_tuple_valid;
      p3_tuple_address <= p2_tuple_address;
      p3_tuple_reference <= p2_tuple_reference;
      p3_tuple_application <= p2_tuple_application;
      p3_tuple_close <= p2_tuple_close;
      p3_transfer_done <= p2_transfer_done;
      p3_pdu_end <= p2_pdu_end;
      p3_pdu_end_h2c <= p2_pdu_end_h2c;
      p3_header_digest_mask <= p2_header_digest_mask;
      p3_data_digest_mask <= p2_data_digest_mask;
      p3_digest_index <= p2_digest_index;
      p3_residue <= p2_residue;
      p3_data_word <= p2_data_word;
      p3_meta_word <= p2_meta_word;
      p3_guard_fresh <= p2_guard_fresh;
      p3_loaded_guard <= p2_loaded_guard;
    end
  end

  // the words loaded with the run reach P3 beside its first lane
  residue_word_t p2_load_residue;

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      if (!cursor_stall) begin
        p2_load_residue <= p1_load_residue;
      end
      p3_load_residue <= p2_load_residue;
    end
  end

  logic [31:0] expected_digest;
  logic        compare_mismatch;
  logic        transfer_error;
  logic [31:0] expected_before;
  logic [31:0] header_expected;
  logic [31:0] data_expected;
  logic [31:0] expected_now;
  logic        mismatch_before;
  logic        header_mismatch;
  logic        data_mismatch;
  logic        mismatch_now;
  logic        transfer_error_now;
  logic        header_verdict;
  logic        data_verdict;
  logic        header_first;
  logic        data_first;
  logic        header_digest_fail;
  logic        data_digest_fail;
  logic [1:0]  digest_byte_index;

  // A lane can hold the end of one digest and the start of the other; each is compared
  // with its own value, and a digest split over lanes keeps its partial result.
  always_comb begin
    expected_before = p3_run_start ? p3_load_residue.digest : expected_digest;
    mismatch_before = p3_run_start ? p3_load_residue.digest_mismatch : compare_mismatch;
    transfer_error_now = p3_run_start ? p3_load_residue.transfer_error : transfer_error;
    header_expected = expected_before;
    data_expected = expected_before;
    expected_now = expected_before;
    if (digest_closed_valid) begin
      expected_now = reverse32(digest_closed_value) ^ 32'hFFFFFFFF;
      if (p3_closed_header) begin
        header_expected = expected_now;
      end else begin
        data_expected = expected_now;
      end
    end
    header_verdict = 1'b0;
    data_verdict = 1'b0;
    header_first = 1'b0;
    data_first = 1'b0;
    header_mismatch = 1'b0;
    data_mismatch = 1'b0;
    for (int position = 0; position < 16; position++) begin
      digest_byte_index = p3_digest_index[2*position+:2];
      if (p3_header_digest_mask[position]) begin
        if (p3_data[8*position+:8] != header_expected[8*digest_byte_index+:8]) begin
          header_mismatch = 1'b1;
        end
        if (digest_byte_index == 2'd0) begin
          header_first = 1'b1;
        end
        if (digest_byte_index == 2'd3) begin
          header_verdict = 1'b1;
        end
      end
      if (p3_data_digest_mask[position]) begin
        if (p3_data[8*position+:8] != data_expected[8*digest_byte_index+:8]) begin
          data_mismatch = 1'b1;
        end
        if (digest_byte_index == 2'd0) begin
          data_first = 1'b1;
        end
        if (digest_byte_index == 2'd3) begin
          data_verdict = 1'b1;
        end
      end
    end
    if ((|p3_header_digest_mask) && !header_first) begin
      header_mismatch = header_mismatch | mismatch_before;
    end
    if ((|p3_data_digest_mask) && !data_first) begin
      data_mismatch = data_mismatch | mismatch_before;
    end
    header_digest_fail = p3_valid & ~p3_drop & header_verdict & header_mismatch;
    data_digest_fail = p3_valid & ~p3_drop & data_verdict & data_mismatch;
    if (data_digest_fail) begin
      transfer_error_now = 1'b1;
    end
    // what a lane that ends inside a digest carries to the next
    mismatch_now = 1'b0;
    if ((|p3_header_digest_mask) && !header_verdict) begin
      mismatch_now = header_mismatch;
    end
    if ((|p3_data_digest_mask) && !data_verdict) begin
      mismatch_now = data_mismatch;
    end
    if (!(|p3_header_digest_mask) && !(|p3_data_digest_mask)) begin
      mismatch_now = mismatch_before;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_stall && p3_valid) begin
      expected_digest <= expected_now;
      compare_mismatch <= mismatch_now;
      transfer_error <= p3_transfer_done ? 1'b0 : transfer_error_now;
    end
  end

  // STICKY LATE FATAL OF EACH RUN
  assign p2_late = p2_valid & ~p2_drop & (p2_check_fail | p2_beyond);

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_fatal <= 4'h0;
    end else if (!pipe_stall) begin
      if (issue_start) begin
        sticky_fatal[lane_run_id] <= 1'b0;
      end
      if (p2_late) begin
        sticky_fatal[p2_run_id] <= 1'b1;
      end
      if (header_digest_fail) begin
        sticky_fatal[p3_run_id] <= 1'b1;
      end
    end
  end

  // P4: OUTPUTS AND WRITE-BACK
  logic [1:0]    p4_run_id;
  logic [127:0]  p4_data;
  logic          p4_drop;
  logic [1:0]    p4_run_valid;
  logic [63:0]   p4_run_address [2];
  logic [3:0]    p4_run_first [2];
  logic [4:0]    p4_run_count [2];
  logic [1:0]    p4_run_close_entry;
  logic          p4_tuple_valid;
  logic [63:0]   p4_tuple_address;
  logic [31:0]   p4_tuple_reference;
  logic [15:0]   p4_tuple_application;
  logic          p4_tuple_close;
  logic          p4_transfer_done;
  logic          p4_transfer_error;
  logic          p4_pdu_end;
  logic          p4_pdu_end_h2c;
  logic          p4_header_error;
  logic          p4_header_digest_fail;
  logic          p4_data_digest_fail;
  residue_word_t p4_residue;
  data_word_t    p4_data_word;
  meta_word_t    p4_meta_word;
  logic          p4_guard_fresh;
  logic [31:0]   p4_digest_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      p4_valid <= 1'b0;
    end else if (!pipe_stall) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_stall) begin
      p4_run_close <= p3_run_close;
      p4_index <= p3_index;
      p4_run_id <= p3_run_id;
      p4_data <= p3_data;
      p4_drop <= p3_drop | sticky_fatal[p3_run_id] | header_digest_fail | p3_check_fail;
      p4_run_valid <= p3_run_valid;
      p4_run_address <= p3_run_address;
      p4_run_first <= p3_run_first;
      p4_run_count <= p3_run_count;
      p4_run_close_entry <= p3_run_close_entry;
      p4_tuple_valid <= p3_tuple_valid;
      p4_tuple_address <= p3_tuple_address;
      p4_tuple_reference <= p3_tuple_reference;
      p4_tuple_application <= p3_tuple_application;
      p4_tuple_close <= p3_tuple_close;
      p4_transfer_done <= p3_transfer_done;
      p4_transfer_error <= transfer_error_now;
      p4_pdu_end <= p3_pdu_end;
      p4_pdu_end_h2c <= p3_pdu_end_h2c;
      p4_header_error <= p3_header_error;
      p4_header_digest_fail <= header_digest_fail & ~sticky_fatal[p3_run_id];
      p4_data_digest_fail <= data_digest_fail;
      p4_residue <= p3_residue;
      p4_data_word <= p3_data_word;
      p4_meta_word <= p3_meta_word;
      p4_guard_fresh <= p3_guard_fresh;
      p4_loaded_guard <= p3_loaded_guard;
      p4_digest_value <= digest_range_open(p3_residue) ? digest_paused_value : expected_now;
    end
  end

  function automatic logic digest_range_open(input residue_word_t word);
    digest_range_open = word.h2c & ~word.fatal
                      & (((word.offset < 8'd24) & (word.offset > 8'd0))
                         | (word.plen_known & (word.offset > word.pdo) & (word.bytes_left > (word.ddgst ? 20'd4 : 20'd0))));
  endfunction

  // tuple bytes in host order: guard, application tag, reference tag, each big-endian
  logic [63:0] tuple_bytes;

  tuple_builder u_tuple_builder (
    .guard       (guard_closed_value),
    .application (p4_tuple_application),
    .reference   (p4_tuple_reference),
    .tuple       (tuple_bytes)
  );

  // WRITE SIDE
  logic write_clk;
  logic write_side_busy;
  logic packer_ready;
  logic tuple_ready;
  logic staging_room;
  logic packer_busy;
  logic metadata_busy;
  logic tracker_busy;
  logic flush_request;
  logic data_line_pushed;
  logic meta_line_pushed;
  logic data_flush_done;
  logic meta_flush_done;
  logic lane_to_packer;
  logic tuple_to_stage;
  logic done_to_tracker;
  logic done_ready;

  assign lane_to_packer = p4_valid & ~p4_run_close & (|p4_run_valid) & ~p4_drop;
  assign tuple_to_stage = p4_valid & p4_tuple_valid & ~p4_drop;
  assign done_to_tracker = p4_valid & p4_transfer_done & ~p4_drop;

  // The lane at P4 must leave in this cycle; otherwise every stage holds.
  assign pipe_stall = p4_valid & ((lane_to_packer & ~packer_ready) | (tuple_to_stage & (~tuple_ready | ~staging_room))
                                  | (done_to_tracker & ~done_ready));

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_side_busy | p4_valid | p3_valid | bist_running | bist_start | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  packer u_packer (
    .clk             (write_clk),
    .reset           (reset),
    .lane_valid      (lane_to_packer & ~pipe_stall),
    .lane_connection (p4_index),
    .lane_data       (p4_data),
    .run_valid       (p4_run_valid),
    .run_address     ({p4_run_address[1], p4_run_address[0]}),
    .run_first       ({p4_run_first[1], p4_run_first[0]}),
    .run_count       ({p4_run_count[1], p4_run_count[0]}),
    .run_close       (p4_run_close_entry),
    .packer_ready    (packer_ready),
    .flush_request   (flush_request),
    .burst_valid     (data_burst_valid),
    .burst_address   (data_burst_address),
    .burst_length    (data_burst_length),
    .beat_data       (data_beat_data),
    .beat_strobe     (data_beat_strobe),
    .burst_start     (data_burst_start),
    .beat_pop        (data_beat_pop),
    .line_pushed     (data_line_pushed),
    .flush_done      (data_flush_done),
    .busy            (packer_busy)
  );

  logic         ram_enable;
  logic         ram_write_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         ram_bist_select;
  logic         ram_bist_enable;
  logic         ram_bist_write_enable;
  logic [5:0]   ram_bist_address;
  logic [255:0] ram_bist_write_data;

  ram_64x256 u_staging (
    .clk               (write_clk),
    .enable            (ram_enable),
    .write_enable      (ram_write_enable),
    .address           (ram_address),
    .write_data        (ram_write_data),
    .read_data         (ram_read_data),
    .bist_select       (ram_bist_select),
    .bist_enable       (ram_bist_enable),
    .bist_write_enable (ram_bist_write_enable),
    .bist_address      (ram_bist_address),
    .bist_write_data   (ram_bist_write_data)
  );

  metadata_stage u_metadata_stage (
    .clk            (write_clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .tuple_valid    (tuple_to_stage & ~pipe_stall),
    .tuple_address  (p4_tuple_address),
    .tuple          (tuple_bytes),
    .tuple_close    (p4_tuple_close),
    .tuple_ready    (tuple_ready),
    .flush_request  (flush_request),
    .staging_room   (staging_room),
    .ram_enable     (ram_enable),
    .ram_write_enable(ram_write_enable),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data),
    .burst_valid    (meta_burst_valid),
    .burst_address  (meta_burst_address),
    .burst_length   (meta_burst_length),
    .beat_data      (meta_beat_data),
    .beat_strobe    (meta_beat_strobe),
    .burst_start    (meta_burst_start),
    .beat_pop       (meta_beat_pop),
    .line_pushed    (meta_line_pushed),
    .flush_done     (meta_flush_done),
    .busy           (metadata_busy)
  );

  logic        tracker_event_valid;
  logic [6:0]  tracker_event_index;
  logic [2:0]  tracker_event_kind;
  logic        tracker_event_taken;

  completion_tracker u_completion_tracker (
    .clk                       (write_clk),
    .reset                     (reset),
    .done_valid                (done_to_tracker & ~pipe_stall),
    .done_connection           (p4_index),
    .done_error                (p4_transfer_error),
    .done_ready                (done_ready),
    .flush_request             (flush_request),
    .data_line_pushed          (data_line_pushed),
    .meta_line_pushed          (meta_line_pushed),
    .data_flush_done           (data_flush_done),
    .data_burst_start          (data_burst_start),
    .data_beat_pop             (data_beat_pop),
    .meta_flush_done           (meta_flush_done),
    .meta_burst_start          (meta_burst_start),
    .meta_beat_pop             (meta_beat_pop),
    .data_write_response       (data_write_response),
    .data_write_response_error (data_write_response_error),
    .meta_write_response       (meta_write_response),
    .meta_write_response_error (meta_write_response_error),
    .event_valid               (tracker_event_valid),
    .event_connection          (tracker_event_index),
    .event_kind                (tracker_event_kind),
    .event_taken               (tracker_event_taken),
    .busy                      (tracker_busy)
  );

  assign write_side_busy = packer_busy | metadata_busy | tracker_busy;

  // DESCRIPTOR POOL
  logic [6:0]   busy_index [8];
  logic [7:0]   busy_valid_set;
  logic         pool_write;
  logic [6:0]   pool_write_index;
  logic [383:0] pool_write_words;
  logic [383:0] pool_write_mask;
  logic         pool_grant;
  logic         clear_allowed;
  logic         descriptor_error;
  logic         pool_holding;
  logic         pool_busy;

  always_comb begin
    busy_index[0] = run_index;
    busy_valid_set[0] = run_open;
    busy_index[1] = current_index;
    busy_valid_set[1] = current_valid;
    busy_index[2] = next_index;
    busy_valid_set[2] = next_valid;
    busy_index[3] = p1.index;
    busy_valid_set[3] = p1.valid;
    for (int stage = 0; stage < 4; stage++) begin
      busy_index[4+stage] = close_index[stage];
      busy_valid_set[4+stage] = close_in_flight[stage];
    end
  end

  always_comb begin
    clear_allowed = ~tracker_busy & ~(run_open & (run_index == clear_index))
                  & ~(current_valid & (current_index == clear_index))
                  & ~(next_valid & (next_index == clear_index));
    for (int entry = 0; entry < 4; entry++) begin
      if (held_valid[entry] && (held_index[entry] == clear_index)) begin
        clear_allowed = 1'b0;
      end
      if (close_in_flight[entry] && (close_index[entry] == clear_index)) begin
        clear_allowed = 1'b0;
      end
    end
  end

  descriptor_pool #(.ENGINES(ENGINES)) u_descriptor_pool (
    .clk               (clk),
    .reset             (reset),
    .item_write        (item_write),
    .item_data         (item_data),
    .item_room         (item_room),
    .lookup_index      (stall_issue ? p1.index : (issue_close ? run_index : current_index)),
    .data_item_valid   (data_item_valid),
    .data_item         (data_item),
    .meta_item_valid   (meta_item_valid),
    .meta_item         (meta_item),
    .consume_data      (consume_data),
    .consume_meta      (consume_meta),
    .consume_index     (p1.index),
    .cursor_data_empty (cursor_data_empty),
    .cursor_meta_empty (cursor_meta_empty),
    .transfer_ended    (transfer_ended),
    .busy_index        (busy_index),
    .busy_valid        (busy_valid_set),
    .word_write        (pool_write),
    .word_index        (pool_write_index),
    .word_data         (pool_write_words),
    .word_mask         (pool_write_mask),
    .word_grant        (pool_grant),
    .clear_waiting     (clear_waiting),
    .clear_index       (clear_index),
    .clear_allowed     (clear_allowed),
    .event_valid       (tracker_event_valid),
    .event_index       (tracker_event_index),
    .event_kind        (tracker_event_kind),
    .event_ready       (tracker_event_taken),
    .credit_valid      (credit_valid),
    .credit_index      (credit_index),
    .credit_kind       (credit_kind),
    .credit_taken      (credit_taken),
    .descriptor_error  (descriptor_error),
    .holding           (pool_holding),
    .busy              (pool_busy)
  );

  // WRITE PORT: SWEEP, WRITE-BACK OF A CLOSE LANE, POOL FILLS AND CLEARS
  logic         writeback;
  residue_word_t writeback_residue;

  assign writeback = p4_valid & p4_run_close & ~pipe_stall;

  always_comb begin
    writeback_residue = p4_residue;
    writeback_residue.fatal = p4_residue.fatal | sticky_fatal[p4_run_id];
    writeback_residue.digest = p4_digest_value;
    writeback_residue.digest_mismatch = compare_mismatch;
    writeback_residue.transfer_error = transfer_error;
    writeback_residue.guard = p4_guard_fresh ? p4_loaded_guard : guard_paused_value;
    writeback_residue.spare = '0;
  end

  always_comb begin
    pool_grant = 1'b0;
    if (!sweep_done) begin
      write_enable = 1'b1;
      write_address = sweep_address[6:0];
      write_words = '0;
      write_mask = '1;
    end else if (writeback) begin
      write_enable = 1'b1;
      write_address = p4_index;
      write_words = {p4_meta_word, p4_data_word, writeback_residue};
      write_mask = '1;
    end else begin
      write_enable = pool_write & ~bist_select;
      write_address = pool_write_index;
      write_words = pool_write_words;
      write_mask = pool_write_mask;
      pool_grant = ~bist_select;
    end
  end

  // REGISTER BANK AND MEMORY BIST

  assign drained = ~head_valid & ~next_valid & ~current_valid & ~run_open & ~p1.valid & ~p2_valid & ~p3_valid & ~p4_valid
                 & ~pool_holding & ~pool_busy & ~write_side_busy & (ingress_free == 3'd4);

  engine_registers u_engine_registers (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_offset        (access_offset),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .access_error         (access_error),
    .hold                 (hold),
    .bist_start           (bist_start),
    .bist_locked          (locked),
    .ready                (sweep_done & ~hold & ~locked),
    .drained              (drained),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail_map        (bist_fail_map),
    .pdu_done             (p4_valid & ~pipe_stall & p4_pdu_end & p4_pdu_end_h2c & ~p4_drop),
    .pdu_skipped          (p4_valid & ~pipe_stall & p4_pdu_end & ~p4_pdu_end_h2c & ~p4_drop),
    .header_error         (p4_valid & ~pipe_stall & p4_header_error),
    .header_digest_error  (p4_valid & ~pipe_stall & p4_header_digest_fail),
    .data_digest_error    (p4_valid & ~pipe_stall & p4_data_digest_fail),
    .descriptor_error     (descriptor_error),
    .block_done           (tuple_to_stage & ~pipe_stall),
    .write_response_error (data_write_response_error | meta_write_response_error)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_start | bist_running | reset),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  memory_bist u_memory_bist (
    .clk                        (bist_clk),
    .reset                      (reset),
    .start                      (bist_start),
    .running                    (bist_running),
    .done                       (bist_done),
    .pass                       (bist_pass),
    .fail_map                   (bist_fail_map),
    .regfile_bist_select        (bist_select),
    .regfile_bist_read_enable   (bist_read_enable),
    .regfile_bist_read_address  (bist_read_address),
    .regfile_bist_write_enable  (bist_write_enable),
    .regfile_bist_write_address (bist_write_address),
    .regfile_bist_write_data    (bist_write_data),
    .regfile_read_data          (read_words),
    .ram_bist_select            (ram_bist_select),
    .ram_bist_enable            (ram_bist_enable),
    .ram_bist_write_enable      (ram_bist_write_enable),
    .ram_bist_address           (ram_bist_address),
    .ram_bist_write_data        (ram_bist_write_data),
    .ram_read_data              (ram_read_data)
  );

  // WORK LEFT IN THE ENGINE
  assign busy = ~sweep_done | head_valid | next_valid | current_valid | run_open
              | p1.valid | p2_valid | p3_valid | p4_valid
              | pool_busy | write_side_busy | bist_running | credit_valid | access_valid;

endmodule

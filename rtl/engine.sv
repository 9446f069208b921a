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
  output logic               item_last_room,
  input  logic [1:0][31:0]   queued_data,
  input  logic [1:0]         queued_valid,
  output logic [1:0]         queued_reserved,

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
  // Macro order: residue low and high, data cursor low and high, metadata cursor low and high.
  logic [5:0]     read_enable;
  logic [6:0]     read_address [6];
  logic [383:0]   read_words;
  logic [5:0]     write_enable;
  logic [6:0]     write_address [6];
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

  for (genvar macro = 0; macro < 6; macro++) begin : g_regfile
    regfile_128x64 u_regfile (
      .clk                (clk),
      .read_enable        (read_enable[macro]),
      .read_address       (read_address[macro]),
      .write_enable       (write_enable[macro]),
      .write_address      (write_address[macro]),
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
  logic [1:0]   lane_number;
  logic         lane_advance;
  logic [127:0] lane_data;
  logic [6:0]   head_bytes;
  logic [6:0]   second_bytes;
  logic         beat_finished;
  logic [2:0]   held_valid;
  logic [6:0]   held_index [3];
  logic         head_valid;
  logic [6:0]   head_index;

  ingress_buffer u_ingress_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .write       (beat_write),
    .write_data  (beat_data),
    .write_bytes (beat_bytes),
    .write_last  (beat_last),
    .write_index (beat_index),
    .free        (ingress_free),
    .advance     (lane_advance),
    .lane_data   (lane_data),
    .head_bytes  (head_bytes),
    .second_bytes(second_bytes),
    .pop         (beat_finished),
    .held_valid  (held_valid),
    .held_index  (held_index)
  );

  assign head_valid = held_valid[0];
  assign head_index = held_index[0];

  // RUN STATE
  logic           run_open;
  logic [6:0]     run_index;
  logic [1:0]     run_id;
  logic [3:0]     idle_count;
  logic           stall_issue;
  logic           pipe_stall;
  logic           cursor_stall;
  logic           head_in_run;       // the oldest beat belongs to the open run
  logic           issue;
  logic           issue_lane;
  logic           issue_close;
  logic           issue_start;

  // close lanes on their way to the write-back
  parse_lane_t    p1;
  digest_ranges_t p1_ranges;
  seed_select_t   p1_seed_select [4];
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

  // STATE READ FOR THE NEXT RUN START
  // The words of a connection are read only once nothing can write them before its run
  // starts: no run of it is open and no close lane of it is in flight. The pool writes
  // the words of a waiting beat only before they are read (see the pool's fill stops), so
  // a read is never stale and no write has to be forwarded.
  logic           target_valid;
  logic [6:0]     target_index;
  logic           target_clear;
  logic           residue_read;
  logic           residue_enable;
  logic           read_pending;
  logic           words_take;
  logic           words_valid;
  logic           words_clk;
  residue_word_t  start_residue;

  function automatic logic index_clear(input logic [6:0] index, input logic open, input logic [6:0] open_index,
                                       input logic [3:0] closing, input logic [6:0] closing_index [4]);
    index_clear = ~(open & (open_index == index));
    for (int stage = 0; stage < 4; stage++) begin
      if (closing[stage] && (closing_index[stage] == index)) begin
        index_clear = 1'b0;
      end
    end
  endfunction

  always_comb begin
    if (!head_valid) begin
      target_valid = beat_write;
      target_index = beat_index;
    end else if (!head_in_run) begin
      target_valid = 1'b1;
      target_index = head_index;
    end else begin
      target_valid = held_valid[1] & (held_index[1] != head_index);
      target_index = held_index[1];
    end
    target_clear = index_clear(target_index, run_open, run_index, close_in_flight, close_index);
  end

  // The residue macros are read whenever a target waits, so that their enable does not wait
  // for the index compares; a read counts only once its target is clear.
  assign residue_read = target_valid & target_clear & ~words_valid & ~read_pending & sweep_done & ~bist_select;
  assign residue_enable = target_valid & ~words_valid & ~read_pending & sweep_done & ~bist_select;

  // The regfile keeps its outputs until the next read, so the words are taken only once
  // the previous start lane has left P1, which still uses the old ones.
  assign words_take = read_pending & ~(p1.valid & p1.run_start & stall_issue);

  // A pool write into the target's residue word (a context) leaves the read or the taken
  // words stale, so both are dropped and the read is made again. The pool never writes the
  // words while the start is offered.
  logic         words_stale;
  logic         pool_write;
  logic [6:0]   pool_write_index;
  logic [383:0] pool_write_mask;
  logic         pool_grant;

  assign words_stale = pool_write & pool_grant & (|pool_write_mask[127:0]) & (pool_write_index == target_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      words_valid <= 1'b0;
    end else begin
      if (words_stale) begin
        read_pending <= 1'b0;
      end else if (residue_read) begin
        read_pending <= 1'b1;
      end else if (words_take) begin
        read_pending <= 1'b0;
      end
      if (words_stale) begin
        words_valid <= 1'b0;
      end else if (words_take) begin
        words_valid <= 1'b1;
      end else if (issue_start) begin
        words_valid <= 1'b0;
      end
    end
  end

  // The gate opens on the pending read alone, because words_take waits for the stall that
  // follows the regfile read. The capture register holds on its own load enable.
  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (test_enable),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (words_take || reset) begin
      start_residue <= read_words[127:0];
    end
  end

  // The cursor words are read while the start lane waits at P0 and are taken from the
  // regfile outputs at P1, where they stay until the next start.
  logic           offer_start;

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      read_enable[macro] = (macro < 2) ? residue_enable : offer_start;
      read_address[macro] = (macro < 2) ? target_index : head_index;
    end
  end

  // LANE GEOMETRY
  // The end and span of the offered lane are kept in registers, found a cycle ahead for
  // each way the head can move.
  logic [5:0]     lane_position;
  logic [4:0]     lane_start;
  logic [4:0]     lane_end;
  logic [4:0]     lane_span;
  logic [4:0]     consumed_end;
  logic           lane_whole;
  logic           lane_last;
  logic [4:0]     end_after_lane;
  logic [4:0]     end_after_beat;
  logic [4:0]     end_of_arrival;

  function automatic logic [4:0] lane_bytes(input logic [6:0] remaining);
    lane_bytes = (remaining >= 7'd16) ? 5'd16 : remaining[4:0];
  endfunction

  always_comb begin
    lane_number = lane_position[5:4];
    lane_start = {1'b0, lane_position[3:0]};
    end_after_lane = lane_bytes(head_bytes - {lane_number + 2'd1, 4'b0000});
    end_after_beat = lane_bytes(held_valid[1] ? second_bytes : beat_bytes);
    end_of_arrival = lane_bytes(beat_bytes);
    lane_last = ({1'b0, lane_number, 4'b0000} + 7'(lane_end)) >= head_bytes;
  end

  // ISSUE DECISION
  // The lane offered to the parser depends on registers alone; the stalls only decide
  // whether it is taken.
  logic           offer_lane;
  logic           offer_close;
  logic           offer;
  logic           hazard;
  logic           clear_wants_run;
  logic           clear_waiting;
  logic [6:0]     clear_index;

  logic           digest_open;
  logic           data_present;
  logic           data_at_zero;
  logic [1:0]     p1_run_id;

  assign clear_wants_run = clear_waiting & run_open & (clear_index == run_index);
  assign stall_issue = cursor_stall | pipe_stall;

  always_comb begin
    offer_lane = head_in_run;
    offer_start = head_valid & ~run_open & words_valid & sweep_done & ~bist_select;
    offer_close = run_open & (head_valid ? ~head_in_run : ((idle_count == 4'd8) | clear_wants_run));
    offer = (offer_lane | offer_start | offer_close) & sweep_done & ~bist_select;
  end

  // A resumed range needs the corrected value of the lane that stopped it, and a resumed
  // guard needs its loop register after the previous data lane: such a lane waits a cycle.
  always_comb begin
    hazard = 1'b0;
    if (p1.valid && !p1.run_close && (p1_run_id == run_id)) begin
      if (p1.digest_pause && digest_open) begin
        hazard = 1'b1;
      end
      if ((|p1.data_mask) && data_present && !((p1.data_end == 5'd16) && data_at_zero)) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue = offer & ~stall_issue & ~(offer_lane & hazard);
  assign issue_lane = issue & (offer_lane | offer_start);
  assign issue_close = issue & offer_close;
  assign issue_start = issue & offer_start;
  // A whole lane ends the beat if it is the beat's last, which is known from registers.
  assign beat_finished = issue_lane & lane_whole & lane_last;
  assign lane_advance = issue_lane & lane_whole & ~lane_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_open <= 1'b0;
      run_id <= 2'd0;
      idle_count <= 4'd0;
      lane_position <= 6'd0;
    end else begin
      if (issue_close) begin
        run_open <= 1'b0;
      end
      if (issue_start) begin
        run_open <= 1'b1;
        run_index <= head_index;
        run_id <= run_id + 2'd1;
      end
      if (issue_lane || issue_close || head_valid) begin
        idle_count <= 4'd0;
      end else if (run_open && (idle_count != 4'd8)) begin
        idle_count <= idle_count + 4'd1;
      end
      if (beat_finished) begin
        lane_position <= 6'd0;
      end else if (issue_lane) begin
        if (lane_whole) begin
          lane_position <= {lane_number + 2'd1, 4'b0000};
        end else begin
          lane_position <= {lane_number, consumed_end[3:0]};
        end
      end
    end
  end

  // HEAD IN RUN, A CYCLE AHEAD
  // The index compares are made for every beat that can be the head next, and for the open
  // run and a run started now, so that only the selection waits for the issue decision.
  logic next_is_second;
  logic next_is_head;
  logic next_head_valid;
  logic next_in_run;
  logic next_in_started;

  always_comb begin
    next_is_second = beat_finished & held_valid[1];
    next_is_head = ~beat_finished & head_valid;
    next_head_valid = beat_finished ? (held_valid[1] | beat_write) : (head_valid | beat_write);
    next_in_run = next_is_second ? (run_index == held_index[1])
                : (next_is_head ? (run_index == head_index) : (run_index == beat_index));
    next_in_started = next_is_second ? (head_index == held_index[1]) : (next_is_head | (head_index == beat_index));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_in_run <= 1'b0;
    end else begin
      head_in_run <= next_head_valid & (issue_start ? next_in_started : (run_open & ~issue_close & next_in_run));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_finished) begin
      lane_end <= end_after_beat;
      lane_span <= end_after_beat;
    end else if (lane_advance) begin
      lane_end <= end_after_lane;
      lane_span <= end_after_lane;
    end else if (issue_lane) begin
      lane_span <= lane_end - consumed_end;
    end else if (!head_valid) begin
      lane_end <= end_of_arrival;
      lane_span <= end_of_arrival;
    end
  end

  // P0: PARSER
  logic [1:0] lane_run_id;
  logic [3:0] sticky_fatal;
  logic [3:0] clear_cut;             // runs whose remaining lanes a pending clear drops

  // The parser sees what the run state offers; a lane it parses is used only if issued.
  // Its state register takes the next run's words once the open run closes, or as they
  // are read if no run is open, so a start lane parses from a register.
  logic          lane_closes;
  logic          parser_load;
  residue_word_t parser_load_state;

  assign parser_load = issue_close | (words_take & ~run_open);
  assign parser_load_state = words_take ? residue_word_t'(read_words[127:0]) : start_residue;

  assign lane_closes = run_open & ~head_in_run;
  assign lane_run_id = offer_start ? run_id + 2'd1 : run_id;

  pdu_parser u_pdu_parser (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .run_start     (~run_open),
    .run_close     (lane_closes),
    .lane_index    (run_open ? run_index : head_index),
    .lane_data     (lane_data),
    .lane_start    (lane_start),
    .lane_end      (lane_end),
    .lane_span     (lane_span),
    .load          (parser_load),
    .load_state    (parser_load_state),
    .late_fatal    ((sticky_fatal[run_id] | clear_cut[run_id]) & run_open),
    .issue         (issue),
    .stall         (stall_issue),
    .consumed_end  (consumed_end),
    .lane_whole    (lane_whole),
    .digest_open   (digest_open),
    .data_present  (data_present),
    .data_at_zero  (data_at_zero),
    .lane_out      (p1),
    .ranges_out    (p1_ranges),
    .seed_select   (p1_seed_select)
  );

  // RUN VALUES BESIDE THE PARSER'S LANE
  // A start lane at P1 takes its cursor words from the regfile outputs and its residue word
  // from the capture register, both held until it moves on.
  data_word_t    p1_load_data;
  meta_word_t    p1_load_meta;
  residue_word_t p1_load_residue;

  assign p1_load_data = read_words[255:128];
  assign p1_load_meta = read_words[383:256];
  assign p1_load_residue = start_residue;

  always_ff @(posedge clk) begin
    if (!stall_issue) begin
      p1_run_id <= lane_run_id;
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
  logic        cursor_wants_data;
  logic        cursor_wants_meta;
  logic [15:0] guard_state;
  logic [3:0]  guard_deficit;
  parse_lane_t cursor_lane;
  logic        p1_late_fatal;

  // a run cut by a pending clear passes the cursor stage as dropped
  always_comb begin
    cursor_lane = p1;
    cursor_lane.drop = p1.drop | clear_cut[p1_run_id];
  end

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
    .lane                   (cursor_lane),
    .late_fatal             (p1_late_fatal),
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
    .data_wanted            (cursor_wants_data),
    .meta_wanted            (cursor_wants_meta),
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

  // Each byte of the two seeds is picked with its own copy of the choice.
  always_comb begin
    for (int seed_byte = 0; seed_byte < 4; seed_byte++) begin
      digest_resume_value[8*seed_byte+:8] = p1_seed_select[seed_byte].run_start ? p1_load_residue.digest[8*seed_byte+:8]
                                                                                : digest_paused_value[8*seed_byte+:8];
      digest_seed_value[8*seed_byte+:8] = p1_seed_select[seed_byte].loop_fixed
                                        ? DIGEST_SEED[p1_seed_select[seed_byte].loop_position][8*seed_byte+:8]
                                        : digest_resume_value[8*seed_byte+:8];
      digest_close_seed_value[8*seed_byte+:8] = p1_seed_select[seed_byte].close_fixed
                                              ? DIGEST_SEED[p1_seed_select[seed_byte].close_position][8*seed_byte+:8]
                                              : digest_resume_value[8*seed_byte+:8];
    end
  end

  always_comb begin
    digest_loop_mask = ({16{p1_ranges.loop_data}} & p1.data_mask) | ({16{p1_ranges.loop_header}} & p1.header_mask);
    digest_loop_end = p1_ranges.loop_end;
    digest_loop_seed = p1_ranges.loop_seed;
    digest_close_mask = ({16{p1_ranges.close_header}} & p1.header_mask) | ({16{p1_ranges.close_data}} & p1.data_mask);
    digest_close_end = p1_ranges.close_end;
    digest_close_split = p1_ranges.split;
    digest_close_seed = p1_ranges.close_seed;
    digest_close_loop = p1_ranges.close_loop;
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

  // STAGE REGISTERS FROM P1 ON
  // Everything past P1 moves together, so its registers share one gate.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~pipe_stall | reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // which digest range closed in a lane
  logic p2_closed_header;
  logic p3_closed_header;

  always_ff @(posedge stage_clk) begin
    p2_closed_header <= p1.header_close;
    p3_closed_header <= p2_closed_header;
  end

  // per-run values that the close lane needs at the write-back
  logic [1:0]  p2_run_id;
  logic        p1_guard_fresh;
  logic        p2_guard_fresh;
  logic [15:0] run_loaded_guard;
  logic [15:0] p2_loaded_guard;

  always_ff @(posedge stage_clk) begin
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
  // The bytes of one digest sit in consecutive positions, so the byte index at a position
  // is the position plus a turn of the digest. The turn and the first and last bytes are
  // found at P2, and the expected value is turned once at P3.
  typedef struct packed {
    logic [1:0] turn;
    logic       first;
    logic       verdict;
  } digest_bytes_t;

  function automatic digest_bytes_t digest_bytes(input logic [15:0] mask, input logic [31:0] index);
    digest_bytes = '0;
    for (int position = 0; position < 16; position++) begin
      if (mask[position]) begin
        digest_bytes.turn = digest_bytes.turn | (index[2*position+:2] - 2'(position));
        digest_bytes.first = digest_bytes.first | (index[2*position+:2] == 2'd0);
        digest_bytes.verdict = digest_bytes.verdict | (index[2*position+:2] == 2'd3);
      end
    end
  endfunction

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
  digest_bytes_t p3_header_digest;
  digest_bytes_t p3_data_digest;
  residue_word_t p2_close_record;
  residue_word_t p3_close_record;
  residue_word_t p3_load_residue;

  // a header error is counted when its run first turns fatal
  logic p2_late;
  logic p3_header_error;
  logic p3_fatal_before;               // an earlier lane of the run failed
  logic p3_tail_fail;                  // the lane failed only after its own data

  // A lane with a PDU end holds no header bytes of the PDU that ends, so a failed check
  // there is the next header's, and the data before the end still goes out. A lane that
  // runs beyond the last entry still writes the bytes and tuple up to the entry's end.
  always_ff @(posedge stage_clk) begin
    p3_header_error <= p2_late & ~sticky_fatal[p2_run_id];
    p3_fatal_before <= sticky_fatal[p2_run_id];
    p3_tail_fail <= (p2_check_fail ? p2_pdu_end : p2_beyond) & ~sticky_fatal[p2_run_id];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else if (!pipe_stall) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    p3_run_start <= p2_run_start;
    p3_run_close <= p2_run_close;
    p3_index <= p2_index;
    p3_run_id <= p2_run_id;
    // A close lane has no bytes; its data register carries the run's state to the write-back.
    p3_data <= p2_run_close ? 128'(p2_close_record) : p2_data;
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
    p3_header_digest <= digest_bytes(p2_header_digest_mask, p2_digest_index);
    p3_data_digest <= digest_bytes(p2_data_digest_mask, p2_digest_index);
  end

  // the words loaded with the run reach P3 beside its first lane
  residue_word_t p2_load_residue;

  always_ff @(posedge stage_clk) begin
    if (!cursor_stall) begin
      p2_load_residue <= p1_load_residue;
    end
    p3_load_residue <= p2_load_residue;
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
  logic [31:0] header_turned;
  logic [31:0] data_turned;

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
    header_verdict = p3_header_digest.verdict;
    data_verdict = p3_data_digest.verdict;
    header_first = p3_header_digest.first;
    data_first = p3_data_digest.first;
    header_mismatch = 1'b0;
    data_mismatch = 1'b0;
    header_turned = 32'({header_expected, header_expected} >> (8 * p3_header_digest.turn));
    data_turned = 32'({data_expected, data_expected} >> (8 * p3_data_digest.turn));
    for (int position = 0; position < 16; position++) begin
      if (p3_header_digest_mask[position] && (p3_data[8*position+:8] != header_turned[8*(position%4)+:8])) begin
        header_mismatch = 1'b1;
      end
      if (p3_data_digest_mask[position] && (p3_data[8*position+:8] != data_turned[8*(position%4)+:8])) begin
        data_mismatch = 1'b1;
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

  logic compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      ((~pipe_stall & p3_valid) | reset),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    expected_digest <= expected_now;
    compare_mismatch <= mismatch_now;
    transfer_error <= p3_transfer_done ? 1'b0 : transfer_error_now;
  end

  // STICKY LATE FATAL OF EACH RUN
  assign p2_late = p2_valid & ~p2_drop & (p2_check_fail | p2_beyond);

  // Lanes already past P0 when their run turns fatal are dropped from P1 on, so that none
  // of them waits for an item of the failed PDU. A header digest verdict reaches them a
  // cycle after P3 through the sticky bit.
  assign p1_late_fatal = sticky_fatal[p1_run_id] | (p2_late & (p2_run_id == p1_run_id));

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

  // CLEAR OF A WAITING RUN
  // The source sends no item for a connection after its clear, and the intake passes items
  // in order, so every item that a waiting lane can still get is in the pool when the clear
  // is seen. A lane may still wait a cycle or two for a held item, while a fill borrows its
  // port or just after a take, so only a wait of eight cycles is cut.
  logic       clear_probe_pending;
  logic       clear_wait_seen;
  logic [2:0] clear_wait_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_wait_seen <= 1'b0;
      clear_wait_count <= 3'd0;
      clear_cut <= 4'h0;
    end else begin
      clear_wait_seen <= p1.valid & cursor_stall & clear_probe_pending;
      if (!clear_wait_seen) begin
        clear_wait_count <= 3'd0;
      end else if (clear_wait_count != 3'd7) begin
        clear_wait_count <= clear_wait_count + 3'd1;
      end
      if (issue_start) begin
        clear_cut[lane_run_id] <= 1'b0;
      end
      if (clear_wait_seen && (clear_wait_count == 3'd7)) begin
        clear_cut[p1_run_id] <= 1'b1;
      end
    end
  end

  // P4: OUTPUTS AND WRITE-BACK
  logic [1:0]    p4_run_id;
  logic [127:0]  p4_data;
  logic          p4_drop;
  logic          p4_end_drop;         // the PDU ending in the lane came after a failure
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
  residue_word_t p4_close_record;
  logic [31:0]   p4_digest_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      p4_valid <= 1'b0;
    end else if (!pipe_stall) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    p4_run_close <= p3_run_close;
    p4_index <= p3_index;
    p4_run_id <= p3_run_id;
    // The sticky bit of a tail failure is the lane's own, so only a header digest that
    // failed in the lane just ahead (now at P4) still drops it.
    p4_drop <= p3_drop | header_digest_fail
             | (p3_tail_fail ? (p4_valid & p4_header_digest_fail & (p4_run_id == p3_run_id))
                             : (sticky_fatal[p3_run_id] | p3_check_fail));
    // A data digest that closes after a header failed in an earlier lane of the run belongs
    // to the failed PDU and is not counted.
    p4_end_drop <= p3_drop | p3_fatal_before;
    p4_run_valid <= p3_run_valid;
    p4_run_close_entry <= p3_run_close_entry;
    p4_tuple_valid <= p3_tuple_valid;
    p4_tuple_close <= p3_tuple_close;
    // the PDU that runs beyond the transfer is neither done nor counted
    p4_transfer_done <= p3_transfer_done & ~p3_beyond;
    p4_transfer_error <= transfer_error_now;
    p4_pdu_end <= p3_pdu_end & ~p3_beyond;
    p4_pdu_end_h2c <= p3_pdu_end_h2c;
    p4_header_error <= p3_header_error;
    p4_header_digest_fail <= header_digest_fail & ~sticky_fatal[p3_run_id];
    p4_data_digest_fail <= data_digest_fail;
    p4_digest_value <= p3_close_record.spare[1] ? digest_paused_value : expected_now;
  end

  // The wide P4 fields only pass from P3 to other units, so they are held inverted: the
  // flip-flops have only an inverted output, and this takes the inverters off both sides.
  localparam int P4_WIDE_BITS = 128 + 2 * (64 + 4 + 5) + 64 + 32 + 16;

  logic [P4_WIDE_BITS-1:0] p4_wide_inverted;

  always_ff @(posedge stage_clk) begin
    p4_wide_inverted <= ~{p3_data, p3_run_address[1], p3_run_address[0], p3_run_first[1], p3_run_first[0],
                          p3_run_count[1], p3_run_count[0], p3_tuple_address, p3_tuple_reference,
                          p3_tuple_application};
  end

  assign {p4_data, p4_run_address[1], p4_run_address[0], p4_run_first[1], p4_run_first[0], p4_run_count[1],
          p4_run_count[0], p4_tuple_address, p4_tuple_reference, p4_tuple_application} = ~p4_wide_inverted;

  // CLOSE RECORD
  // The residue fields a close lane writes back, with the run's loaded guard, whether no
  // data reached the guard (spare bit 0) and whether a digest range stays open (spare bit 1).
  always_comb begin
    p2_close_record = p2_residue;
    p2_close_record.digest = '0;
    p2_close_record.digest_mismatch = 1'b0;
    p2_close_record.transfer_error = 1'b0;
    p2_close_record.guard = p2_loaded_guard;
    p2_close_record.spare = 19'(digest_range_open(p2_residue)) << 1 | 19'(p2_guard_fresh);
    p3_close_record = residue_word_t'(p3_data);
    p4_close_record = residue_word_t'(p4_data);
  end

  function automatic logic digest_range_open(input residue_word_t word);
    digest_range_open = word.h2c & ~word.fatal
                      & (((word.offset < 9'd24) & (word.offset > 9'd0))
                         | (word.plen_known & (word.offset > 9'(word.pdo)) & (word.bytes_left > (word.ddgst ? 20'd4 : 20'd0))));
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
  logic transfer_parity;
  logic packer_burst_valid;
  logic stage_burst_valid;
  logic data_tag_room;
  logic meta_tag_room;
  logic [7:0] data_burst_tag;
  logic [7:0] meta_burst_tag;

  assign lane_to_packer = p4_valid & ~p4_run_close & (|p4_run_valid) & ~p4_drop;
  assign tuple_to_stage = p4_valid & p4_tuple_valid & ~p4_drop;
  assign done_to_tracker = p4_valid & p4_transfer_done & ~p4_drop;

  // The lane at P4 must leave in this cycle; otherwise every stage holds.
  assign pipe_stall = p4_valid & ((lane_to_packer & ~packer_ready) | (tuple_to_stage & (~tuple_ready | ~staging_room))
                                  | (done_to_tracker & ~done_ready));

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_side_busy | p4_valid | p3_valid | clear_waiting | bist_running | bist_start | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  packer u_packer (
    .clk             (write_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .lane_valid      (lane_to_packer & ~pipe_stall),
    .lane_connection (p4_index),
    .lane_parity     (transfer_parity),
    .lane_data       (p4_data),
    .run_valid       (p4_run_valid),
    .run_address     ({p4_run_address[1], p4_run_address[0]}),
    .run_first       ({p4_run_first[1], p4_run_first[0]}),
    .run_count       ({p4_run_count[1], p4_run_count[0]}),
    .run_close       (p4_run_close_entry),
    .packer_ready    (packer_ready),
    .flush_request   (flush_request),
    .burst_valid     (packer_burst_valid),
    .burst_tag       (data_burst_tag),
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
    .tuple_tag      ({transfer_parity, p4_index}),
    .tuple_ready    (tuple_ready),
    .flush_request  (flush_request),
    .staging_room   (staging_room),
    .ram_enable     (ram_enable),
    .ram_write_enable(ram_write_enable),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data),
    .burst_valid    (stage_burst_valid),
    .burst_tag      (meta_burst_tag),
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

  // A burst starts only while the tracker has room for its tag.
  assign data_burst_valid = packer_burst_valid & data_tag_room;
  assign meta_burst_valid = stage_burst_valid & meta_tag_room;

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
    .transfer_parity           (transfer_parity),
    .clear_valid               (clear_waiting & clear_allowed),
    .clear_connection          (clear_index),
    .data_line_pushed          (data_line_pushed),
    .meta_line_pushed          (meta_line_pushed),
    .data_flush_done           (data_flush_done),
    .data_burst_start          (data_burst_start),
    .data_burst_tag            (data_burst_tag),
    .data_tag_room             (data_tag_room),
    .data_beat_pop             (data_beat_pop),
    .meta_flush_done           (meta_flush_done),
    .meta_burst_start          (meta_burst_start),
    .meta_burst_tag            (meta_burst_tag),
    .meta_tag_room             (meta_tag_room),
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
  logic [7:0]   fill_stop;           // entries whose words a fill may not write
  logic [383:0] pool_write_words;
  logic         clear_allowed;
  logic         descriptor_error;
  logic         pool_holding;
  logic         pool_busy;
  logic         fatal_close;                  // a run closes with its connection fatal

  always_comb begin
    busy_index[0] = run_index;
    busy_valid_set[0] = run_open;
    busy_index[1] = head_valid ? head_index : beat_index;
    busy_valid_set[1] = head_valid | beat_write;
    busy_index[2] = held_index[1];
    busy_valid_set[2] = held_valid[1];
    busy_index[3] = p1.index;
    busy_valid_set[3] = p1.valid;
    for (int stage = 0; stage < 4; stage++) begin
      busy_index[4+stage] = close_index[stage];
      busy_valid_set[4+stage] = close_in_flight[stage];
    end
  end

  // A connection that only waits in the buffer still takes fills, so that its items never
  // hold pool slots that the open run needs. Its cursor words are read in every cycle of
  // its start offer and the run uses the last read, so a fill waits only while the offer
  // stands. A context written after its residue word was read makes the read start again.
  always_comb begin
    fill_stop = busy_valid_set;
    fill_stop[1] = offer_start;
    fill_stop[2] = 1'b0;
  end

  always_comb begin
    clear_allowed = ~write_side_busy & ~(run_open & (run_index == clear_index));
    for (int entry = 0; entry < 3; entry++) begin
      if (held_valid[entry] && (held_index[entry] == clear_index)) begin
        clear_allowed = 1'b0;
      end
    end
    for (int stage = 0; stage < 4; stage++) begin
      if (close_in_flight[stage] && (close_index[stage] == clear_index)) begin
        clear_allowed = 1'b0;
      end
    end
  end

  descriptor_pool #(.ENGINES(ENGINES)) u_descriptor_pool (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .item_write        (item_write),
    .item_data         (item_data),
    .item_room         (item_room),
    .item_last_room    (item_last_room),
    .queued_data       (queued_data),
    .queued_valid      (queued_valid),
    .queued_reserved   (queued_reserved),
    .lookup_index      (run_open ? run_index : head_index),
    .beat_arrival      (beat_write),
    .beat_arrival_index(beat_index),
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
    .data_wanted       (cursor_wants_data),
    .meta_wanted       (cursor_wants_meta),
    .busy_index        (busy_index),
    .busy_valid        (busy_valid_set),
    .fill_stop         (fill_stop),
    .word_write        (pool_write),
    .word_index        (pool_write_index),
    .word_data         (pool_write_words),
    .word_mask         (pool_write_mask),
    .word_grant        (pool_grant),
    .fatal_valid       (fatal_close),
    .fatal_index       (p4_index),
    .clear_waiting     (clear_waiting),
    .clear_index       (clear_index),
    .clear_allowed     (clear_allowed),
    .clear_probe_index (p1.index),
    .clear_probe_pending (clear_probe_pending),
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
  // A close lane writes the cursor words from P2, where they are final, and the residue word
  // from P4. The two go to different macros, so they never meet. A write-back repeats while
  // the pipeline stalls, with the same words.
  logic          writeback_cursor;
  logic          writeback_residue;
  residue_word_t residue_back;

  assign writeback_cursor = p2_valid & p2_run_close;
  assign writeback_residue = p4_valid & p4_run_close;

  always_comb begin
    residue_back = p4_close_record;
    residue_back.fatal = p4_close_record.fatal | sticky_fatal[p4_run_id];
    residue_back.digest = p4_digest_value;
    residue_back.digest_mismatch = compare_mismatch;
    residue_back.transfer_error = transfer_error;
    residue_back.guard = p4_close_record.spare[0] ? p4_close_record.guard : guard_paused_value;
    residue_back.spare = '0;
  end

  assign fatal_close = writeback_residue & residue_back.fatal;

  always_comb begin
    pool_grant = 1'b0;
    write_words = pool_write_words;
    write_mask = pool_write_mask;
    for (int macro = 0; macro < 6; macro++) begin
      write_enable[macro] = 1'b0;
      write_address[macro] = pool_write_index;
    end
    if (!sweep_done) begin
      write_words = '0;
      write_mask = '1;
      for (int macro = 0; macro < 6; macro++) begin
        write_enable[macro] = 1'b1;
        write_address[macro] = sweep_address[6:0];
      end
    end else if (writeback_cursor || writeback_residue) begin
      write_words = {p2_meta_word, p2_data_word, residue_back};
      write_mask = '1;
      for (int macro = 0; macro < 6; macro++) begin
        write_enable[macro] = (macro < 2) ? writeback_residue : writeback_cursor;
        write_address[macro] = (macro < 2) ? p4_index : p2_index;
      end
    end else begin
      // Every macro is enabled for a pool write and one whose mask is clear keeps its word,
      // so the enable does not wait for the mask.
      for (int macro = 0; macro < 6; macro++) begin
        write_enable[macro] = pool_write & ~bist_select;
      end
      pool_grant = ~bist_select;
    end
  end

  // ITEMS IN THE CURSOR WORDS
  // One bit a connection, set while its cursor words hold an entry or a context. A close
  // lane writes its bit from P4, where the run's fatal state is final, with the words it
  // wrote at P2; no fill or clear of the connection comes between. The items of a fatal
  // connection count as dropped. Every fill sets a valid field and a clear writes them all.
  logic         p3_words_held;
  logic         p4_words_held;
  data_word_t   filled_data;
  data_word_t   filled_data_mask;
  meta_word_t   filled_meta;
  meta_word_t   filled_meta_mask;
  logic         filled_held;
  logic         occupancy_write;
  logic [6:0]   occupancy_index;
  logic         occupancy_value;
  logic [127:0] words_held;

  always_ff @(posedge stage_clk) begin
    p3_words_held <= p2_data_word.active | p2_data_word.entry_valid | p2_meta_word.entry_valid;
    p4_words_held <= p3_words_held;
  end

  always_comb begin
    filled_data = pool_write_words[255:128];
    filled_data_mask = pool_write_mask[255:128];
    filled_meta = pool_write_words[383:256];
    filled_meta_mask = pool_write_mask[383:256];
    filled_held = (filled_data.active & filled_data_mask.active)
                | (filled_data.entry_valid & filled_data_mask.entry_valid)
                | (filled_meta.entry_valid & filled_meta_mask.entry_valid);
  end

  // The pool is never granted the port in a cycle of a write-back.
  assign occupancy_write = writeback_residue | (pool_write & pool_grant);
  assign occupancy_index = writeback_residue ? p4_index : pool_write_index;
  assign occupancy_value = writeback_residue ? (p4_words_held & ~residue_back.fatal) : filled_held;

  for (genvar row = 0; row < 16; row++) begin : g_occupancy_row
    logic       occupancy_clk;
    logic [7:0] occupancy_bits;

    clock_gate u_occupancy_gate (
      .clk         (clk),
      .enable      (reset | (occupancy_write & (occupancy_index[6:3] == 4'(row)))),
      .test_enable (test_enable),
      .gated_clk   (occupancy_clk)
    );

    always_ff @(posedge occupancy_clk) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (reset) begin
          occupancy_bits[bit_index] <= 1'b0;
        end else if (occupancy_index[2:0] == 3'(bit_index)) begin
          occupancy_bits[bit_index] <= occupancy_value;
        end
      end
    end

    assign words_held[8*row +: 8] = occupancy_bits;
  end

  // REGISTER BANK AND MEMORY BIST

  assign drained = ~head_valid & ~beat_write & ~run_open & ~p1.valid & ~p2_valid & ~p3_valid & ~p4_valid
                 & ~pool_holding & ~(|words_held) & ~pool_busy & ~write_side_busy & (ingress_free == 3'd3);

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
    .pdu_skipped          (p4_valid & ~pipe_stall & p4_pdu_end & ~p4_pdu_end_h2c & ~p4_end_drop),
    .header_error         (p4_valid & ~pipe_stall & p4_header_error),
    .header_digest_error  (p4_valid & ~pipe_stall & p4_header_digest_fail),
    .data_digest_error    (p4_valid & ~pipe_stall & p4_data_digest_fail & ~p4_end_drop),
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
  assign busy = ~sweep_done | head_valid | beat_write | read_pending | run_open
              | p1.valid | p2_valid | p3_valid | p4_valid
              | pool_busy | write_side_busy | bist_running | credit_valid | access_valid;

endmodule

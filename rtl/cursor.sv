// Cursor stage of one engine: transfers, list entries, header field checks and destination runs.
module cursor
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // LANE FROM THE PARSER
  input  parse_lane_t   lane,
  input  data_word_t    load_data,      // words read for a run's first lane
  input  meta_word_t    load_meta,
  input  residue_word_t load_residue,

  // NEXT ITEMS OF THE RUNNING CONNECTION, LOOKED UP A CYCLE AHEAD
  input  logic          data_item_valid,
  input  item_t         data_item,
  input  logic          meta_item_valid,
  input  item_t         meta_item,
  output logic          consume_data,
  output logic          consume_meta,
  output logic          data_emptied,     // the data entry is used up after this lane
  output logic          meta_emptied,
  output logic          transfer_ended,   // the transfer's last entry was used up in this lane

  // GUARD UNIT STATE FOR RESUMED BLOCKS
  input  logic [15:0]   guard_loop_state,

  input  logic          downstream_stall,  // the packer or staging cannot take a lane
  output logic          stall,             // this lane waits at this stage

  // LANE TO THE GUARD STAGE
  output logic          out_valid,
  output logic          out_run_start,
  output logic          out_run_close,
  output logic [6:0]    out_index,
  output logic [127:0]  out_data,
  output logic          out_drop,
  output logic          out_check_fail,    // header field or length check failed here
  output logic          out_beyond,        // data past the transfer's last entry
  output logic [15:0]   out_guard_loop_mask,
  output logic [4:0]    out_guard_loop_end,
  output logic          out_guard_seed,
  output logic [15:0]   out_guard_seed_value,
  output logic [15:0]   out_guard_close_mask,
  output logic [4:0]    out_guard_close_end,
  output logic          out_guard_split,
  output logic          out_guard_close_seed,
  output logic [15:0]   out_guard_close_seed_value,
  output logic          out_guard_close,
  output logic          out_guard_pause,
  output logic [1:0]    out_run_valid,
  output logic [63:0]   out_run_address [2],
  output logic [3:0]    out_run_first [2],
  output logic [4:0]    out_run_count [2],
  output logic [1:0]    out_run_close_entry,
  output logic          out_tuple_valid,
  output logic [63:0]   out_tuple_address,
  output logic [31:0]   out_tuple_reference,
  output logic [15:0]   out_tuple_application,
  output logic          out_tuple_close,
  output logic          out_transfer_done,  // the PDU ending here ends the transfer
  output logic          out_pdu_end,
  output logic          out_pdu_end_h2c,
  output logic [15:0]   out_header_digest_mask,
  output logic [15:0]   out_data_digest_mask,
  output logic [31:0]   out_digest_index,
  output residue_word_t out_residue,         // parser state with this stage's fields
  output data_word_t    out_data_word,
  output meta_word_t    out_meta_word
);

  import crc_pkg::*;

  localparam logic [31:0][15:0][15:0] GUARD_BACK = back16_table();

  // CURSOR STAGE RESULTS, REGISTERED BELOW
  logic [1:0]    next_run_valid;
  logic [63:0]   next_run_address [2];
  logic [3:0]    next_run_first [2];
  logic [4:0]    next_run_count [2];
  logic [1:0]    next_run_close_entry;
  logic          next_tuple_valid;
  logic [63:0]   next_tuple_address;
  logic [31:0]   next_tuple_reference;
  logic [15:0]   next_tuple_application;
  logic          next_tuple_close;
  logic [15:0]   next_guard_loop_mask;
  logic [4:0]    next_guard_loop_end;
  logic [15:0]   next_guard_seed_value;
  logic          next_guard_seed;
  logic [15:0]   next_guard_close_mask;
  logic [4:0]    next_guard_close_end;
  logic          next_guard_split;
  logic          next_guard_close_seed;
  logic [15:0]   next_guard_close_seed_value;
  logic          next_guard_close;
  logic          next_guard_pause;


  data_word_t    data_state;
  meta_word_t    meta_state;
  logic [15:0]   ttag_state;
  logic          ending_state;
  logic          guard_fresh;        // no data of this run has reached the guard yet
  logic [4:0]    last_data_end;      // where the run's previous data lane ended

  data_word_t    data_now;
  meta_word_t    meta_now;
  logic [15:0]   ttag_now;
  logic          ending_now;
  logic          fresh_now;

  data_word_t    data_next;
  meta_word_t    meta_next;
  logic [15:0]   ttag_next;
  logic          ending_next;
  logic          take_data;
  logic          take_context;
  data_word_t    data_after_context;
  meta_word_t    meta_after_context;
  logic [15:0]   ttag_after_context;
  logic          ending_after_context;
  logic          take_meta;
  logic          wait_item;
  logic          check_fail;
  logic          beyond;

  // DATA RUN GEOMETRY
  logic [4:0]    data_count;
  logic [20:0]   first_count;
  logic          first_exhausts;
  logic [4:0]    second_count;
  logic [11:0]   block_offset;
  logic [12:0]   block_left;
  logic          block_closes;
  logic [4:0]    block_close_position;
  logic          block_continues;
  logic [20:0]   offset_after_data;
  logic [19:0]   expected_datal;
  logic [7:0]    expected_byte;
  logic [4:0]    code;
  logic [15:0]   guard_seed_source;
  logic [5:0]    guard_back_bytes;
  logic [15:0]   data_bits;

  always_comb begin
    code = 5'd0;
    expected_byte = 8'h00;
    data_now = lane.run_start ? load_data : data_state;
    meta_now = lane.run_start ? load_meta : meta_state;
    ttag_now = lane.run_start ? load_residue.ttag : ttag_state;
    ending_now = lane.run_start ? load_residue.transfer_ending : ending_state;
    fresh_now = lane.run_start ? 1'b1 : guard_fresh;

    data_next = data_now;
    meta_next = meta_now;
    ttag_next = ttag_now;
    ending_next = ending_now;
    take_data = 1'b0;
    take_context = 1'b0;
    take_meta = 1'b0;
    wait_item = 1'b0;
    check_fail = 1'b0;
    beyond = 1'b0;

    next_run_valid = 2'b00;
    next_run_address[0] = data_now.address;
    next_run_address[1] = 64'h0;
    next_run_first[0] = lane.data_first[3:0];
    next_run_first[1] = 4'd0;
    next_run_count[0] = 5'd0;
    next_run_count[1] = 5'd0;
    next_run_close_entry = 2'b00;
    next_tuple_valid = 1'b0;
    next_tuple_address = {meta_now.address, 3'b000};
    next_tuple_reference = meta_now.reference_tag;
    next_tuple_application = data_now.application_tag;
    next_tuple_close = 1'b0;

    // CONTEXT TAKES EFFECT AFTER THE LAST ENTRY OF THE PREVIOUS TRANSFER
    if (lane.valid && !lane.run_close && !data_now.active && !data_now.entry_valid
        && data_item_valid && (data_item.kind == KIND_CONTEXT)) begin
      take_data = 1'b1;
      take_context = 1'b1;
      data_next.active = 1'b1;
      data_next.transfer_offset = 21'd0;
      data_next.block_4k = data_item.payload[0];
      data_next.application_tag = data_item.payload[79:64];
      ttag_next = data_item.payload[95:80];
      meta_next.reference_tag = data_item.payload[63:32];
    end

    data_after_context = data_next;
    meta_after_context = meta_next;
    ttag_after_context = ttag_next;
    ending_after_context = ending_next;

    // HEADER FIELD CHECKS
    data_count = lane.data_end - lane.data_first;
    if (!(|lane.data_mask)) begin
      data_count = 5'd0;
    end
    offset_after_data = data_after_context.transfer_offset + 21'(data_count);
    expected_datal = lane.plen - 20'(lane.state.pdo) - (lane.state.ddgst ? 20'd4 : 20'd0);
    if (lane.valid && !lane.drop) begin
      for (int position = 0; position < 16; position++) begin
        code = {1'b0, lane.field_code[4*position+:4]};
        expected_byte = 8'h00;
        if ((code == 5'd1) || (code == 5'd2)) begin
          expected_byte = ttag_next[8*(code-5'd1)+:8];
          // the next context may still be on its way: wait for it rather than fail
          if (!data_next.active) begin
            if (data_item_valid) begin
              check_fail = 1'b1;
            end else begin
              wait_item = 1'b1;
            end
          end
        end
        if ((code >= 5'd3) && (code <= 5'd6)) begin
          if (lane.pdu_end && (5'(position) >= lane.pdu_end_position)) begin
            expected_byte = 8'({11'h0, offset_after_data} >> (8 * (code - 5'd3)));
          end else begin
            expected_byte = 8'({11'h0, data_after_context.transfer_offset} >> (8 * (code - 5'd3)));
          end
        end
        if ((code >= 5'd7) && (code <= 5'd10)) begin
          expected_byte = 8'({12'h0, expected_datal} >> (8 * (code - 5'd7)));
        end
        if ((code != 5'd0) && (lane.data[8*position+:8] != expected_byte)) begin
          check_fail = 1'b1;
        end
      end
      if (lane.hlen_seen) begin
        if (lane.state.h2c ? (lane.hlen_value != 8'd24) : (lane.hlen_value < 8'd24)) begin
          check_fail = 1'b1;
        end
      end
      if (lane.pdo_seen && (lane.state.pdo < (lane.state.hdgst ? 8'd28 : 8'd24))) begin
        check_fail = 1'b1;
      end
      if (lane.plen_done) begin
        if (lane.plen_high || (lane.plen < 20'd24)) begin
          check_fail = 1'b1;
        end
        if (lane.state.h2c) begin
          if (lane.plen < (20'(lane.state.pdo) + (lane.state.ddgst ? 20'd5 : 20'd1))) begin
            check_fail = 1'b1;
          end
          if (lane.plen < (lane.state.hdgst ? 20'd28 : 20'd24)) begin
            check_fail = 1'b1;
          end
        end else if (lane.plen < (20'(lane.state.pdo) + (lane.state.hdgst ? 20'd4 : 20'd0))) begin
          check_fail = 1'b1;
        end
      end
    end

    // DATA ENTRIES
    first_count = 21'(data_count);
    first_exhausts = 1'b0;
    second_count = 5'd0;
    if (lane.valid && !lane.drop && (data_count != 5'd0)) begin
      if (!data_now.entry_valid) begin
        if (data_item_valid && (data_item.kind == KIND_DATA) && !take_data) begin
          take_data = 1'b1;
          data_next.address = data_item.payload[63:0];
          data_next.entry_left = data_item.payload[84:64];
          data_next.entry_last = data_item.last;
          data_next.entry_valid = 1'b1;
        end else begin
          wait_item = 1'b1;
        end
      end
      if (!wait_item) begin
        if (data_next.entry_left <= 21'(data_count)) begin
          first_count = data_next.entry_left;
          first_exhausts = 1'b1;
          second_count = data_count - 5'(data_next.entry_left);
        end
        next_run_valid[0] = 1'b1;
        next_run_address[0] = data_next.address;
        next_run_count[0] = 5'(first_count);
        next_run_close_entry[0] = first_exhausts;
        data_next.address = data_next.address + 64'(first_count);
        data_next.entry_left = data_next.entry_left - first_count;
        if (first_exhausts) begin
          data_next.entry_valid = 1'b0;
          if (data_next.entry_last) begin
            data_next.active = 1'b0;
            ending_next = 1'b1;
            if (second_count != 5'd0) begin
              beyond = 1'b1;
            end
          end else if (second_count != 5'd0) begin
            if (data_item_valid && (data_item.kind == KIND_DATA) && !take_data) begin
              take_data = 1'b1;
              next_run_valid[1] = 1'b1;
              next_run_address[1] = data_item.payload[63:0];
              next_run_first[1] = 4'(lane.data_first + 5'(first_count));
              next_run_count[1] = second_count;
              data_next.address = data_item.payload[63:0] + 64'(second_count);
              data_next.entry_left = data_item.payload[84:64] - 21'(second_count);
              data_next.entry_last = data_item.last;
              data_next.entry_valid = data_item.payload[84:64] != 21'(second_count);
              next_run_close_entry[1] = data_item.payload[84:64] == 21'(second_count);
              if ((data_item.payload[84:64] == 21'(second_count)) && data_item.last) begin
                data_next.active = 1'b0;
                ending_next = 1'b1;
              end
            end else begin
              wait_item = 1'b1;
            end
          end
        end
        data_next.transfer_offset = data_now.transfer_offset + 21'(data_count);
      end
    end

    // BLOCK BOUNDARY
    block_offset = data_now.block_4k ? data_now.transfer_offset[11:0] : {3'b000, data_now.transfer_offset[8:0]};
    block_left = (data_now.block_4k ? 13'd4096 : 13'd512) - {1'b0, block_offset};
    block_closes = (data_count != 5'd0) && (block_left <= 13'(data_count));
    block_close_position = lane.data_first + 5'(block_left);
    block_continues = block_closes && (block_close_position < lane.data_end);

    if (lane.valid && !lane.drop && block_closes && !wait_item) begin
      if (!meta_now.entry_valid) begin
        if (meta_item_valid && (meta_item.kind == KIND_META)) begin
          take_meta = 1'b1;
          meta_next.address = meta_item.payload[63:3];
          meta_next.entry_left = meta_item.payload[84:67];
          meta_next.entry_last = meta_item.last;
          meta_next.entry_valid = 1'b1;
        end else begin
          wait_item = 1'b1;
        end
      end
      if (!wait_item) begin
        next_tuple_valid = 1'b1;
        next_tuple_address = {meta_next.address, 3'b000};
        next_tuple_reference = meta_next.reference_tag;
        next_tuple_application = data_next.application_tag;
        meta_next.address = meta_next.address + 61'd1;
        meta_next.entry_left = meta_next.entry_left - 18'd1;
        meta_next.reference_tag = meta_next.reference_tag + 32'd1;
        if (meta_next.entry_left == 18'd0) begin
          meta_next.entry_valid = 1'b0;
          next_tuple_close = 1'b1;
        end
      end
    end

    // GUARD MASKS AND SEED
    data_bits = lane.data_mask;
    next_guard_loop_mask = 16'h0;
    next_guard_close_mask = 16'h0;
    next_guard_split = 1'b0;
    next_guard_close_seed = 1'b0;
    next_guard_close_seed_value = 16'h0;
    next_guard_close = 1'b0;
    next_guard_seed = 1'b0;
    next_guard_loop_end = lane.data_end;
    next_guard_close_end = block_close_position;
    guard_seed_source = fresh_now ? load_residue.guard : guard_loop_state;
    guard_back_bytes = 6'(lane.data_first) + (fresh_now ? 6'd0 : 6'(5'd16 - last_data_end));
    next_guard_seed_value = apply16(GUARD_BACK[guard_back_bytes[4:0]], guard_seed_source);
    if (data_count != 5'd0) begin
      if (block_offset == 12'd0) begin
        // a block starts at the first data byte
        next_guard_seed = 1'b1;
        next_guard_seed_value = 16'h0;
      end else if (fresh_now || (lane.data_first != 5'd0) || (last_data_end != 5'd16)) begin
        next_guard_seed = 1'b1;
      end
      if (block_continues) begin
        for (int position = 0; position < 16; position++) begin
          if (5'(position) < block_close_position) begin
            next_guard_close_mask[position] = data_bits[position];
          end else begin
            next_guard_loop_mask[position] = data_bits[position];
          end
        end
        // the closing block takes the resume seed, the new block starts from zero
        next_guard_split = 1'b1;
        next_guard_close_seed = next_guard_seed;
        next_guard_close_seed_value = next_guard_seed_value;
        next_guard_seed = 1'b1;
        next_guard_seed_value = 16'h0;
      end else begin
        next_guard_loop_mask = data_bits;
        next_guard_close = block_closes;
      end
    end
    next_guard_pause = lane.guard_pause & ~block_closes;

    stall = lane.valid & wait_item;
  end

  // A context is applied even when the same lane then waits for its first entry.
  assign consume_data = (take_data & ~stall & ~downstream_stall) | (take_context & stall & ~downstream_stall);
  assign data_emptied = lane.valid & ~stall & ~downstream_stall & ~lane.drop & (data_now.entry_valid | take_data) & ~data_next.entry_valid;
  assign transfer_ended = lane.valid & ~stall & ~downstream_stall & ~lane.drop & data_after_context.active & ~data_next.active;
  assign meta_emptied = lane.valid & ~stall & ~downstream_stall & ~lane.drop & (meta_now.entry_valid | take_meta) & ~meta_next.entry_valid;
  assign consume_meta = take_meta & ~stall & ~downstream_stall;

  // STATE AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (lane.valid && stall && take_context && !downstream_stall) begin
      data_state <= data_after_context;
      meta_state <= meta_after_context;
      ttag_state <= ttag_after_context;
      ending_state <= ending_after_context;
      guard_fresh <= fresh_now;
    end else if (lane.valid && !stall && !downstream_stall) begin
      data_state <= data_next;
      meta_state <= meta_next;
      ttag_state <= ttag_next;
      ending_state <= lane.pdu_end ? 1'b0 : ending_next;
      guard_fresh <= fresh_now & (data_count == 5'd0);
      if (data_count != 5'd0) begin
        last_data_end <= lane.data_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!downstream_stall) begin
      out_valid <= lane.valid & ~stall & ~reset;
      out_run_start <= lane.run_start;
      out_run_close <= lane.run_close;
      out_index <= lane.index;
      out_data <= lane.data;
      out_drop <= lane.drop;
      out_check_fail <= check_fail;
      out_beyond <= beyond;
      out_transfer_done <= lane.pdu_end & ending_next & ~lane.drop;
      out_pdu_end <= lane.pdu_end & ~lane.drop;
      out_pdu_end_h2c <= lane.pdu_end_h2c;
      out_header_digest_mask <= lane.header_digest_mask;
      out_data_digest_mask <= lane.data_digest_mask;
      out_digest_index <= lane.digest_index;
      out_residue <= lane.state;
      out_residue.ttag <= ttag_next;
      out_residue.transfer_ending <= lane.pdu_end ? 1'b0 : ending_next;
      out_data_word <= data_next;
      out_run_valid <= next_run_valid & {2{~stall}};
      out_run_address[0] <= next_run_address[0];
      out_run_address[1] <= next_run_address[1];
      out_run_first[0] <= next_run_first[0];
      out_run_first[1] <= next_run_first[1];
      out_run_count[0] <= next_run_count[0];
      out_run_count[1] <= next_run_count[1];
      out_run_close_entry <= next_run_close_entry;
      out_tuple_valid <= next_tuple_valid & ~stall;
      out_tuple_address <= next_tuple_address;
      out_tuple_reference <= next_tuple_reference;
      out_tuple_application <= next_tuple_application;
      out_tuple_close <= next_tuple_close;
      out_guard_loop_mask <= next_guard_loop_mask;
      out_guard_loop_end <= next_guard_loop_end;
      out_guard_seed_value <= next_guard_seed_value;
      out_guard_seed <= next_guard_seed;
      out_guard_close_mask <= next_guard_close_mask;
      out_guard_close_end <= next_guard_close_end;
      out_guard_split <= next_guard_split;
      out_guard_close_seed <= next_guard_close_seed;
      out_guard_close_seed_value <= next_guard_close_seed_value;
      out_guard_close <= next_guard_close;
      out_guard_pause <= next_guard_pause;

      out_meta_word <= meta_next;
    end
  end

endmodule

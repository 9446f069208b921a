// PDU parser of one engine: classifies each byte of a 16-byte lane and tracks PDU boundaries.
module pdu_parser
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // LANE FROM THE SLICER
  input  logic          lane_valid,
  input  logic          run_start,
  input  logic          run_close,
  input  logic [6:0]    lane_index,
  input  logic [127:0]  lane_data,
  input  logic [4:0]    lane_start,
  input  logic [4:0]    lane_end,
  input  residue_word_t load_state,
  input  logic          late_fatal,     // a later stage failed this run's header
  input  logic          stall,          // the cursor stage holds its lane

  output logic [4:0]    consumed_end,   // this cycle parses lane_start up to here
  output logic          digest_open,    // a digest range is open at the lane start
  output logic          data_present,   // the lane carries data bytes
  output logic [4:0]    data_first_now,
  output parse_lane_t   lane_out
);

  residue_word_t state;
  residue_word_t current;
  residue_word_t next;
  parse_lane_t   lane;

  // LANE GEOMETRY
  logic [4:0]  span;
  logic        old_ends;
  logic [4:0]  old_end;
  logic        old_h2c;
  logic [4:0]  data_end_position;
  logic        data_end_here;
  logic [4:0]  header_close_position;
  logic        header_close_here;
  logic        cut;
  logic [4:0]  cut_end;
  logic [4:0]  end_used;
  logic [8:0]  offset_at;
  logic [4:0]  new_offset;
  logic [19:0] old_plen;
  logic [19:0] plen_assembled;
  logic [7:0]  byte_value;

  always_comb begin
    current = run_start ? load_state : state;
    current.fatal = current.fatal | late_fatal;
    span = lane_end - lane_start;

    // OLD PDU END
    old_ends = current.plen_known & (current.bytes_left <= 20'(span)) & ~current.fatal & ~run_close;
    old_end = lane_start + current.bytes_left[4:0];

    // TYPE OF THE OLD PDU
    old_h2c = current.h2c;
    if (current.offset == 8'd0) begin
      old_h2c = lane_data[8*lane_start+:8] == 8'h06;
    end

    // DATA END OF THE OLD PDU
    data_end_here = 1'b0;
    data_end_position = lane_end;
    if (current.plen_known & current.h2c & (current.bytes_left <= (current.ddgst ? 20'd4 : 20'd0))) begin
      // only the data digest is left
      data_end_position = lane_start;
    end
    if (current.plen_known & current.h2c) begin
      if (current.bytes_left > (current.ddgst ? 20'd4 : 20'd0)) begin
        if ((current.bytes_left - (current.ddgst ? 20'd4 : 20'd0)) <= 20'(span)) begin
          data_end_position = lane_start + 5'(current.bytes_left - (current.ddgst ? 20'd4 : 20'd0));
          data_end_here = (current.offset < 8'd255) ? ({1'b0, current.pdo} < 9'(current.offset) + 9'(data_end_position - lane_start)) : 1'b1;
        end
      end
    end

    // HEADER CLOSE OF THE OLD PDU
    header_close_here = old_h2c & (current.offset < 8'd24) & (9'(current.offset) + 9'(span) >= 9'd24) & ~current.fatal;
    header_close_position = lane_start + 5'(8'd24 - current.offset);

    // A LANE CLOSES AT MOST ONE DIGEST RANGE
    // Two closes only happen for data lengths of a few bytes; the second half of the lane
    // is parsed in the next cycle.
    cut = header_close_here & data_end_here & ~run_close;
    cut_end = header_close_position;

    // The next header's TTAG and DATAO are checked against the transfer that its context
    // opens, which the cursor stage applies at a lane start: such a header starts a lane.
    if (old_ends & ((old_end + 5'd10) < lane_end) & ~run_close & ~cut) begin
      cut = 1'b1;
      cut_end = old_end;
    end
    end_used = cut ? cut_end : lane_end;
  end

  assign consumed_end = end_used;

  // BYTE CLASSIFICATION AND HEADER CAPTURE
  always_comb begin
    lane = '0;
    next = current;
    byte_value = 8'h00;
    offset_at = 9'd0;
    lane.run_start = run_start;
    lane.run_close = run_close;
    lane.index = lane_index;
    lane.data = lane_data;
    lane.lane_end = end_used;
    lane.drop = current.fatal;
    lane.data_first = end_used;
    lane.data_end = end_used;
    lane.header_close_end = header_close_position;
    plen_assembled = current.bytes_left;
    old_plen = current.bytes_left + 20'(current.offset);
    new_offset = 5'd0;

    if (!current.fatal && !run_close) begin
      for (int position = 0; position < 16; position++) begin
        byte_value = lane_data[8*position+:8];
        if ((5'(position) >= lane_start) && (5'(position) < end_used)) begin
          if (!old_ends || (5'(position) < old_end)) begin
            // OLD PDU
            offset_at = 9'(current.offset) + 9'(5'(position) - lane_start);
            if (current.offset == 8'd255) begin
              offset_at = 9'd255;
            end
            if (offset_at == 9'd0) begin
              next.h2c = byte_value == 8'h06;
              lane.type_seen = 1'b1;
            end
            if (offset_at == 9'd1) begin
              next.hdgst = byte_value[0];
              next.ddgst = byte_value[1];
            end
            if (offset_at == 9'd2) begin
              lane.hlen_seen = 1'b1;
              lane.hlen_value = byte_value;
              if (!next.h2c) begin
                next.pdo = byte_value;
              end
            end
            if ((offset_at == 9'd3) && next.h2c) begin
              next.pdo = byte_value;
              lane.pdo_seen = 1'b1;
            end
            if (offset_at == 9'd4) begin
              plen_assembled[7:0] = byte_value;
            end
            if (offset_at == 9'd5) begin
              plen_assembled[15:8] = byte_value;
            end
            if (offset_at == 9'd6) begin
              plen_assembled[19:16] = byte_value[3:0];
              lane.plen_high = lane.plen_high | (|byte_value[7:4]);
            end
            if (offset_at == 9'd7) begin
              lane.plen_high = lane.plen_high | (|byte_value);
              lane.plen_done = 1'b1;
            end
            if (old_h2c) begin
              if (offset_at < 9'd24) begin
                lane.header_mask[position] = 1'b1;
              end
              if ((offset_at >= 9'd10) && (offset_at < 9'd20)) begin
                lane.field_code[4*position+:4] = 4'(offset_at - 9'd9);
              end
              if (next.hdgst && (offset_at >= 9'd24) && (offset_at < 9'd28)) begin
                lane.header_digest_mask[position] = 1'b1;
                lane.digest_index[2*position+:2] = 2'(offset_at - 9'd24);
              end
              if (current.plen_known && (offset_at >= 9'({1'b0, current.pdo})) && (5'(position) < data_end_position)) begin
                lane.data_mask[position] = 1'b1;
              end
              if (current.plen_known && current.ddgst && (5'(position) >= data_end_position) && (!old_ends || (5'(position) < old_end))) begin
                lane.data_digest_mask[position] = 1'b1;
                // index 0 to 3 counted back from the PDU end, so a digest split over lanes keeps its order
                lane.digest_index[2*position+:2] = 2'(20'd4 - (current.bytes_left - 20'(5'(position) - lane_start)));
              end
            end
          end else begin
            // NEW PDU, ITS FIRST FIFTEEN BYTES AT MOST
            new_offset = 5'(position) - old_end;
            if (new_offset == 5'd0) begin
              next.h2c = byte_value == 8'h06;
              lane.type_seen = 1'b1;
              next.hdgst = 1'b0;
              next.ddgst = 1'b0;
              next.pdo = 8'd0;
              plen_assembled = 20'd0;
            end
            if (new_offset == 5'd1) begin
              next.hdgst = byte_value[0];
              next.ddgst = byte_value[1];
            end
            if (new_offset == 5'd2) begin
              lane.hlen_seen = 1'b1;
              lane.hlen_value = byte_value;
              if (!next.h2c) begin
                next.pdo = byte_value;
              end
            end
            if ((new_offset == 5'd3) && next.h2c) begin
              next.pdo = byte_value;
              lane.pdo_seen = 1'b1;
            end
            if (new_offset == 5'd4) begin
              plen_assembled[7:0] = byte_value;
            end
            if (new_offset == 5'd5) begin
              plen_assembled[15:8] = byte_value;
            end
            if (new_offset == 5'd6) begin
              plen_assembled[19:16] = byte_value[3:0];
              lane.plen_high = lane.plen_high | (|byte_value[7:4]);
            end
            if (new_offset == 5'd7) begin
              lane.plen_high = lane.plen_high | (|byte_value);
              lane.plen_done = 1'b1;
            end
            if (next.h2c) begin
              lane.header_mask[position] = 1'b1;
              if (new_offset >= 5'd10) begin
                lane.field_code[4*position+:4] = 4'(new_offset - 5'd9);
              end
            end
          end
        end
      end
    end

    // DATA RANGE GEOMETRY
    for (int position = 15; position >= 0; position--) begin
      if (lane.data_mask[position]) begin
        lane.data_first = 5'(position);
      end
    end
    for (int position = 0; position < 16; position++) begin
      if (lane.data_mask[position]) begin
        lane.data_end = 5'(position) + 5'd1;
      end
    end
    lane.data_open = (|lane.data_mask) & (current.offset < 8'd255) & ({1'b0, current.pdo} >= 9'(current.offset));
    lane.data_open_position = lane.data_first[3:0];
    lane.data_close = (|lane.data_mask) & data_end_here;

    // HEADER RANGE GEOMETRY
    lane.header_open = 1'b0;
    lane.header_open_position = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (lane.header_mask[position] && lane.type_seen) begin
        lane.header_open = 1'b1;
        lane.header_open_position = 4'(position);
      end
    end
    lane.header_close = header_close_here;

    // DIGEST BYTES OF THE NEW PDU CANNOT BE IN THIS LANE
    lane.pdu_end = old_ends & (old_end <= end_used);
    lane.pdu_end_h2c = old_h2c;
    lane.pdu_end_position = old_end;

    // STATE AFTER THE LANE
    if (!current.fatal && !run_close) begin
      if (lane.pdu_end) begin
        next.offset = 8'(end_used - old_end);
        next.plen_known = (end_used - old_end) >= 5'd8;
        if (end_used == old_end) begin
          next.h2c = 1'b0;
          next.hdgst = 1'b0;
          next.ddgst = 1'b0;
          next.pdo = 8'd0;
          next.bytes_left = 20'd0;
        end else if ((end_used - old_end) >= 5'd8) begin
          next.bytes_left = plen_assembled - 20'(end_used - old_end);
        end else begin
          next.bytes_left = plen_assembled;
        end
      end else begin
        next.offset = ((9'(current.offset) + 9'(end_used - lane_start)) > 9'd255) ? 8'd255 : 8'(current.offset + 8'(end_used - lane_start));
        if (current.plen_known) begin
          next.bytes_left = current.bytes_left - 20'(end_used - lane_start);
        end else if ((9'(current.offset) + 9'(end_used - lane_start)) >= 9'd8) begin
          next.plen_known = 1'b1;
          next.bytes_left = plen_assembled - 20'(9'(current.offset) + 9'(end_used - lane_start));
        end else begin
          next.bytes_left = plen_assembled;
        end
      end
    end
    lane.plen = lane.pdu_end ? plen_assembled : (current.plen_known ? old_plen : plen_assembled);

    // DIGEST RANGE OPEN AFTER THE LANE AND STOPPING SHORT OF ITS END
    lane.digest_pause = (run_close | (end_used < 5'd16)) & (next.h2c & ~next.fatal) & ((next.offset < 8'd24) & (next.offset > 8'd0) | data_open_after(next));
    lane.digest_resume = digest_open & (run_start | paused);
    lane.guard_pause = run_close | ((|lane.data_mask) & (lane.data_end < 5'd16) & ~lane.data_close);
    lane.state = next;
  end

  function automatic logic data_open_after(input residue_word_t word);
    data_open_after = word.plen_known & word.h2c & (word.offset > word.pdo) & (word.bytes_left > (word.ddgst ? 20'd4 : 20'd0));
  endfunction

  // OPEN RANGE AT THE LANE START
  always_comb begin
    digest_open = (current.h2c & ~current.fatal) & (((current.offset < 8'd24) & (current.offset > 8'd0)) | data_open_after(current));
    data_present = |lane.data_mask;
    data_first_now = lane.data_first;
  end

  // The last lane stopped a digest range short of its end
  logic paused;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_out.valid <= 1'b0;
    end else if (!stall) begin
      lane_out <= lane;
      lane_out.valid <= lane_valid;
      if (lane_valid) begin
        state <= next;
        paused <= lane.digest_pause;
      end
    end
  end

endmodule

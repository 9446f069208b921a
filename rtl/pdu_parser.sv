// PDU parser of one engine: classifies each byte of a 16-byte lane and tracks PDU boundaries.
module pdu_parser
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // LANE OFFERED BY THE ISSUE LOGIC
  input  logic          run_start,
  input  logic          run_close,
  input  logic [6:0]    lane_index,
  input  logic [127:0]  lane_data,
  input  logic [4:0]    lane_start,     // bounds of the head's lane, also offered with a close
  input  logic [4:0]    lane_end,
  input  logic [4:0]    lane_span,      // lane_end - lane_start, kept in a register
  input  logic          load,           // the state register takes load_state
  input  residue_word_t load_state,
  input  logic          late_fatal,     // a later stage failed this run's header
  input  logic          issue,          // the offered lane enters P1
  input  logic          stall,          // P1 holds its lane

  output logic [4:0]    consumed_end,   // this cycle parses lane_start up to here
  output logic          lane_whole,     // consumed_end is lane_end
  output logic          digest_open,    // a digest range is open at the lane start
  output logic          data_present,   // the whole lane, uncut, carries data bytes
  output logic          data_at_zero,   // and its first data byte is byte 0
  output parse_lane_t   lane_out,
  output digest_ranges_t ranges_out,    // digest ranges of lane_out
  output seed_select_t  seed_select [4]  // seed choice of lane_out, a copy per seed byte
);

  residue_word_t state;
  residue_word_t current;
  residue_word_t next;
  parse_lane_t   lane;
  logic          paused;

  // LANE GEOMETRY
  logic [4:0]  span;
  logic        live;
  logic        old_ends;
  logic [4:0]  old_end;
  logic [2:0]  digest_bytes;
  logic [4:0]  data_left;
  logic        only_digest_left;
  logic        data_ends;
  logic [4:0]  data_end_position;
  logic [4:0]  data_end_distance;
  logic        data_end_here;
  logic        header_close_here;
  logic [4:0]  header_close_position;
  logic        header_cut;
  logic        boundary_cut;
  logic [4:0]  end_used;
  logic [4:0]  lane_used;

  // A failure found after P0 only marks the lane dropped and the state fatal; the lane is
  // otherwise parsed as usual, which nothing downstream of a dropped lane can see.
  // A run's first lane finds its loaded state in the register.
  always_comb begin
    current = state;
    span = lane_span;
    live = ~current.fatal & ~run_close;

    // old PDU end
    old_ends = current.plen_known & (current.bytes_left[19:5] == 15'd0) & (current.bytes_left[4:0] <= span) & live;
    old_end = lane_start + current.bytes_left[4:0];

    // data end of the old PDU
    digest_bytes = current.ddgst ? 3'd4 : 3'd0;
    data_left = current.bytes_left[4:0] - 5'(digest_bytes);
    only_digest_left = current.plen_known & current.h2c & (current.bytes_left <= 20'(digest_bytes));
    data_ends = current.plen_known & current.h2c & (current.bytes_left > 20'(digest_bytes))
              & (current.bytes_left[19:6] == 14'd0) & (current.bytes_left[5:0] <= (6'(span) + 6'(digest_bytes)));
    data_end_position = only_digest_left ? lane_start : (data_ends ? lane_start + data_left : lane_end);
    data_end_distance = only_digest_left ? 5'd0 : (data_ends ? data_left : span);
    data_end_here = data_ends & ((current.offset == 9'd256)
                  | ((9'(current.pdo) + 9'(digest_bytes)) < (9'(current.offset) + 9'(current.bytes_left[4:0]))));

    // header close of the old PDU
    header_close_here = live & current.h2c & (current.offset < 9'd24) & ((9'(current.offset) + 9'(span)) >= 9'd24);
    header_close_position = lane_start + 5'(9'd24 - current.offset);

    // A lane closes at most one digest range. Two closes only happen for data lengths of a
    // few bytes, so the second half of such a lane is parsed in the next cycle.
    header_cut = header_close_here & data_end_here;

    // The next header's TTAG and DATAO are checked against the transfer that its context
    // opens, which the cursor stage applies at a lane start: such a header starts a lane.
    boundary_cut = old_ends & ((current.bytes_left[4:0] + 5'd10) < span) & ~run_close & ~header_cut;

    end_used = header_cut ? header_close_position : (boundary_cut ? old_end : lane_end);

    // A close lane carries no bytes; the bounds offered with it only matter here.
    lane_used = run_close ? 5'd0 : end_used;
  end

  // A distance from the lane start against the end of the lane as used, compared with
  // each end in parallel and picked by the cut.
  function automatic logic within_used(input logic [8:0] distance, input logic cut_header, input logic cut_boundary,
                                       input logic [4:0] header_distance, input logic [4:0] boundary_distance,
                                       input logic [4:0] whole_distance);
    if (cut_header) begin
      within_used = distance < 9'(header_distance);
    end else if (cut_boundary) begin
      within_used = distance < 9'(boundary_distance);
    end else begin
      within_used = distance < 9'(whole_distance);
    end
  endfunction

  assign consumed_end = lane_used;

  // The cut lane whose header ends exactly at the lane end still counts as whole.
  assign lane_whole = header_cut ? ((9'(current.offset) + 9'(span)) == 9'd24) : ~boundary_cut;

  // HEADER BYTES 0 TO 7 OF THE PDU IN THE LANE
  // A cut lane holds no header bytes, so they are found for the whole lane. Before byte 8
  // of a PDU its length is unknown and the lane cannot hold its end, so the bytes are
  // those of the old PDU; later they can only be those of a new one.
  logic [4:0]       header_base;
  logic [7:0]       header_valid;
  logic [7:0][7:0]  header_byte;
  logic             new_start;
  logic             old_h2c;
  logic             next_h2c;
  logic [19:0]      plen_assembled;
  logic             plen_high;
  logic [15:0]      type_byte;
  logic [15:0]      high_nibble_set;
  logic [15:0]      byte_set;
  logic [15:0][8:0] zero_below;    // bits below j of the byte at a position are all 0
  logic [19:6]      plen_borrowed; // bits of plen_assembled[19:6] that a borrow flips
  logic [8:0]       stored_zero_middle;
  logic [4:0]       stored_zero_top;
  logic [8:0]       zero_middle;
  logic [4:0]       zero_top;

  // The type byte and the PLEN bits above 19 are reduced to a flag per byte before they
  // are selected.
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      type_byte[position] = lane_data[8*position+:8] == 8'h06;
      high_nibble_set[position] = |lane_data[8*position+4+:4];
      byte_set[position] = |lane_data[8*position+:8];
      for (int bits = 0; bits < 9; bits++) begin
        zero_below[position][bits] = (lane_data[8*position+:8] & 8'((9'd1 << bits) - 9'd1)) == 8'h00;
      end
    end
    header_base = current.plen_known ? old_end : lane_start - current.offset[4:0];
    for (int k = 0; k < 8; k++) begin
      // header_base + k against lane_end, taken from the lane start
      if (current.plen_known) begin
        header_valid[k] = live & old_ends & ((current.bytes_left[4:0] + 5'(k)) < span);
      end else begin
        header_valid[k] = live & (current.offset <= 9'(k)) & ((5'(k) - current.offset[4:0]) < span);
      end
      header_byte[k] = lane_data[8*(4'(header_base + 5'(k)))+:8];
    end
    new_start = current.plen_known & header_valid[0];
    old_h2c = (current.offset == 9'd0) ? type_byte[lane_start[3:0]] : current.h2c;
    next_h2c = header_valid[0] ? type_byte[header_base[3:0]] : current.h2c;

    plen_assembled = new_start ? 20'd0 : current.bytes_left;
    if (header_valid[4]) begin
      plen_assembled[7:0] = header_byte[4];
    end
    if (header_valid[5]) begin
      plen_assembled[15:8] = header_byte[5];
    end
    if (header_valid[6]) begin
      plen_assembled[19:16] = header_byte[6][3:0];
    end
    plen_high = (header_valid[6] & high_nibble_set[4'(header_base + 5'd6)])
              | (header_valid[7] & byte_set[4'(header_base + 5'd7)]);

    // A borrow out of PLEN's low six bits flips each higher bit whose lower bits above
    // bit 5 are all 0. Those zero runs are found per byte before the bytes are selected,
    // so the decrement does not wait for the selected bytes.
    for (int bits = 0; bits < 9; bits++) begin
      stored_zero_middle[bits] = new_start | ((current.bytes_left[15:8] & 8'((9'd1 << bits) - 9'd1)) == 8'h00);
    end
    for (int bits = 0; bits < 5; bits++) begin
      stored_zero_top[bits] = new_start | ((current.bytes_left[19:16] & 4'((5'd1 << bits) - 5'd1)) == 4'h0);
    end
    zero_middle = header_valid[5] ? zero_below[4'(header_base + 5'd5)] : stored_zero_middle;
    zero_top = header_valid[6] ? zero_below[4'(header_base + 5'd6)][4:0] : stored_zero_top;
    plen_borrowed[6] = 1'b1;
    plen_borrowed[7] = ~plen_assembled[6];
    for (int bits = 0; bits < 8; bits++) begin
      plen_borrowed[8+bits] = ~plen_assembled[6] & ~plen_assembled[7] & zero_middle[bits];
    end
    for (int bits = 0; bits < 4; bits++) begin
      plen_borrowed[16+bits] = ~plen_assembled[6] & ~plen_assembled[7] & zero_middle[8] & zero_top[bits];
    end
  end

  // BYTE CLASSIFICATION
  // A position p at or after lane_start is taken by its distance from the lane start,
  // p - lane_start, which is known from a register. The old PDU's thresholds become
  // distances from the lane start (the threshold less current.offset), so no position is
  // added up before the compares.
  logic [4:0]  data_low;
  logic [4:0]  distance_10;
  logic [4:0]  distance_20;
  logic [4:0]  distance_24;
  logic [4:0]  distance_28;
  logic [8:0]  distance_data;
  logic [4:0]  old_length;
  logic [3:0]  field_base;
  logic [1:0]  header_digest_base;

  function automatic logic [4:0] distance_to(input logic [8:0] offset, input logic [4:0] threshold);
    distance_to = (offset < 9'(threshold)) ? threshold - offset[4:0] : 5'd0;
  endfunction

  function automatic logic [4:0] position_at(input logic [4:0] start, input logic [8:0] distance);
    position_at = (distance > 9'd16) ? 5'd31 : start + distance[4:0];
  endfunction

  always_comb begin
    distance_10 = distance_to(current.offset, 5'd10);
    distance_20 = distance_to(current.offset, 5'd20);
    distance_24 = distance_to(current.offset, 5'd24);
    distance_28 = distance_to(current.offset, 5'd28);
    distance_data = (9'(current.pdo) > current.offset) ? 9'(current.pdo) - current.offset : 9'd0;
    data_low = position_at(lane_start, distance_data);
    old_length = old_ends ? current.bytes_left[4:0] : 5'd31;
    field_base = current.offset[3:0] - 4'd9;
    header_digest_base = current.offset[1:0];
  end

  logic [15:0] in_lane;
  logic [15:0] old_part;
  logic [15:0] header_mask;
  logic [15:0] header_digest_mask;
  logic [15:0] data_mask;
  logic [15:0] data_digest_mask;
  logic [63:0] field_code;
  logic [31:0] digest_index;
  logic [15:0] whole_data_mask;
  logic [4:0]  from_start;
  logic [4:0]  new_offset;
  logic        after_data_low;
  logic        before_data_end;
  logic        before_used_end;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      from_start = 5'(position) - lane_start;
      after_data_low = (5'(position) >= lane_start) & (9'(from_start) >= distance_data);
      if (only_digest_left) begin
        before_data_end = 1'b0;
      end else if (data_ends) begin
        before_data_end = from_start < data_left;
      end else begin
        before_data_end = 5'(position) < lane_end;
      end
      if (header_cut) begin
        before_used_end = from_start < distance_24;
      end else if (boundary_cut) begin
        before_used_end = from_start < current.bytes_left[4:0];
      end else begin
        before_used_end = 5'(position) < lane_end;
      end
      in_lane[position] = live & (5'(position) >= lane_start) & before_used_end;
      old_part[position] = from_start < old_length;
      new_offset = from_start - current.bytes_left[4:0];
      header_mask[position] = 1'b0;
      header_digest_mask[position] = 1'b0;
      data_digest_mask[position] = 1'b0;
      field_code[4*position+:4] = 4'd0;
      digest_index[2*position+:2] = 2'd0;
      // Data and data digest bytes come after byte 8, where the type is the stored one.
      data_mask[position] = in_lane[position] & current.h2c & current.plen_known & after_data_low & before_data_end;
      if (in_lane[position] && old_part[position] && current.h2c && current.plen_known && current.ddgst
          && !before_data_end) begin
        data_digest_mask[position] = 1'b1;
      end
      if (in_lane[position] && old_part[position] && old_h2c) begin
        header_mask[position] = from_start < distance_24;
        if ((from_start >= distance_10) && (from_start < distance_20)) begin
          field_code[4*position+:4] = field_base + from_start[3:0];
        end
        if (current.hdgst && (from_start >= distance_24) && (from_start < distance_28)) begin
          header_digest_mask[position] = 1'b1;
          digest_index[2*position+:2] = header_digest_base + from_start[1:0];
        end
      end
      if (data_digest_mask[position]) begin
        // counted back from the PDU end, so a digest split over lanes keeps its order
        digest_index[2*position+:2] = from_start[1:0] - current.bytes_left[1:0];
      end
      // Data bytes lie before the data end, so they never belong to a new PDU. A cut only
      // shortens the lane, so these bytes include those of a cut lane.
      whole_data_mask[position] = live & current.h2c & current.plen_known & (5'(position) < lane_end)
                                & after_data_low & before_data_end;
      if (in_lane[position] && !old_part[position] && next_h2c) begin
        header_mask[position] = 1'b1;
        if (new_offset >= 5'd10) begin
          field_code[4*position+:4] = 4'(new_offset - 5'd9);
        end
      end
    end
  end

  // STATE AFTER THE LANE
  // The state is found for each place the lane can end, in parallel, and picked by the cut.
  // A lane cut at its header end whose PDU ends before it has a length below 24 and fails
  // its checks, so that case is treated as if the PDU went on.
  residue_word_t next_full;
  residue_word_t next_header;
  residue_word_t next_boundary;
  logic [4:0]    used_new;
  logic [8:0]    offset_sum;
  logic [8:0]    offset_saturated;
  logic [19:0]   header_left;
  logic          pause_full;
  logic          pause_header;

  // PLEN less the bytes used, with the bits that a borrow flips found ahead
  function automatic logic [19:0] less_plen(input logic [19:0] count, input logic [19:6] borrowed,
                                            input logic [4:0] amount);
    logic [6:0]  low;
    low = {1'b0, count[5:0]} - {2'b00, amount};
    less_plen = {low[6] ? count[19:6] ^ borrowed : count[19:6], low[5:0]};
  endfunction

  // A 20-bit count less a lane's worth of bytes: the upper bits are decremented in parallel
  // and picked by the borrow of the low six.
  function automatic logic [19:0] less_small(input logic [19:0] count, input logic [4:0] amount);
    logic [6:0]  low;
    low = {1'b0, count[5:0]} - {2'b00, amount};
    less_small = {low[6] ? count[19:6] - 14'd1 : count[19:6], low[5:0]};
  endfunction

  always_comb begin
    used_new = span - current.bytes_left[4:0];
    offset_sum = 9'(current.offset) + 9'(span);
    offset_saturated = (offset_sum > 9'd256) ? 9'd256 : offset_sum;

    // whole lane
    next_full = current;
    next_full.h2c = next_h2c;
    if (header_valid[1]) begin
      next_full.hdgst = header_byte[1][0];
      next_full.ddgst = header_byte[1][1];
    end else if (new_start) begin
      next_full.hdgst = 1'b0;
      next_full.ddgst = 1'b0;
    end
    if (new_start) begin
      next_full.pdo = 8'd0;
    end
    if (header_valid[2] && !next_h2c) begin
      next_full.pdo = header_byte[2];
    end
    if (header_valid[3] && next_h2c) begin
      next_full.pdo = header_byte[3];
    end
    if (old_ends) begin
      next_full.offset = 9'(used_new);
      next_full.plen_known = used_new >= 5'd8;
      if (used_new == 5'd0) begin
        next_full.h2c = 1'b0;
        next_full.hdgst = 1'b0;
        next_full.ddgst = 1'b0;
        next_full.pdo = 8'd0;
        next_full.bytes_left = 20'd0;
      end else if (used_new >= 5'd8) begin
        next_full.bytes_left = less_plen(plen_assembled, plen_borrowed, used_new);
      end else begin
        next_full.bytes_left = plen_assembled;
      end
    end else begin
      next_full.offset = offset_saturated;
      if (current.plen_known) begin
        next_full.bytes_left = less_small(current.bytes_left, span);
      end else if (offset_sum >= 9'd8) begin
        next_full.plen_known = 1'b1;
        // the offset here is at most 7 + 16
        next_full.bytes_left = less_plen(plen_assembled, plen_borrowed, offset_sum[4:0]);
      end else begin
        next_full.bytes_left = plen_assembled;
      end
    end

    // A digest range left open by a whole lane: a new PDU's header, a header not yet
    // closed, or data with bytes still to come.
    if (old_ends) begin
      pause_full = (lane_end < 5'd16) & header_valid[0] & type_byte[header_base[3:0]];
    end else begin
      pause_full = (lane_end < 5'd16) & next_h2c
                 & (((offset_saturated != 9'd0) & (offset_saturated < 9'd24))
                    | (current.plen_known & (offset_saturated > 9'(current.pdo))
                       & (current.bytes_left > (20'(span) + 20'(digest_bytes)))));
    end

    // cut at the header end
    header_left = current.bytes_left + 20'(current.offset) - 20'd24;
    next_header = current;
    next_header.offset = 9'd24;
    next_header.bytes_left = header_left;
    pause_header = (header_close_position < 5'd16) & current.plen_known & (current.pdo < 8'd24)
                 & (header_left > 20'(digest_bytes));

    // cut at the PDU end
    next_boundary = current;
    next_boundary.offset = 9'd0;
    next_boundary.plen_known = 1'b0;
    next_boundary.h2c = 1'b0;
    next_boundary.hdgst = 1'b0;
    next_boundary.ddgst = 1'b0;
    next_boundary.pdo = 8'd0;
    next_boundary.bytes_left = 20'd0;

    if (!live) begin
      next = current;
    end else if (header_cut) begin
      next = next_header;
    end else if (boundary_cut) begin
      next = next_boundary;
    end else begin
      next = next_full;
    end
  end

  // LANE RECORD
  logic       whole;
  logic [4:0] data_high;
  logic       data_found;
  logic       old_header_found;
  logic       header_found;

  always_comb begin
    whole = ~header_cut & ~boundary_cut;
    data_high = (data_end_position < end_used) ? data_end_position : end_used;
    data_found = live & current.h2c & current.plen_known & (distance_data < 9'(data_end_distance))
               & within_used(distance_data, header_cut, boundary_cut, distance_24, current.bytes_left[4:0], span);
    old_header_found = live & old_h2c & (current.offset < 9'd24)
                     & within_used(9'd0, header_cut, boundary_cut, distance_24, current.bytes_left[4:0], span)
                     & (~old_ends | (current.bytes_left[4:0] != 5'd0));

    lane = '0;
    lane.run_start = run_start;
    lane.run_close = run_close;
    lane.index = lane_index;
    lane.data = lane_data;
    lane.lane_end = lane_used;
    lane.drop = current.fatal | late_fatal;
    lane.header_mask = header_mask;
    lane.header_digest_mask = header_digest_mask;
    lane.data_mask = data_mask;
    lane.data_digest_mask = data_digest_mask;
    lane.field_code = field_code;
    lane.digest_index = digest_index;
    lane.header_close_end = run_close ? 5'(9'd24 - current.offset) : header_close_position;

    // header fields
    lane.type_seen = header_valid[0] & whole;
    lane.hlen_seen = header_valid[2] & whole;
    lane.hlen_value = (header_valid[2] & whole) ? header_byte[2] : 8'h00;
    lane.pdo_seen = header_valid[3] & next_h2c & whole;
    lane.plen_done = header_valid[7] & whole;
    lane.plen_high = plen_high & whole;

    // data range geometry
    // The data bytes of a lane run from data_low up to the data end or the lane end.
    lane.data_first = data_found ? data_low : lane_used;
    lane.data_end = data_found ? data_high : lane_used;
    lane.data_open = data_found & (9'(current.pdo) >= current.offset);
    lane.data_open_position = lane.data_first[3:0];
    lane.data_close = data_found & data_end_here;

    // header range geometry
    // A type byte in the lane opens a header at the lane start when the old PDU is still in
    // its header, or else at the old PDU's end.
    header_found = old_header_found
                 | (old_ends & within_used(9'(current.bytes_left[4:0]), header_cut, boundary_cut, distance_24,
                                           current.bytes_left[4:0], span)
                    & next_h2c);
    lane.header_open = lane.type_seen & header_found;
    lane.header_open_position = lane.header_open ? (old_header_found ? lane_start[3:0] : old_end[3:0]) : 4'd0;
    lane.header_close = header_close_here;

    // the new PDU's digest bytes cannot be in this lane
    lane.pdu_end = old_ends & ~header_cut;
    lane.pdu_end_h2c = old_h2c;
    lane.pdu_end_position = run_close ? current.bytes_left[4:0] : old_end;
    if (lane.pdu_end) begin
      lane.plen = boundary_cut ? current.bytes_left : plen_assembled;
    end else begin
      lane.plen = current.plen_known ? current.bytes_left + 20'(current.offset) : plen_assembled;
    end

    // range open after the lane, stopping here for now
    if (run_close) begin
      lane.digest_pause = digest_open;
    end else if (!live || boundary_cut) begin
      lane.digest_pause = 1'b0;
    end else if (header_cut) begin
      lane.digest_pause = pause_header;
    end else begin
      lane.digest_pause = pause_full;
    end
    lane.digest_resume = digest_open & (run_start | paused);
    lane.digest_pause = lane.digest_pause & ~late_fatal;
    lane.guard_pause = run_close | ((|data_mask) & (lane.data_end < 5'd16) & ~lane.data_close);
    lane.state = next;
    lane.state.fatal = next.fatal | late_fatal;
  end

  function automatic logic data_open_after(input residue_word_t word);
    data_open_after = word.plen_known & word.h2c & (word.offset > 9'(word.pdo)) & (word.bytes_left > (word.ddgst ? 20'd4 : 20'd0));
  endfunction

  // OPEN RANGE AT THE LANE START
  always_comb begin
    digest_open = (current.h2c & ~current.fatal) & (((current.offset < 9'd24) & (current.offset > 9'd0)) | data_open_after(current));
    data_present = |whole_data_mask;
    data_at_zero = whole_data_mask[0];
  end

  // P1 REGISTER
  // The record holds on a load enable instead of a clock gate. The stall comes from the
  // cursor's item and word checks after the regfile read, too late for a gate enable, and
  // an early enable (the pipeline stall alone) would seldom close a gate.
  logic lane_load;

  assign lane_load = ~stall | reset;

  // The record is held inverted, so that the flip-flops' inverted outputs drive the
  // later stages without inverters.
  parse_lane_t lane_record_inverted;
  logic        lane_out_valid;

  digest_ranges_t ranges;

  assign ranges = digest_ranges(lane, header_found, data_found);

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_record_inverted <= ~lane;
      ranges_out <= ranges;
    end
  end

  // Each copy of the seed choice drives one byte of the two seeds in the engine, which
  // keeps the select nets short ahead of the digest unit.
  for (genvar copy = 0; copy < 4; copy++) begin : g_seed_select
    always_ff @(posedge clk) begin
      if (lane_load) begin
        seed_select[copy].run_start <= lane.run_start;
        seed_select[copy].loop_fixed <= ranges.loop_seed_fixed;
        seed_select[copy].loop_position <= ranges.loop_seed_position;
        seed_select[copy].close_fixed <= ranges.close_seed_fixed;
        seed_select[copy].close_position <= ranges.close_seed_position;
      end
    end
  end

  // Which range the digest loop runs and which one closes beside it: a header closing with
  // data opening, a short PDU's data closing with the next header opening, or one range.
  function automatic digest_ranges_t digest_ranges(input parse_lane_t record, input logic header_any,
                                                   input logic data_any);
    logic header_then_data;
    logic data_then_header;
    logic header_only;
    logic data_only;
    header_then_data = record.header_close & record.data_open;
    data_then_header = ~header_then_data & record.data_close & record.header_open;
    header_only = ~header_then_data & ~data_then_header & header_any;
    data_only = ~header_then_data & ~data_then_header & ~header_any & data_any;
    digest_ranges.loop_data = header_then_data | data_only;
    digest_ranges.loop_header = data_then_header | header_only;
    digest_ranges.close_header = header_then_data;
    digest_ranges.close_data = data_then_header;
    if (header_then_data || data_only) begin
      digest_ranges.loop_end = record.data_end;
    end else if (header_only && record.header_close) begin
      digest_ranges.loop_end = record.header_close_end;
    end else begin
      digest_ranges.loop_end = record.lane_end;
    end
    if (header_then_data) begin
      digest_ranges.close_end = record.header_close_end;
    end else if (data_then_header) begin
      digest_ranges.close_end = record.data_end;
    end else begin
      digest_ranges.close_end = record.lane_end;
    end
    digest_ranges.split = header_then_data | data_then_header;
    digest_ranges.close_loop = (header_only & record.header_close) | (data_only & record.data_close);
    digest_ranges.loop_seed = header_then_data | data_then_header
                            | (header_only & (record.header_open | record.digest_resume))
                            | (data_only & (record.data_open | record.digest_resume));
    digest_ranges.loop_seed_fixed = header_then_data | data_then_header | (header_only & record.header_open)
                                  | (data_only & record.data_open);
    digest_ranges.loop_seed_position = (header_then_data | data_only) ? record.data_open_position
                                                                      : record.header_open_position;
    digest_ranges.close_seed = (header_then_data & record.digest_resume)
                             | (data_then_header & (record.data_open | record.digest_resume));
    digest_ranges.close_seed_fixed = data_then_header & record.data_open;
    digest_ranges.close_seed_position = record.data_open_position;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_out_valid <= 1'b0;
    end else if (!stall) begin
      lane_out_valid <= issue;
    end
    if (load) begin
      state <= load_state;
    end else if (issue && !stall) begin
      state <= lane.state;
    end
    if (issue && !stall) begin
      paused <= lane.digest_pause;
    end
  end

  always_comb begin
    lane_out = ~lane_record_inverted;
    lane_out.valid = lane_out_valid;
  end

endmodule

// Cursor stage of one engine: transfers, list entries, header field checks and destination runs.
module cursor
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // LANE FROM THE PARSER
  input  parse_lane_t   lane,
  input  logic          late_fatal,     // a lane ahead of this one failed the run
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
  output logic          data_wanted,      // the lane waits for an item of the data list
  output logic          meta_wanted,      // the lane waits for a metadata item alone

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

  // A seed goes back by up to 31 bytes, a product by x^(-8 * bytes) modulo the guard
  // polynomial. The table holds only that factor, so the byte count picks 16 bits and the
  // product itself is a fixed network of gates.
  function automatic logic [31:0][15:0] guard_factors();
    for (int bytes = 0; bytes < 32; bytes++) begin
      guard_factors[bytes] = back_factor16(bytes);
    end
  endfunction

  // Multiplication by x^k as a matrix, column j holding x^(j + k) mod P.
  function automatic logic [15:0][15:0] guard_power_matrix(input int degree);
    logic [15:0] column;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = 16'(1) << bit_index;
      for (int step = 0; step < degree; step++) begin
        column = step16(column, 1'b0);
      end
      for (int row = 0; row < 16; row++) begin
        guard_power_matrix[row][bit_index] = column[row];
      end
    end
  endfunction

  localparam logic [31:0][15:0] GUARD_FACTORS = guard_factors();
  localparam logic [15:0][15:0] GUARD_X1 = guard_power_matrix(1);
  localparam logic [15:0][15:0] GUARD_X2 = guard_power_matrix(2);
  localparam logic [15:0][15:0] GUARD_X3 = guard_power_matrix(3);
  localparam logic [15:0][15:0] GUARD_X4 = guard_power_matrix(4);
  localparam logic [15:0][15:0] GUARD_X8 = guard_power_matrix(8);
  localparam logic [15:0][15:0] GUARD_X12 = guard_power_matrix(12);

  // The source's multiples by x^0 to x^15 come from registers alone. Four of them are
  // taken straight from the source and the rest up to three steps on in one matrix, so
  // that none is more than six gates deep.
  function automatic logic [15:0][15:0] guard_multiples(input logic [15:0] value);
    guard_multiples[0] = value;
    guard_multiples[4] = apply16(GUARD_X4, value);
    guard_multiples[8] = apply16(GUARD_X8, value);
    guard_multiples[12] = apply16(GUARD_X12, value);
    for (int base = 0; base < 16; base += 4) begin
      guard_multiples[base + 1] = apply16(GUARD_X1, guard_multiples[base]);
      guard_multiples[base + 2] = apply16(GUARD_X2, guard_multiples[base]);
      guard_multiples[base + 3] = apply16(GUARD_X3, guard_multiples[base]);
    end
  endfunction

  function automatic logic [15:0] guard_multiply(input logic [15:0][15:0] multiples, input logic [15:0] factor);
    guard_multiply = 16'h0000;
    for (int degree = 0; degree < 16; degree++) begin
      guard_multiply = guard_multiply ^ (multiples[degree] & {16{factor[degree]}});
    end
  endfunction

  // COUNTS BY GATES
  // A bit of an increment flips when every bit below it is one, of a decrement when every
  // bit below it is zero. Written as trees, these stay shallow on the late regfile words
  // instead of becoming a shared ripple.
  function automatic logic [15:0] increment16(input logic [15:0] value);
    for (int index = 0; index < 16; index++) begin
      increment16[index] = value[index] ^ (&(value | ~((16'(1) << index) - 16'd1)));
    end
  endfunction

  function automatic logic [15:0] decrement16(input logic [15:0] value);
    for (int index = 0; index < 16; index++) begin
      decrement16[index] = value[index] ^ ~(|(value & ((16'(1) << index) - 16'd1)));
    end
  endfunction

  function automatic logic [17:0] decrement18(input logic [17:0] value);
    for (int index = 0; index < 18; index++) begin
      decrement18[index] = value[index] ^ ~(|(value & ((18'(1) << index) - 18'd1)));
    end
  endfunction

  // Whether first + second equals sum in the low width bits, without a carry chain: where
  // the lower bits agree, the carry into a bit follows from that lower bit alone.
  function automatic logic sum_equals(input logic [7:0] first, input logic [7:0] second, input logic [7:0] sum,
                                      input int width);
    logic carry;
    sum_equals = 1'b1;
    for (int index = 0; index < width; index++) begin
      carry = (index == 0) ? 1'b0 : ((first[index-1] & second[index-1])
                                     | ((first[index-1] ^ second[index-1]) & ~sum[index-1]));
      if ((first[index] ^ second[index] ^ carry) != sum[index]) begin
        sum_equals = 1'b0;
      end
    end
  endfunction

  // STAGE CLOCKS
  // Every register of the stage holds while the lanes below it hold, so the stage sits
  // behind a gate instead of an enable on each register. The cursor state has a second
  // gate that opens only for a lane that moves on, or for a waiting lane that takes a
  // context. Its enable carries the wait, so the wait logic below is kept flat enough to
  // meet the gate's setup from the regfile outputs.
  logic stage_clk;
  logic state_clk;
  logic state_enable;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~downstream_stall | reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // CURSOR STATE
  // The words keep the start of the last run and the address of the last tuple; the
  // step registers say how far the true cursor lies beyond them. The same registers
  // then serve as the run and tuple outputs of the lane.
  data_word_t    data_state;
  logic [4:0]    data_step;
  meta_word_t    meta_state;
  logic          meta_step;
  logic [15:0]   ttag_state;
  logic          ending_state;
  logic          guard_fresh;        // no data of this run has reached the guard yet
  logic [15:0]   guard_start;        // guard of the residue word the run started from
  logic [4:0]    last_back;          // bytes after the run's previous data lane ended
  logic [4:0]    resume_back;        // last_back, or zero while the run is fresh
  logic          context_stored;     // the waiting lane's context is in the state

  data_word_t    data_real;
  meta_word_t    meta_real;

  always_comb begin
    data_real = data_state;
    data_real.address = data_state.address + 64'(data_step);
    meta_real = meta_state;
    meta_real.address = meta_state.address + 61'(meta_step);
    meta_real.reference_tag = meta_state.reference_tag + 32'(meta_step);
  end

  // WORDS OF THIS LANE
  // A run's first lane takes its words from the regfile outputs, which come late, so the
  // decisions below are written flat on the few fields they need. Once it has taken a
  // context and waits, it reads the state instead, because the regfile words do not hold
  // the context.
  logic          words_loaded;
  data_word_t    data_now;
  meta_word_t    meta_now;
  logic [15:0]   ttag_now;
  logic          ending_now;
  logic          fresh_now;

  always_comb begin
    words_loaded = lane.run_start & ~context_stored;
    data_now = words_loaded ? load_data : data_real;
    meta_now = words_loaded ? load_meta : meta_real;
    ttag_now = words_loaded ? load_residue.ttag : ttag_state;
    ending_now = words_loaded ? load_residue.transfer_ending : ending_state;
    fresh_now = lane.run_start ? 1'b1 : guard_fresh;
  end

  // LANE FIELDS
  // One lane holds at most one PDU boundary, so every DATAO byte of a lane belongs
  // to the same PDU: before the boundary the offset so far, after it the offset
  // after this lane's data. The parser puts data_first on data_end in a lane without
  // data, so the count needs no test of the mask.
  logic             lane_data;
  logic [4:0]       data_count;
  logic             ttag_here;
  logic             offset_after_end;
  logic [15:1][7:0] field_byte;
  logic [15:1]      field_seen;
  logic [8:0]       datal_less;         // PDO and data digest, taken from PLEN for DATAL
  logic             datal_borrow8;
  logic             datal_borrow16;
  logic             fixed_mismatch;     // fields whose expected value the lane carries itself
  logic             length_fail;
  logic [3:0]       code;

  always_comb begin
    lane_data = |lane.data_mask;
    data_count = lane.data_end - lane.data_first;

    ttag_here = 1'b0;
    offset_after_end = 1'b0;
    for (int position = 0; position < 16; position++) begin
      code = lane.field_code[4*position+:4];
      if ((code == 4'd1) || (code == 4'd2)) begin
        ttag_here = 1'b1;
      end
      if ((code >= 4'd3) && (code <= 4'd6) && (5'(position) >= lane.pdu_end_position)) begin
        offset_after_end = lane.pdu_end;
      end
    end

    // Fields of two headers meet in one lane only after a PLEN below 24, which has
    // failed its own check by then.
    for (int field = 1; field < 16; field++) begin
      field_byte[field] = 8'h00;
      field_seen[field] = 1'b0;
      for (int position = 0; position < 16; position++) begin
        if (lane.field_code[4*position+:4] == 4'(field)) begin
          field_byte[field] = field_byte[field] | lane.data[8*position+:8];
          field_seen[field] = 1'b1;
        end
      end
    end

    // DATAL is PLEN - PDO - 4 x DDGSTF. Each byte is checked as DATAL byte plus the
    // subtrahend's byte and borrow against the PLEN byte, so the lane bytes pass no
    // subtraction.
    datal_less = 9'(lane.state.pdo) + (lane.state.ddgst ? 9'd4 : 9'd0);
    datal_borrow8 = lane.plen[7:0] < datal_less[7:0];
    datal_borrow16 = lane.plen[15:0] < 16'(datal_less);
    fixed_mismatch = 1'b0;
    for (int field = 6; field < 16; field++) begin
      if (field_seen[field]) begin
        case (field)
          7: fixed_mismatch = fixed_mismatch | ~sum_equals(field_byte[field], datal_less[7:0], lane.plen[7:0], 8);
          8: fixed_mismatch = fixed_mismatch | ~sum_equals(field_byte[field], 8'(datal_less[8]) + 8'(datal_borrow8),
                                                          lane.plen[15:8], 8);
          9: fixed_mismatch = fixed_mismatch | (field_byte[field][7:4] != 4'h0)
                            | ~sum_equals(field_byte[field], 8'(datal_borrow16), {4'h0, lane.plen[19:16]}, 4);
          default: fixed_mismatch = fixed_mismatch | (field_byte[field] != 8'h00);
        endcase
      end
    end

    length_fail = 1'b0;
    if (lane.hlen_seen) begin
      if (lane.state.h2c ? (lane.hlen_value != 8'd24) : (lane.hlen_value < 8'd24)) begin
        length_fail = 1'b1;
      end
    end
    if (lane.pdo_seen && (lane.state.pdo < (lane.state.hdgst ? 8'd28 : 8'd24))) begin
      length_fail = 1'b1;
    end
    if (lane.plen_done) begin
      if (lane.plen_high || (lane.plen < 20'd24)) begin
        length_fail = 1'b1;
      end
      if (lane.state.h2c) begin
        if (lane.plen < (20'(lane.state.pdo) + (lane.state.ddgst ? 20'd5 : 20'd1))) begin
          length_fail = 1'b1;
        end
        if (lane.plen < (lane.state.hdgst ? 20'd28 : 20'd24)) begin
          length_fail = 1'b1;
        end
      end else if (lane.plen < (20'(lane.state.pdo) + (lane.state.hdgst ? 20'd4 : 20'd0))) begin
        length_fail = 1'b1;
      end
    end
  end

  // ENTRY AND OFFSET ARITHMETIC
  // Byte counts are below 32 only when their upper bits are zero, so every compare with
  // the lane's count is a zero test beside a five-bit compare.
  logic          data_left_small;
  logic          data_left_below;    // the entry ends before the lane's data does
  logic          data_left_within;   // the entry ends in the lane
  logic          item_left_small;
  logic          item_left_below;
  logic          item_left_within;
  logic [5:0]    data_low_after;
  logic [20:0]   data_left_after;
  logic [15:0]   item_high_less;
  logic [5:0]    item_low_after;
  logic [20:0]   item_left_after;
  logic [5:0]    second_low;
  logic [4:0]    second_count;
  logic [20:0]   second_left;
  logic          second_left_zero;
  logic [5:0]    offset_low_sum;
  logic          offset_carry8;
  logic          offset_carry16;
  logic [20:0]   offset_after_data;
  logic [4:0]    block_low_sum;
  logic          block_near_end;
  logic          block_closes;
  logic [11:0]   block_offset;
  logic [4:0]    block_left;         // bytes to the block's end, once it is near
  logic [4:0]    block_close_position;
  logic          block_continues;
  logic [17:0]   meta_left_after;
  logic [17:0]   meta_item_left_after;

  always_comb begin
    data_left_small = data_now.entry_left[20:5] == 16'd0;
    data_left_below = data_left_small & (data_now.entry_left[4:0] < data_count);
    data_left_within = data_left_small & (data_now.entry_left[4:0] <= data_count);
    item_left_small = data_item.payload[84:69] == 16'd0;
    item_left_below = item_left_small & (data_item.payload[68:64] < data_count);
    item_left_within = item_left_small & (data_item.payload[68:64] <= data_count);

    data_low_after = {1'b0, data_now.entry_left[4:0]} - {1'b0, data_count};
    data_left_after = {data_low_after[5] ? decrement16(data_now.entry_left[20:5]) : data_now.entry_left[20:5],
                       data_low_after[4:0]};
    item_high_less = decrement16(data_item.payload[84:69]);
    item_low_after = {1'b0, data_item.payload[68:64]} - {1'b0, data_count};
    item_left_after = {item_low_after[5] ? item_high_less : data_item.payload[84:69], item_low_after[4:0]};
    second_count = data_count - data_now.entry_left[4:0];
    // the first entry ends inside the lane, so the low sum fits six bits
    second_low = {1'b0, data_item.payload[68:64]} + {1'b0, data_now.entry_left[4:0]} - {1'b0, data_count};
    second_left = {second_low[5] ? item_high_less : data_item.payload[84:69], second_low[4:0]};
    second_left_zero = item_left_small & (data_item.payload[68:64] == second_count);

    offset_low_sum = {1'b0, data_now.transfer_offset[4:0]} + 6'(data_count);
    offset_carry8 = offset_low_sum[5] & (&data_now.transfer_offset[7:5]);
    offset_carry16 = offset_carry8 & (&data_now.transfer_offset[15:8]);
    offset_after_data = {offset_low_sum[5] ? increment16(data_now.transfer_offset[20:5]) : data_now.transfer_offset[20:5],
                         offset_low_sum[4:0]};

    // A lane holds at most 16 data bytes, so a block can only end in it when the offset
    // lies in the block's last 16 bytes. Blocks are a multiple of 32 bytes, so the end
    // position needs only the offset's low five bits.
    block_offset = data_now.block_4k ? data_now.transfer_offset[11:0] : {3'b000, data_now.transfer_offset[8:0]};
    block_near_end = data_now.block_4k ? (&data_now.transfer_offset[11:4]) : (&data_now.transfer_offset[8:4]);
    block_low_sum = {1'b0, data_now.transfer_offset[3:0]} + data_count;
    block_closes = lane_data & block_near_end & block_low_sum[4];
    block_left = 5'd0 - block_offset[4:0];
    block_close_position = lane.data_first - block_offset[4:0];
    block_continues = block_closes & (block_close_position < lane.data_end);

    meta_left_after = decrement18(meta_now.entry_left);
    meta_item_left_after = decrement18(meta_item.payload[84:67]);
  end

  // LIST DECISIONS
  // A lane takes at most one data entry from the list: the first when the cursor holds
  // none, or the next when the first runs out. A context takes effect after the last
  // entry of the previous transfer, and a lane that finds no item waits.
  logic          item_data;
  logic          item_context;
  logic          item_meta;
  logic          lane_live;
  logic          excess;
  logic          lane_uses_data;
  logic          take_context;
  logic          entry_from_item;
  logic          first_run;
  logic          second_run;
  logic          first_exhausts;
  logic          first_ends_transfer;
  logic          second_ends_transfer;
  logic          transfer_ends;
  logic          beyond;
  logic          wait_context;
  logic          wait_data;
  logic          wait_meta;
  logic          data_waits;
  logic          take_meta;
  logic          tuple_now;
  logic          tuple_kept;
  logic          state_take_meta;
  logic          state_tuple;
  logic          context_waits;
  logic          tuple_closes;
  logic [4:0]    first_count;

  always_comb begin
    item_data = data_item_valid & (data_item.kind == KIND_DATA);
    item_context = data_item_valid & (data_item.kind == KIND_CONTEXT);
    item_meta = meta_item_valid & (meta_item.kind == KIND_META);
    lane_live = lane.valid & ~lane.drop & ~late_fatal;
    // The flag lasts from the last entry's end to the PDU end, so data in between lies
    // beyond the transfer even where a fill has since put the next context in the word.
    excess = lane_live & lane_data & ending_now;
    lane_uses_data = lane_live & lane_data & ~ending_now;

    take_context = lane_live & ~excess & ~lane.run_close & ~data_now.active & ~data_now.entry_valid & item_context;
    entry_from_item = lane_uses_data & ~data_now.entry_valid & item_data;

    // the next context may still be on its way: wait for it rather than fail
    wait_context = lane_live & ~excess & ttag_here & ~data_now.active & ~data_now.entry_valid & ~data_item_valid;
    first_run = lane_uses_data & ~wait_context & (data_now.entry_valid | item_data);
    second_run = lane_uses_data & ~wait_context & data_now.entry_valid & data_left_below
               & ~data_now.entry_last & item_data;
    wait_data = lane_uses_data & (data_now.entry_valid
                                  ? (data_left_below & ~data_now.entry_last & ~item_data)
                                  : (~item_data | (item_left_below & ~data_item.last)));
    data_waits = wait_context | wait_data;

    first_exhausts = data_now.entry_valid ? data_left_within : item_left_within;
    first_count = first_exhausts ? (data_now.entry_valid ? data_now.entry_left[4:0] : data_item.payload[68:64])
                                 : data_count;
    first_ends_transfer = first_run & (data_now.entry_valid ? (data_left_within & data_now.entry_last)
                                                            : (item_left_within & data_item.last));
    second_ends_transfer = second_run & second_left_zero & data_item.last;
    transfer_ends = first_ends_transfer | second_ends_transfer;
    beyond = excess | (first_run & (data_now.entry_valid ? (data_left_below & data_now.entry_last)
                                                         : (item_left_below & data_item.last)));

    wait_meta = lane_uses_data & block_closes & ~meta_now.entry_valid & ~item_meta;
    take_meta = lane_uses_data & block_closes & ~data_waits & ~meta_now.entry_valid & item_meta;
    tuple_now = lane_uses_data & block_closes & ~data_waits & (meta_now.entry_valid | item_meta);
    tuple_closes = meta_now.entry_valid ? (meta_now.entry_left == 18'd1) : (meta_item.payload[84:67] == 18'd1);
    // a block that the last entry leaves open gets no tuple, even if it closes in this lane
    tuple_kept = tuple_now & ~(beyond & (first_count < block_left));

    // The state loads only for a lane that moves on or that takes a context, and a lane
    // with a context waits exactly when it has data. The state's inputs therefore leave the
    // late wait out.
    state_take_meta = lane_uses_data & block_closes & ~take_context & ~meta_now.entry_valid & item_meta;
    state_tuple = lane_uses_data & block_closes & ~take_context & (meta_now.entry_valid | item_meta);
    context_waits = take_context & lane_uses_data;

    stall = data_waits | wait_meta;
  end

  assign data_wanted = data_waits;
  assign meta_wanted = wait_meta & ~data_waits;

  // NEXT STATE
  // A waiting lane that takes a context stores it; nothing else of that lane is done yet.
  data_word_t    data_next;
  logic [4:0]    data_step_next;
  meta_word_t    meta_next;
  logic [15:0]   ttag_next;
  logic          ending_next;

  always_comb begin
    data_next = data_now;
    if (entry_from_item || second_run) begin
      data_next.address = data_item.payload[63:0];
      data_next.entry_last = data_item.last;
    end
    if (first_run) begin
      if (second_run) begin
        data_next.entry_left = second_left;
        data_next.entry_valid = ~second_left_zero;
      end else if (data_now.entry_valid) begin
        data_next.entry_left = data_left_within ? 21'd0 : data_left_after;
        data_next.entry_valid = ~data_left_within;
      end else begin
        data_next.entry_left = item_left_within ? 21'd0 : item_left_after;
        data_next.entry_valid = ~item_left_within;
      end
      data_next.transfer_offset = offset_after_data;
    end
    if (transfer_ends) begin
      data_next.active = 1'b0;
    end
    if (take_context) begin
      data_next.active = 1'b1;
      data_next.transfer_offset = 21'd0;
      data_next.block_4k = data_item.payload[0];
      data_next.application_tag = data_item.payload[79:64];
    end
    data_step_next = first_run ? (second_run ? second_count : first_count) : 5'd0;

    ttag_next = take_context ? data_item.payload[95:80] : ttag_now;
    ending_next = ending_now | transfer_ends;

    meta_next = meta_now;
    if (state_take_meta) begin
      meta_next.address = meta_item.payload[63:3];
      meta_next.entry_last = meta_item.last;
    end
    if (state_tuple) begin
      meta_next.entry_left = meta_now.entry_valid ? meta_left_after : meta_item_left_after;
      meta_next.entry_valid = ~tuple_closes;
    end
    if (take_context) begin
      meta_next.reference_tag = data_item.payload[63:32];
    end
  end

  // HEADER FIELD CHECKS
  // Each expected byte meets the lane byte that carries its field code. The offset is
  // late for a run's first lane, so a sum is compared bit by bit without its carry chain,
  // and the late carries into the upper bytes only pick a result.
  logic          ttag_mismatch;
  logic          offset_mismatch;
  logic          context_offset_mismatch;
  logic          check_fail;

  always_comb begin
    if (take_context) begin
      ttag_mismatch = (field_seen[1] & (field_byte[1] != data_item.payload[87:80]))
                    | (field_seen[2] & (field_byte[2] != data_item.payload[95:88]));
    end else begin
      ttag_mismatch = (field_seen[1] & (field_byte[1] != ttag_now[7:0]))
                    | (field_seen[2] & (field_byte[2] != ttag_now[15:8]));
    end

    // a context starts the transfer at offset zero
    context_offset_mismatch = (field_seen[3] & (field_byte[3] != (offset_after_end ? {3'b000, data_count} : 8'h00)))
                            | (field_seen[4] & (field_byte[4] != 8'h00))
                            | (field_seen[5] & (field_byte[5] != 8'h00));
    if (offset_after_end) begin
      offset_mismatch = field_seen[3] & ~sum_equals(data_now.transfer_offset[7:0], {3'b000, data_count}, field_byte[3], 8);
    end else begin
      offset_mismatch = field_seen[3] & (data_now.transfer_offset[7:0] != field_byte[3]);
    end
    if (offset_after_end && offset_carry8) begin
      offset_mismatch = offset_mismatch | (field_seen[4] & ~sum_equals(data_now.transfer_offset[15:8], 8'd1, field_byte[4], 8));
    end else begin
      offset_mismatch = offset_mismatch | (field_seen[4] & (data_now.transfer_offset[15:8] != field_byte[4]));
    end
    // the offset has 21 bits, so its top byte wraps at 32
    if (offset_after_end && offset_carry16) begin
      offset_mismatch = offset_mismatch | (field_seen[5] & ((field_byte[5][7:5] != 3'b000)
                                                            | ~sum_equals({3'b000, data_now.transfer_offset[20:16]}, 8'd1,
                                                                          field_byte[5], 5)));
    end else begin
      offset_mismatch = offset_mismatch | (field_seen[5] & ({3'b000, data_now.transfer_offset[20:16]} != field_byte[5]));
    end
    if (take_context) begin
      offset_mismatch = context_offset_mismatch;
    end

    // an entry where a context is due, whether held in the word or offered by the pool
    check_fail = lane_live & (fixed_mismatch | ttag_mismatch | offset_mismatch | length_fail
                              | (ttag_here & ~data_now.active & ~take_context
                                 & (data_now.entry_valid | data_item_valid)));
  end

  // GUARD MASKS AND SEED
  logic [15:0]   next_guard_loop_mask;
  logic [15:0]   next_guard_seed_value;
  logic          next_guard_seed;
  logic [15:0]   next_guard_close_mask;
  logic          next_guard_split;
  logic          next_guard_close_seed;
  logic [15:0]   next_guard_close_seed_value;
  logic          next_guard_close;
  logic [15:0]   guard_start_now;
  logic [15:0]   guard_seed_source;
  logic [4:0]    guard_back_bytes;
  logic [15:0]   guard_factor;

  always_comb begin
    next_guard_loop_mask = 16'h0;
    next_guard_close_mask = 16'h0;
    next_guard_split = 1'b0;
    next_guard_close_seed = 1'b0;
    next_guard_close_seed_value = 16'h0;
    next_guard_close = 1'b0;
    next_guard_seed = 1'b0;
    // The residue word is held for the start lane only, and the next start's word can
    // replace it while the run is still fresh, so later lanes take the held copy.
    guard_start_now = lane.run_start ? load_residue.guard : guard_start;
    guard_seed_source = fresh_now ? guard_start_now : guard_loop_state;
    // a run's first lane goes back by data_first alone
    guard_back_bytes = lane.data_first + (lane.run_start ? 5'd0 : resume_back);
    guard_factor = GUARD_FACTORS[guard_back_bytes];
    next_guard_seed_value = guard_multiply(guard_multiples(guard_seed_source), guard_factor);
    if (lane_data) begin
      if (block_offset == 12'd0) begin
        // a block starts at the first data byte
        next_guard_seed = 1'b1;
        next_guard_seed_value = 16'h0;
      end else if (fresh_now || (lane.data_first != 5'd0) || (last_back != 5'd0)) begin
        next_guard_seed = 1'b1;
      end
      if (block_continues) begin
        for (int position = 0; position < 16; position++) begin
          if (5'(position) < block_close_position) begin
            next_guard_close_mask[position] = lane.data_mask[position];
          end else begin
            next_guard_loop_mask[position] = lane.data_mask[position];
          end
        end
        // the closing block takes the resume seed, the new block starts from zero
        next_guard_split = 1'b1;
        next_guard_close_seed = next_guard_seed;
        next_guard_close_seed_value = next_guard_seed_value;
        next_guard_seed = 1'b1;
        next_guard_seed_value = 16'h0;
      end else begin
        next_guard_loop_mask = lane.data_mask;
        next_guard_close = block_closes;
      end
    end
  end

  // A context is applied even when the same lane then waits for its first entry.
  assign consume_data = ~downstream_stall & (take_context | ((entry_from_item | second_run) & ~stall));
  assign data_emptied = lane_live & ~stall & ~downstream_stall
                      & (data_now.entry_valid | take_context | entry_from_item | second_run) & ~data_next.entry_valid;
  assign transfer_ended = lane_live & ~stall & ~downstream_stall & (data_now.active | take_context) & ~data_next.active;
  assign meta_emptied = lane_live & ~stall & ~downstream_stall & (meta_now.entry_valid | take_meta) & ~meta_next.entry_valid;
  assign consume_meta = take_meta & ~downstream_stall;

  // STATE REGISTERS
  // The gate is open in reset, so the state loads whatever the lane inputs hold then. No
  // lane reads it before a run's first lane has loaded it.
  assign state_enable = lane.valid & (~stall | take_context) & ~downstream_stall;

  always_ff @(posedge state_clk) begin
    data_state <= data_next;
    data_step <= data_step_next;
    meta_state <= meta_next;
    meta_step <= state_tuple;
    ttag_state <= ttag_next;
    context_stored <= context_waits & ~reset;
    ending_state <= (lane.pdu_end && !context_waits) ? 1'b0 : ending_next;
    guard_fresh <= fresh_now & (context_waits | !lane_data);
    guard_start <= guard_start_now;
    if (!context_waits && lane_data) begin
      last_back <= 5'd16 - lane.data_end;
      resume_back <= 5'd16 - lane.data_end;
    end else begin
      resume_back <= fresh_now ? 5'd0 : last_back;
    end
  end

  // OUTPUT REGISTERS
  logic [41:0] residue_low;

  always_ff @(posedge stage_clk) begin
    out_valid <= lane.valid & ~stall & ~reset;
    out_run_start <= lane.run_start;
    out_run_close <= lane.run_close;
    out_index <= lane.index;
    out_data <= lane.data;
    out_drop <= lane.drop | late_fatal;
    out_check_fail <= check_fail;
    out_beyond <= beyond;
    out_transfer_done <= lane.pdu_end & ending_next & ~lane.drop & ~late_fatal;
    out_pdu_end <= lane.pdu_end & ~lane.drop & ~late_fatal;
    out_pdu_end_h2c <= lane.pdu_end_h2c;
    out_header_digest_mask <= lane.header_digest_mask;
    out_data_digest_mask <= lane.data_digest_mask;
    out_digest_index <= lane.digest_index;
    residue_low <= lane.state[41:0];
    out_run_valid <= {second_run, first_run} & {2{~stall}};
    out_run_address[0] <= entry_from_item ? data_item.payload[63:0] : data_now.address;
    out_run_first[0] <= lane.data_first[3:0];
    out_run_first[1] <= second_run ? 4'(lane.data_first + data_now.entry_left[4:0]) : 4'd0;
    out_run_count[0] <= first_run ? first_count : 5'd0;
    out_run_count[1] <= second_run ? second_count : 5'd0;
    out_run_close_entry <= {second_run & second_left_zero, first_run & first_exhausts};
    out_tuple_valid <= tuple_kept;
    out_tuple_close <= tuple_kept & tuple_closes;
    out_guard_loop_mask <= next_guard_loop_mask;
    out_guard_loop_end <= lane.data_end;
    out_guard_seed_value <= next_guard_seed_value;
    out_guard_seed <= next_guard_seed;
    out_guard_close_mask <= next_guard_close_mask;
    out_guard_close_end <= block_close_position;
    out_guard_split <= next_guard_split;
    out_guard_close_seed <= next_guard_close_seed;
    out_guard_close_seed_value <= next_guard_close_seed_value;
    out_guard_close <= next_guard_close;
    out_guard_pause <= lane.guard_pause & ~block_closes;
  end

  // OUTPUTS HELD IN THE CURSOR STATE
  // Only a lane that passes reaches the next stage, and it updates the state on the
  // same edge, so these are read while the state still belongs to that lane. The
  // residue's guard, digest, digest flags and spare bits are left zero: the write-back
  // replaces every one of them.
  always_comb begin
    out_residue = '0;
    out_residue.ttag = ttag_state;
    out_residue.transfer_ending = ending_state;
    out_residue[41:0] = residue_low;
    out_run_address[1] = data_state.address;
    out_tuple_address = {meta_state.address, 3'b000};
    out_tuple_reference = meta_state.reference_tag;
    out_tuple_application = data_state.application_tag;
    out_data_word = data_real;
    out_meta_word = meta_real;
  end

endmodule

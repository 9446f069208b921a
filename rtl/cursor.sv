// Cursor stage of one engine: transfers, list entries, header field checks and destination runs.
module cursor
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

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
  localparam logic [15:0][15:0] GUARD_X4 = guard_power_matrix(4);
  localparam logic [15:0][15:0] GUARD_X8 = guard_power_matrix(8);
  localparam logic [15:0][15:0] GUARD_X12 = guard_power_matrix(12);

  // The source's multiples by x^0 to x^15 come from registers alone. Four of them are
  // taken straight from the source and the rest one step on, so that none is more than
  // seven gates deep and all are ready before the factor.
  function automatic logic [15:0][15:0] guard_multiples(input logic [15:0] value);
    guard_multiples[0] = value;
    guard_multiples[4] = apply16(GUARD_X4, value);
    guard_multiples[8] = apply16(GUARD_X8, value);
    guard_multiples[12] = apply16(GUARD_X12, value);
    for (int degree = 1; degree < 16; degree++) begin
      if ((degree % 4) != 0) begin
        guard_multiples[degree] = step16(guard_multiples[degree - 1], 1'b0);
      end
    end
  endfunction

  function automatic logic [15:0] guard_multiply(input logic [15:0][15:0] multiples, input logic [15:0] factor);
    guard_multiply = 16'h0000;
    for (int degree = 0; degree < 16; degree++) begin
      guard_multiply = guard_multiply ^ (multiples[degree] & {16{factor[degree]}});
    end
  endfunction

  // STAGE CLOCKS
  // Every register of the stage holds while the lanes below it hold, so the stage sits
  // behind a gate instead of an enable on each register. The cursor state has a second
  // gate, open for any valid lane, and a load enable that holds it for a lane that waits.
  // The wait is known only after the item and word checks, too late for the gate's enable.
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
    .enable      (lane.valid | reset),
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
  logic [4:0]    last_back;          // bytes after the run's previous data lane ended
  logic [4:0]    resume_back;        // last_back, or zero while the run is fresh

  data_word_t    data_real;
  meta_word_t    meta_real;

  always_comb begin
    data_real = data_state;
    data_real.address = data_state.address + 64'(data_step);
    meta_real = meta_state;
    meta_real.address = meta_state.address + 61'(meta_step);
    meta_real.reference_tag = meta_state.reference_tag + 32'(meta_step);
  end

  // LANE RESULTS
  data_word_t    data_now;
  meta_word_t    meta_now;
  logic [15:0]   ttag_now;
  logic          ending_now;
  logic          fresh_now;

  data_word_t    data_next;
  logic [4:0]    data_step_next;
  meta_word_t    meta_next;
  logic [15:0]   ttag_next;
  logic          ending_next;
  logic          take_data;
  logic          take_context;
  data_word_t    data_after_context;
  logic          take_meta;
  logic          wait_item;
  logic          check_fail;
  logic          beyond;

  logic [1:0]    next_run_valid;
  logic [63:0]   next_run_address;
  logic [3:0]    next_run_first [2];
  logic [4:0]    next_run_count [2];
  logic [1:0]    next_run_close_entry;
  logic          next_tuple_valid;
  logic          next_tuple_close;
  logic [15:0]   next_guard_loop_mask;
  logic [15:0]   next_guard_seed_value;
  logic          next_guard_seed;
  logic [15:0]   next_guard_close_mask;
  logic          next_guard_split;
  logic          next_guard_close_seed;
  logic [15:0]   next_guard_close_seed_value;
  logic          next_guard_close;

  // DATA RUN GEOMETRY
  logic [4:0]    data_count;
  logic          lane_data;
  logic          first_exhausts;
  logic [4:0]    first_count;
  logic [4:0]    second_count;
  logic          entry_from_item;
  logic          second_run;
  logic [20:0]   left_of_first;
  logic [20:0]   left_of_second;
  logic [20:0]   offset_after_data;
  logic [4:0]    block_low_sum;
  logic          block_near_end;
  logic [20:0]   expected_offset;
  logic [19:0]   expected_datal;
  logic [15:0][7:0] expected_field;
  logic [7:0]    field_byte;
  logic          field_seen;
  logic          field_mismatch;
  logic          ttag_here;
  logic          offset_after_end;
  logic [3:0]    code;
  logic [11:0]   block_offset;
  logic          block_closes;
  logic [4:0]    block_close_position;
  logic          block_continues;
  logic [15:0]   guard_seed_source;
  logic [4:0]    guard_back_bytes;
  logic [15:0]   guard_factor;

  always_comb begin
    data_now = lane.run_start ? load_data : data_real;
    meta_now = lane.run_start ? load_meta : meta_real;
    ttag_now = lane.run_start ? load_residue.ttag : ttag_state;
    ending_now = lane.run_start ? load_residue.transfer_ending : ending_state;
    fresh_now = lane.run_start ? 1'b1 : guard_fresh;

    data_next = data_now;
    data_step_next = 5'd0;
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
    next_run_address = data_now.address;
    next_run_first[0] = lane.data_first[3:0];
    next_run_first[1] = 4'd0;
    next_run_count[0] = 5'd0;
    next_run_count[1] = 5'd0;
    next_run_close_entry = 2'b00;
    next_tuple_valid = 1'b0;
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

    // HEADER FIELD CHECKS
    // One lane holds at most one PDU boundary, so every DATAO byte of a lane belongs
    // to the same PDU: before the boundary the offset so far, after it the offset
    // after this lane's data. The parser puts data_first on data_end in a lane without
    // data, so the count needs no test of the mask.
    lane_data = |lane.data_mask;
    data_count = lane.data_end - lane.data_first;
    offset_after_data = data_now.transfer_offset + 21'(data_count);
    expected_datal = lane.plen - 20'(lane.state.pdo) - (lane.state.ddgst ? 20'd4 : 20'd0);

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
    // a context starts the transfer at offset zero
    if (take_context) begin
      expected_offset = offset_after_end ? 21'(data_count) : 21'd0;
    end else begin
      expected_offset = offset_after_end ? offset_after_data : data_now.transfer_offset;
    end

    expected_field = '0;
    expected_field[1] = ttag_next[7:0];
    expected_field[2] = ttag_next[15:8];
    expected_field[3] = expected_offset[7:0];
    expected_field[4] = expected_offset[15:8];
    expected_field[5] = {3'b000, expected_offset[20:16]};
    expected_field[7] = expected_datal[7:0];
    expected_field[8] = expected_datal[15:8];
    expected_field[9] = {4'h0, expected_datal[19:16]};

    // Each expected byte meets the lane byte that carries its field code, so the late
    // expected offset passes only the compare. Fields of two headers meet in one lane
    // only after a PLEN below 24, which has failed its own check by then.
    field_mismatch = 1'b0;
    for (int field = 1; field < 16; field++) begin
      field_byte = 8'h00;
      field_seen = 1'b0;
      for (int position = 0; position < 16; position++) begin
        if (lane.field_code[4*position+:4] == 4'(field)) begin
          field_byte = field_byte | lane.data[8*position+:8];
          field_seen = 1'b1;
        end
      end
      if (field_seen && (field_byte != expected_field[field])) begin
        field_mismatch = 1'b1;
      end
    end
    if (lane.valid && !lane.drop) begin
      check_fail = field_mismatch;
      // the next context may still be on its way: wait for it rather than fail
      if (ttag_here && !data_next.active) begin
        if (data_item_valid) begin
          check_fail = 1'b1;
        end else begin
          wait_item = 1'b1;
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
    // A lane takes at most one entry from the list: the first when the cursor holds
    // none, or the next when the first runs out. One subtraction serves both.
    first_exhausts = 1'b0;
    first_count = data_count;
    second_count = 5'd0;
    entry_from_item = 1'b0;
    second_run = 1'b0;
    if (lane.valid && !lane.drop && lane_data) begin
      if (!data_now.entry_valid) begin
        if (data_item_valid && (data_item.kind == KIND_DATA) && !take_data) begin
          take_data = 1'b1;
          entry_from_item = 1'b1;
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
          first_exhausts = 1'b1;
          first_count = data_next.entry_left[4:0];
          second_count = data_count - data_next.entry_left[4:0];
        end
        next_run_valid[0] = 1'b1;
        next_run_address = data_next.address;
        next_run_count[0] = first_count;
        next_run_close_entry[0] = first_exhausts;
        data_step_next = first_count;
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
              second_run = 1'b1;
              next_run_valid[1] = 1'b1;
              next_run_first[1] = 4'(lane.data_first + data_next.entry_left[4:0]);
              next_run_count[1] = second_count;
              data_next.address = data_item.payload[63:0];
              data_step_next = second_count;
              data_next.entry_last = data_item.last;
            end else begin
              wait_item = 1'b1;
            end
          end
        end
        data_next.transfer_offset = offset_after_data;
      end
    end

    // both remainders are formed beside the decisions that choose between them
    left_of_first = (entry_from_item ? data_item.payload[84:64] : data_now.entry_left) - 21'(data_count);
    left_of_second = data_item.payload[84:64] - 21'(data_count - data_now.entry_left[4:0]);
    if (next_run_valid[0]) begin
      if (second_run) begin
        data_next.entry_left = left_of_second;
      end else begin
        data_next.entry_left = first_exhausts ? 21'd0 : left_of_first;
      end
    end
    if (second_run) begin
      data_next.entry_valid = left_of_second != 21'd0;
      next_run_close_entry[1] = left_of_second == 21'd0;
      if ((left_of_second == 21'd0) && data_item.last) begin
        data_next.active = 1'b0;
        ending_next = 1'b1;
      end
    end

    // BLOCK BOUNDARY
    // A lane holds at most 16 data bytes, so a block can only end in it when the offset
    // lies in the block's last 16 bytes. Blocks are a multiple of 32 bytes, so the end
    // position needs only the offset's low five bits.
    block_offset = data_now.block_4k ? data_now.transfer_offset[11:0] : {3'b000, data_now.transfer_offset[8:0]};
    block_near_end = data_now.block_4k ? (&data_now.transfer_offset[11:4]) : (&data_now.transfer_offset[8:4]);
    block_low_sum = {1'b0, data_now.transfer_offset[3:0]} + data_count;
    block_closes = lane_data && block_near_end && block_low_sum[4];
    block_close_position = lane.data_first - block_offset[4:0];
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
        meta_next.entry_left = meta_next.entry_left - 18'd1;
        if (meta_next.entry_left == 18'd0) begin
          meta_next.entry_valid = 1'b0;
          next_tuple_close = 1'b1;
        end
      end
    end

    // GUARD MASKS AND SEED
    next_guard_loop_mask = 16'h0;
    next_guard_close_mask = 16'h0;
    next_guard_split = 1'b0;
    next_guard_close_seed = 1'b0;
    next_guard_close_seed_value = 16'h0;
    next_guard_close = 1'b0;
    next_guard_seed = 1'b0;
    guard_seed_source = fresh_now ? load_residue.guard : guard_loop_state;
    // a run's first lane goes back by data_first alone, so it takes its own factor
    guard_back_bytes = lane.data_first + resume_back;
    guard_factor = lane.run_start ? GUARD_FACTORS[lane.data_first] : GUARD_FACTORS[guard_back_bytes];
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

    stall = lane.valid & wait_item;
  end

  // A context is applied even when the same lane then waits for its first entry.
  assign consume_data = (take_data & ~stall & ~downstream_stall) | (take_context & stall & ~downstream_stall);
  assign data_emptied = lane.valid & ~stall & ~downstream_stall & ~lane.drop & (data_now.entry_valid | take_data) & ~data_next.entry_valid;
  assign transfer_ended = lane.valid & ~stall & ~downstream_stall & ~lane.drop & data_after_context.active & ~data_next.active;
  assign meta_emptied = lane.valid & ~stall & ~downstream_stall & ~lane.drop & (meta_now.entry_valid | take_meta) & ~meta_next.entry_valid;
  assign consume_meta = take_meta & ~stall & ~downstream_stall;

  // STATE REGISTERS
  // A waiting lane that takes a context stores it; nothing else of that lane is done yet.
  assign state_enable = lane.valid & (~stall | take_context) & ~downstream_stall;

  always_ff @(posedge state_clk) begin
    if (state_enable) begin
      data_state <= data_next;
      data_step <= data_step_next;
      meta_state <= meta_next;
      meta_step <= next_tuple_valid & ~stall;
      ttag_state <= ttag_next;
      ending_state <= (lane.pdu_end && !stall) ? 1'b0 : ending_next;
      guard_fresh <= fresh_now & (stall | !lane_data);
      if (!stall && lane_data) begin
        last_back <= 5'd16 - lane.data_end;
        resume_back <= 5'd16 - lane.data_end;
      end else begin
        resume_back <= fresh_now ? 5'd0 : last_back;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [40:0] residue_low;

  always_ff @(posedge stage_clk) begin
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
    residue_low <= lane.state[40:0];
    out_run_valid <= next_run_valid & {2{~stall}};
    out_run_address[0] <= next_run_address;
    out_run_first[0] <= next_run_first[0];
    out_run_first[1] <= next_run_first[1];
    out_run_count[0] <= next_run_count[0];
    out_run_count[1] <= next_run_count[1];
    out_run_close_entry <= next_run_close_entry;
    out_tuple_valid <= next_tuple_valid & ~stall;
    out_tuple_close <= next_tuple_close;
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
    out_residue[40:0] = residue_low;
    out_run_address[1] = data_state.address;
    out_tuple_address = {meta_state.address, 3'b000};
    out_tuple_reference = meta_state.reference_tag;
    out_tuple_application = data_state.application_tag;
    out_data_word = data_real;
    out_meta_word = meta_real;
  end

endmodule

// CRC32C of the header and data digest ranges, 16 bytes a cycle with byte-granular ends.
module digest_crc (
  input  logic         clk,
  input  logic         advance,       // the pipeline moves this cycle

  // LANE AT THE LOOP STAGE
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic [15:0]  loop_mask,     // bytes of the range held in the loop after this lane
  input  logic [4:0]   loop_end,      // one past its last byte in this lane
  input  logic         loop_seed,     // the loop starts from seed_value, not from its register
  input  logic [31:0]  seed_value,
  input  logic [15:0]  close_mask,    // bytes of a range that ends while another opens, all below byte 12
  input  logic [4:0]   close_end,
  input  logic         close_split,   // the ending range is in close_mask
  input  logic         close_seed,    // the ending range starts from close_seed_value
  input  logic [31:0]  close_seed_value,
  input  logic         close_loop,    // the range in the loop ends in this lane
  input  logic         pause_loop,    // the range in the loop stops after this lane for now

  // ONE CYCLE LATER
  output logic         closed_valid,
  output logic [31:0]  closed_value,  // normal form, before the final inversion
  output logic         paused_valid,
  output logic [31:0]  paused_value,
  output logic [31:0]  state,         // true state of the loop range
  output logic [3:0]   deficit        // zero, as no bytes trail the state
);

  import crc_pkg::*;

  // In a split lane the closing range is followed by four digest bytes and at least one
  // byte of the opening range, so it lies in the first 12 bytes.
  localparam int SPLIT_BYTES = 12;

  localparam lane_row_t [31:0] LANE = lane32_matrix(16);
  localparam lane_row_t [31:0] SPLIT = lane32_matrix(SPLIT_BYTES);

  // LOOP STAGE
  // The range's bytes move to the end of the tree together with the state folded into its
  // first bytes, so the register holds the true state wherever the range stops and no
  // correction follows. State bits pushed past the end are a polynomial below x^32 and are
  // added as they are. A copy of the register feeds everything outside the loop, to keep
  // the loop's own nets lightly loaded.
  logic [31:0]  loop_state;
  logic [31:0]  loop_copy;
  logic [31:0]  loop_input;
  logic [4:0]   loop_shift;
  logic [127:0] loop_bytes;
  logic [31:0]  loop_carry;
  logic [31:0]  loop_next;
  logic         loop_active;

  assign loop_input = loop_seed ? seed_value : loop_state;
  assign loop_shift = 5'd16 - loop_end;
  assign loop_bytes = fold32(lane_data & bit_mask(loop_mask), loop_input) << (8 * loop_shift);
  assign loop_carry = loop_input << (8 * loop_end);
  assign loop_next = apply_lane32(LANE, loop_bytes) ^ loop_carry;
  assign loop_active = advance & lane_valid & (loop_seed | (|loop_mask));

  always_ff @(posedge clk) begin
    if (loop_active) begin
      loop_state <= loop_next;
      loop_copy <= loop_next;
    end
  end

  // SPLIT RANGE
  // The closing range of a split lane is moved to the end of a 12-byte tree here and reduced
  // in the output stage, which is where its value is taken anyway. The lane register loads
  // on every edge, and a copy of the result is held while the output stage stalls, which
  // costs far less than an enable on all its bits.
  logic [31:0]  close_input;
  logic [127:0] close_bytes;
  logic [4:0]   split_shift;
  logic [127:0] split_next;
  logic [127:0] split_lane;
  logic         split_fresh;      // split_lane holds the lane now in the output stage
  logic [31:0]  split_value;
  logic [31:0]  split_held;
  logic         split_valid;
  logic         loop_close_valid;
  logic         loop_pause_valid;

  assign close_input = close_seed ? close_seed_value : loop_copy;
  assign close_bytes = fold32(lane_data & bit_mask(close_mask), close_input);

  assign split_shift = 5'(SPLIT_BYTES) - close_end;
  assign split_next = {32'(close_input << (8 * close_end)), 96'(close_bytes[95:0] << (8 * split_shift))};

  always_ff @(posedge clk) begin
    split_lane <= split_next;
    split_fresh <= advance;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      split_valid <= lane_valid & close_split;
      loop_close_valid <= lane_valid & close_loop;
      loop_pause_valid <= lane_valid & pause_loop;
    end
  end

  // OUTPUT STAGE
  // A split lane can also pause the range that opens in it, so both outputs have a source.
  assign split_value = apply_lane32(SPLIT, {32'h0, split_lane[95:0]}) ^ split_lane[127:96];

  always_ff @(posedge clk) begin
    if (split_fresh) begin
      split_held <= split_value;
    end
  end

  assign state = loop_copy;
  assign deficit = 4'd0;

  always_ff @(posedge clk) begin
    if (advance) begin
      closed_valid <= split_valid | loop_close_valid;
      paused_valid <= loop_pause_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (split_valid | loop_close_valid)) begin
      closed_value <= split_valid ? (split_fresh ? split_value : split_held) : loop_copy;
    end
    if (advance & loop_pause_valid) begin
      paused_value <= loop_copy;
    end
  end

endmodule

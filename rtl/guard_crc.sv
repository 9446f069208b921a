// CRC-16/T10-DIF guard of protection blocks, 16 bytes a cycle; a block may end and the next start in one lane.
module guard_crc (
  input  logic         clk,
  input  logic         advance,       // the pipeline moves this cycle

  // LANE AT THE LOOP STAGE
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic [15:0]  loop_mask,     // bytes of the range held in the loop after this lane
  input  logic [4:0]   loop_end,      // one past its last byte in this lane
  input  logic         loop_seed,     // the loop starts from seed_value, not from its register
  input  logic [15:0]  seed_value,
  input  logic [15:0]  close_mask,    // bytes of a range that ends while another opens
  input  logic [4:0]   close_end,
  input  logic         close_split,   // the ending range is in close_mask
  input  logic         close_seed,    // the ending range starts from close_seed_value
  input  logic [15:0]  close_seed_value,
  input  logic         close_loop,    // the range in the loop ends in this lane
  input  logic         pause_loop,    // the range in the loop stops after this lane for now, never in a split lane

  // ONE CYCLE LATER
  output logic         closed_valid,
  output logic [15:0]  closed_value,  // guard of the block
  output logic         paused_valid,
  output logic [15:0]  paused_value,
  output logic [15:0]  state,         // loop register and its trailing zero bytes
  output logic [3:0]   deficit
);

  import crc_pkg::*;

  localparam lane_row_t [15:0] LANE = lane16_matrix(16);
  localparam logic [15:0][15:0] BACK_LANE = back16_matrix(16);

  // LOOP STAGE
  // Only a fixed 16-byte update and the seed select sit in the loop. The state is folded
  // into the first two bytes and bytes past a range end enter as zeros, so the register
  // keeps trailing zero bytes, which the cursor's resume seed accounts for.
  logic [15:0] loop_state;
  logic [3:0]  loop_deficit;
  logic [15:0] loop_input;
  logic [15:0] loop_next;
  logic        lane_busy;
  logic        loop_active;

  assign loop_input = loop_seed ? seed_value : loop_state;
  assign loop_next = apply_lane16(LANE, fold16(lane_data & bit_mask(loop_mask), loop_input));
  assign lane_busy = lane_valid & (loop_seed | (|loop_mask));
  assign loop_active = advance & lane_busy;

  always_ff @(posedge clk) begin
    if (loop_active) begin
      loop_state <= loop_next;
      loop_deficit <= 4'(5'd16 - loop_end);
    end
  end

  // STOP TREE
  // The second tree gives the state of the range that stops in the lane: the closing
  // block of a split lane, or the loop range when it closes or pauses in this lane. Its
  // bytes move to the end of the tree with the state folded into its first bytes, so
  // nothing trails them, and state bits pushed past the end are a polynomial below x^16
  // and are added as they are. A lane without loop bytes that stops the loop range brings
  // the loop register forward over the bytes that were real, and the next stage takes it
  // back over the whole lane (x^-128).
  logic [15:0]  stop_input;
  logic [15:0]  stop_mask;
  logic [4:0]   stop_shift;
  logic [127:0] stop_bytes;
  logic [15:0]  stop_carry;
  logic [15:0]  stop_next;
  logic [15:0]  stop_state;
  logic         stop_back;
  logic         stop_closes;
  logic         stop_pauses;

  assign stop_input = close_split ? (close_seed ? close_seed_value : loop_state) : loop_input;
  assign stop_mask = close_split ? close_mask : loop_mask;

  always_comb begin
    if (close_split) begin
      stop_shift = 5'd16 - close_end;
    end else if (lane_busy) begin
      stop_shift = 5'd16 - loop_end;
    end else begin
      stop_shift = {1'b0, loop_deficit};
    end
  end

  assign stop_bytes = fold16(lane_data & bit_mask(stop_mask), stop_input) << (8 * stop_shift);
  assign stop_carry = stop_input << (8 * (5'd16 - stop_shift));
  assign stop_next = apply_lane16(LANE, stop_bytes) ^ stop_carry;

  always_ff @(posedge clk) begin
    if (advance) begin
      stop_closes <= lane_valid & (close_split | close_loop);
      stop_pauses <= lane_valid & pause_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane_valid & (close_split | close_loop | pause_loop)) begin
      stop_state <= stop_next;
      stop_back <= ~close_split & ~lane_busy;
    end
  end

  assign state = loop_state;
  assign deficit = loop_deficit;

  // OUTPUT STAGE
  logic [15:0] stopped;

  assign stopped = stop_back ? apply16(BACK_LANE, stop_state) : stop_state;

  always_ff @(posedge clk) begin
    if (advance) begin
      closed_valid <= stop_closes;
      paused_valid <= stop_pauses;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & stop_closes) begin
      closed_value <= stopped;
    end
    if (advance & stop_pauses) begin
      paused_value <= stopped;
    end
  end

endmodule

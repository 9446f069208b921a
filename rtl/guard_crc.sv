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

  // STOP LANE
  // The value of the range that stops in the lane is found a stage later: the closing block
  // of a split lane, or the loop range when it closes or pauses in this lane. Its bytes move
  // to the end of the tree with the state folded into its first bytes, and state bits pushed
  // past the end are a polynomial below x^16 and are added as they are. A lane without loop
  // bytes that stops the loop range takes the loop register back over the whole lane
  // (x^-128) and then forward over the bytes that were real.
  logic [15:0]  stop_input;
  logic [15:0]  stop_mask;
  logic [127:0] stop_bytes;
  logic [16:0]  stop_hot;
  logic [143:0] stop_next;

  assign stop_input = close_split ? (close_seed ? close_seed_value : loop_state)
                    : (lane_busy ? loop_input : apply16(BACK_LANE, loop_state));
  assign stop_mask = close_split ? close_mask : loop_mask;
  assign stop_bytes = fold16(lane_data & bit_mask(stop_mask), stop_input);

  // The three end decodes are formed apart and gated, so that the slow bytes-present test
  // only gates them and does not lie ahead of the decode.
  logic [16:0] close_hot;
  logic [16:0] loop_hot;
  logic [16:0] back_hot;
  logic        take_close;
  logic        take_loop;
  logic        take_back;

  always_comb begin
    for (int position = 0; position <= 16; position++) begin
      close_hot[position] = (close_end == 5'(position));
      loop_hot[position] = (loop_end == 5'(position));
      back_hot[position] = (5'd16 - {1'b0, loop_deficit} == 5'(position));
    end
  end

  assign take_close = close_split;
  assign take_loop = ~close_split & lane_busy;
  assign take_back = ~close_split & ~lane_busy;
  assign stop_hot = ({17{take_close}} & close_hot) | ({17{take_loop}} & loop_hot) | ({17{take_back}} & back_hot);

  always_comb begin
    stop_next = '0;
    for (int target = 0; target < 16; target++) begin
      for (int last = 16 - target; last <= 16; last++) begin
        stop_next[8*target+:8] |= {8{stop_hot[last]}} & stop_bytes[8*(target+last-16)+:8];
      end
    end
    for (int target = 0; target < 2; target++) begin
      for (int last = 0; last <= target; last++) begin
        stop_next[128+8*target+:8] |= {8{stop_hot[last]}} & stop_input[8*(target-last)+:8];
      end
    end
  end

  // The lane register loads on every edge, and a copy of its result is held while the
  // second stage stalls, which costs far less than an enable on all its bits.
  logic [143:0] stop_lane;
  logic         stop_fresh;   // stop_lane holds the lane in the second stage
  logic         stop_closes;
  logic         stop_pauses;

  always_ff @(posedge clk) begin
    stop_lane <= stop_next;
    stop_fresh <= advance;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stop_closes <= lane_valid & (close_split | close_loop);
      stop_pauses <= lane_valid & pause_loop;
    end
  end

  assign state = loop_state;
  assign deficit = loop_deficit;

  // SECOND STAGE
  logic [15:0] stop_value;
  logic [15:0] stop_held;
  logic [15:0] stopped;

  assign stop_value = apply_lane16(LANE, stop_lane[127:0]) ^ stop_lane[143:128];

  always_ff @(posedge clk) begin
    if (stop_fresh) begin
      stop_held <= stop_value;
    end
  end

  assign stopped = stop_fresh ? stop_value : stop_held;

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

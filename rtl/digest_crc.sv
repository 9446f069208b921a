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
  input  logic [15:0]  close_mask,    // bytes of a range that ends while another opens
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
  output logic [31:0]  state,         // loop register and its trailing zero bytes
  output logic [3:0]   deficit
);

  import crc_pkg::*;

  localparam lane_row_t [31:0] LANE = lane32_matrix();
  localparam logic [31:0][31:0] ADVANCE = advance32_matrix();
  localparam logic [15:0][31:0][31:0] BACK = back32_table();

  // LOOP STAGE
  // Only a fixed 16-byte update and the seed select sit in the loop. Bytes past a range
  // end enter as zeros, and the trailing-zero count is taken out in the next stage.
  logic [31:0] loop_state;
  logic [3:0]  loop_deficit;
  logic [31:0] loop_input;
  logic [31:0] loop_next;
  logic [31:0] split_next;
  logic [31:0] split_state;
  logic [3:0]  split_deficit;
  logic        split_valid;
  logic        loop_close_valid;
  logic        loop_pause_valid;
  logic        loop_active;

  assign loop_input = loop_seed ? seed_value : loop_state;
  assign loop_next = apply32(ADVANCE, loop_input) ^ apply_lane32(LANE, lane_data & bit_mask(loop_mask));
  assign split_next = apply32(ADVANCE, close_seed ? close_seed_value : loop_state) ^ apply_lane32(LANE, lane_data & bit_mask(close_mask));
  assign loop_active = advance & lane_valid & (loop_seed | (|loop_mask));

  always_ff @(posedge clk) begin
    if (loop_active) begin
      loop_state <= loop_next;
      loop_deficit <= 4'(5'd16 - loop_end);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      split_valid <= lane_valid & close_split;
      loop_close_valid <= lane_valid & close_loop;
      loop_pause_valid <= lane_valid & pause_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane_valid & close_split) begin
      split_state <= split_next;
      split_deficit <= 4'(5'd16 - close_end);
    end
  end

  assign state = loop_state;
  assign deficit = loop_deficit;

  // CORRECTION STAGE
  logic [31:0] close_source;
  logic [3:0]  close_deficit;

  assign close_source = split_valid ? split_state : loop_state;
  assign close_deficit = split_valid ? split_deficit : loop_deficit;

  always_ff @(posedge clk) begin
    if (advance) begin
      closed_valid <= split_valid | loop_close_valid;
      paused_valid <= loop_pause_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (split_valid | loop_close_valid)) begin
      closed_value <= apply32(BACK[close_deficit], close_source);
    end
    if (advance & loop_pause_valid) begin
      paused_value <= apply32(BACK[loop_deficit], loop_state);
    end
  end

endmodule

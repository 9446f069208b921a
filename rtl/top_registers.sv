// Register bank of the block, bank 0 of the register chain.
module top_registers #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // ACCESS PORT
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_offset,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // STATUS AND EVENTS
  input  logic        ready,
  input  logic        dropped_beat,
  input  logic        descriptor_format_drop,
  input  logic        descriptor_bist_drop
);

  localparam logic [7:0]  OFFSET_ID               = 8'h00;
  localparam logic [7:0]  OFFSET_ENGINES          = 8'h01;
  localparam logic [7:0]  OFFSET_STATUS           = 8'h02;
  localparam logic [7:0]  OFFSET_DROPPED_BEATS    = 8'h03;
  localparam logic [7:0]  OFFSET_DESCRIPTOR_DROPS = 8'h04;
  localparam logic [7:0]  OFFSET_ERRORS           = 8'h05;
  localparam logic [7:0]  OFFSET_SCRATCH          = 8'h06;
  localparam logic [31:0] BLOCK_ID                = 32'h4458_0100;

  logic        event_dropped_beat;
  logic        event_format_drop;
  logic        event_bist_drop;
  logic        bank_enable;
  logic        bank_clk;

  logic        access_start;
  logic        register_write;
  logic [2:0]  errors;
  logic [2:0]  errors_set;
  logic [2:0]  errors_clear;
  logic [31:0] dropped_beats;
  logic [31:0] descriptor_drops;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        offset_valid;

  // EVENT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      event_dropped_beat <= 1'b0;
      event_format_drop  <= 1'b0;
      event_bist_drop    <= 1'b0;
    end else begin
      event_dropped_beat <= dropped_beat;
      event_format_drop  <= descriptor_format_drop;
      event_bist_drop    <= descriptor_bist_drop;
    end
  end

  // BANK CLOCK GATE
  assign bank_enable = reset | access_valid | event_dropped_beat | event_format_drop | event_bist_drop;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // ACCESS
  assign access_start   = access_valid & !access_done;
  assign register_write = access_start & access_write;
  assign offset_valid   = (access_offset <= OFFSET_SCRATCH);

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_start;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (access_start) begin
      access_read_data <= read_value;
      access_error     <= !offset_valid;
    end
  end

  // SCRATCH
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (register_write & (access_offset == OFFSET_SCRATCH)) begin
      scratch <= access_write_data;
    end
  end

  // ERRORS
  assign errors_set = {event_bist_drop, event_format_drop, event_dropped_beat};

  always_comb begin
    errors_clear = '0;
    if (register_write & (access_offset == OFFSET_ERRORS)) begin
      errors_clear = access_write_data[2:0];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // COUNTERS
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      dropped_beats <= '0;
    end else if (event_dropped_beat & !(&dropped_beats)) begin
      dropped_beats <= dropped_beats + 32'd1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      descriptor_drops <= '0;
    end else if ((event_format_drop | event_bist_drop) & !(&descriptor_drops)) begin
      descriptor_drops <= descriptor_drops + 32'd1;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (access_offset)
      OFFSET_ID:               read_value      = BLOCK_ID;
      OFFSET_ENGINES:          read_value      = 32'(ENGINES);
      OFFSET_STATUS:           read_value[0]   = ready;
      OFFSET_DROPPED_BEATS:    read_value      = dropped_beats;
      OFFSET_DESCRIPTOR_DROPS: read_value      = descriptor_drops;
      OFFSET_ERRORS:           read_value[2:0] = errors;
      OFFSET_SCRATCH:          read_value      = scratch;
      default:                 read_value      = '0;
    endcase
  end

endmodule

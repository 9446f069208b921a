// Configuration and status register bank of one engine.
module engine_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // ACCESS PORT
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,  // upper bits unused in this bank
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // CONTROL
  output logic        hold,
  output logic        bist_start,
  output logic        bist_locked,

  // STATUS
  input  logic        ready,
  input  logic        drained,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [6:0]  bist_fail_map,

  // EVENTS
  input  logic        pdu_done,
  input  logic        pdu_skipped,
  input  logic        header_error,
  input  logic        header_digest_error,
  input  logic        data_digest_error,
  input  logic        descriptor_error,
  input  logic        block_done,
  input  logic        write_response_error
);

  localparam logic [7:0] OFFSET_STATUS      = 8'h00;
  localparam logic [7:0] OFFSET_CONTROL     = 8'h01;
  localparam logic [7:0] OFFSET_ERRORS      = 8'h02;
  localparam logic [7:0] OFFSET_PDUS        = 8'h03;
  localparam logic [7:0] OFFSET_SKIPPED     = 8'h04;
  localparam logic [7:0] OFFSET_HEADER      = 8'h05;
  localparam logic [7:0] OFFSET_HEADER_CRC  = 8'h06;
  localparam logic [7:0] OFFSET_DATA_CRC    = 8'h07;
  localparam logic [7:0] OFFSET_DESCRIPTOR  = 8'h08;
  localparam logic [7:0] OFFSET_BLOCKS      = 8'h09;
  localparam logic [7:0] OFFSET_BIST_RESULT = 8'h0A;
  localparam int         COUNTERS           = 7;

  // event stage
  logic                event_pdu;
  logic                event_skipped;
  logic                event_header;
  logic                event_header_digest;
  logic                event_data_digest;
  logic                event_descriptor;
  logic                event_block;
  logic                event_write_response;
  logic                event_bist_fail;
  logic                bist_done_seen;
  logic                bank_enable;
  logic                bank_clk;

  // bank
  logic                access_start;
  logic                register_write;
  logic                control_write;
  logic                start_request;
  logic                start_allowed;
  logic                start_refused;
  logic [6:0]          errors;
  logic [6:0]          errors_set;
  logic [6:0]          errors_clear;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         read_value;
  logic                offset_valid;

  // EVENT STAGE
  // Events are registered ahead of the bank gate so that its enable comes
  // from local flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pdu            <= 1'b0;
      event_skipped        <= 1'b0;
      event_header         <= 1'b0;
      event_header_digest  <= 1'b0;
      event_data_digest    <= 1'b0;
      event_descriptor     <= 1'b0;
      event_block          <= 1'b0;
      event_write_response <= 1'b0;
      event_bist_fail      <= 1'b0;
      bist_done_seen       <= 1'b0;
    end else begin
      event_pdu            <= pdu_done;
      event_skipped        <= pdu_skipped;
      event_header         <= header_error;
      event_header_digest  <= header_digest_error;
      event_data_digest    <= data_digest_error;
      event_descriptor     <= descriptor_error;
      event_block          <= block_done;
      event_write_response <= write_response_error;
      event_bist_fail      <= bist_done & !bist_pass & !bist_done_seen;
      bist_done_seen       <= bist_done;
    end
  end

  // BANK CLOCK GATE
  assign bank_enable = reset | access_valid | event_pdu | event_skipped | event_header
                     | event_header_digest | event_data_digest | event_descriptor
                     | event_block | event_write_response | event_bist_fail;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // ACCESS
  // Pulses set on the first cycle of an access clear on the next one, while
  // access_valid still holds the gate open.
  assign access_start   = access_valid & !access_done;
  assign register_write = access_start & access_write;
  assign offset_valid   = (access_offset <= OFFSET_BIST_RESULT);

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

  // CONTROL
  assign control_write = register_write & (access_offset == OFFSET_CONTROL);
  assign start_request = control_write & access_write_data[1];
  assign start_allowed = hold & drained & !bist_locked;
  assign start_refused = start_request & !start_allowed;

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      hold        <= 1'b0;
      bist_start  <= 1'b0;
      bist_locked <= 1'b0;
    end else begin
      if (control_write) begin
        hold <= access_write_data[0];
      end
      bist_start <= start_request & start_allowed;
      if (start_request & start_allowed) begin
        bist_locked <= 1'b1;
      end
    end
  end

  // ERRORS
  assign errors_set = {event_bist_fail, event_write_response, start_refused, event_descriptor,
                       event_data_digest, event_header_digest, event_header};

  always_comb begin
    errors_clear = '0;
    if (register_write & (access_offset == OFFSET_ERRORS)) begin
      errors_clear = access_write_data[6:0];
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
  assign counter_event = {event_block, event_descriptor, event_data_digest, event_header_digest,
                          event_header, event_skipped, event_pdu};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge bank_clk) begin
      if (reset) begin
        counter[i] <= '0;
      end else if (counter_event[i] & !(&counter[i])) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (access_offset)
      OFFSET_STATUS:      read_value[6:0] = {bist_locked, bist_pass, bist_done, bist_running, drained, hold, ready};
      OFFSET_CONTROL:     read_value[0]   = hold;
      OFFSET_ERRORS:      read_value[6:0] = errors;
      OFFSET_PDUS:        read_value      = counter[0];
      OFFSET_SKIPPED:     read_value      = counter[1];
      OFFSET_HEADER:      read_value      = counter[2];
      OFFSET_HEADER_CRC:  read_value      = counter[3];
      OFFSET_DATA_CRC:    read_value      = counter[4];
      OFFSET_DESCRIPTOR:  read_value      = counter[5];
      OFFSET_BLOCKS:      read_value      = counter[6];
      OFFSET_BIST_RESULT: read_value[6:0] = bist_fail_map;
      default:            read_value      = '0;
    endcase
  end

endmodule

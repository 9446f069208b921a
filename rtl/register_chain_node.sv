// Register chain node that passes requests on and serves one register bank.
module register_chain_node #(
  parameter logic [3:0] BANK = 4'd0,
  parameter bit         LAST = 1'b0
) (
  input  logic        clk,
  input  logic        reset,

  // REQUEST CHAIN
  input  logic        request_in_valid,
  input  logic        request_in_write,
  input  logic [3:0]  request_in_bank,
  input  logic [7:0]  request_in_offset,
  input  logic [31:0] request_in_write_data,
  output logic        request_out_valid,
  output logic        request_out_write,
  output logic [3:0]  request_out_bank,
  output logic [7:0]  request_out_offset,
  output logic [31:0] request_out_write_data,

  // RESPONSE CHAIN
  input  logic        response_in_valid,
  input  logic [1:0]  response_in_status,
  input  logic [31:0] response_in_read_data,
  output logic        response_out_valid,
  output logic [1:0]  response_out_status,
  output logic [31:0] response_out_read_data,

  // BANK PORT
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_offset,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  output logic        wake
);

  localparam logic [1:0] STATUS_OK            = 2'b00;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'b10;

  logic match;
  logic miss;
  logic bank_done;
  logic unclaimed;

  assign match     = request_in_valid & (request_in_bank == BANK);
  assign miss      = request_in_valid & !match;
  assign bank_done = access_valid & access_done;
  assign unclaimed = LAST & miss;

  // BANK ACCESS
  // The access is held until the bank answers, because the bank can sit
  // behind a clock gate that opens only after wake rises.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else if (match) begin
      access_valid <= 1'b1;
    end else if (bank_done) begin
      access_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (match) begin
      access_write      <= request_in_write;
      access_offset     <= request_in_offset;
      access_write_data <= request_in_write_data;
    end
  end

  assign wake = access_valid;

  // REQUEST CHAIN
  if (LAST) begin : g_last
    assign request_out_valid      = 1'b0;
    assign request_out_write      = 1'b0;
    assign request_out_bank       = '0;
    assign request_out_offset     = '0;
    assign request_out_write_data = '0;
  end else begin : g_pass
    always_ff @(posedge clk) begin
      if (reset) begin
        request_out_valid <= 1'b0;
      end else begin
        request_out_valid <= miss;
      end
    end

    always_ff @(posedge clk) begin
      if (miss) begin
        request_out_write      <= request_in_write;
        request_out_bank       <= request_in_bank;
        request_out_offset     <= request_in_offset;
        request_out_write_data <= request_in_write_data;
      end
    end
  end

  // RESPONSE CHAIN
  always_ff @(posedge clk) begin
    if (reset) begin
      response_out_valid <= 1'b0;
    end else begin
      response_out_valid <= response_in_valid | bank_done | unclaimed;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_done) begin
      response_out_status    <= access_error ? STATUS_ADDRESS_ERROR : STATUS_OK;
      response_out_read_data <= access_read_data;
    end else if (unclaimed) begin
      response_out_status    <= STATUS_ADDRESS_ERROR;
      response_out_read_data <= '0;
    end else if (response_in_valid) begin
      response_out_status    <= response_in_status;
      response_out_read_data <= response_in_read_data;
    end
  end

endmodule

// Register ring stop of the block, on the ring clock.
module ring_stop #(
  parameter logic [7:0] STATION = 8'h01
) (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // RING
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // BRIDGE
  input  logic        bridge_request_ready,
  output logic        bridge_request_valid,
  output logic        bridge_request_write,
  output logic [3:0]  bridge_request_tag,
  output logic [3:0]  bridge_request_bank,
  output logic [7:0]  bridge_request_offset,
  output logic [31:0] bridge_request_write_data,
  input  logic        bridge_response_valid,
  input  logic [1:0]  bridge_response_status,
  input  logic [3:0]  bridge_response_tag,
  input  logic [3:0]  bridge_response_bank,
  input  logic [7:0]  bridge_response_offset,
  input  logic [31:0] bridge_response_data
);

  localparam logic [1:0] TYPE_WRITE       = 2'b01;
  localparam logic [1:0] TYPE_RESPONSE    = 2'b10;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;

  logic [7:0]  in_station;
  logic [1:0]  in_type;
  logic [3:0]  in_tag;
  logic [3:0]  in_bank;
  logic [7:0]  in_offset;
  logic [31:0] in_data;
  logic        local_request;
  logic        forward;
  logic        refused;
  logic [31:0] refusal_data;

  logic        held_valid;
  logic [1:0]  held_status;
  logic [3:0]  held_tag;
  logic [3:0]  held_bank;
  logic [7:0]  held_offset;
  logic [31:0] held_data;

  logic        send_held;
  logic        send_bridge;
  logic        send_refusal;
  logic        keep_bridge;
  logic        keep_refusal;
  logic [1:0]  send_status;
  logic [3:0]  send_tag;
  logic [3:0]  send_bank;
  logic [7:0]  send_offset;
  logic [31:0] send_data;

  // PACKET DECODE
  assign in_station = ring_in_data[63:56];
  assign in_type    = ring_in_data[55:54];
  assign in_tag     = ring_in_data[51:48];
  assign in_bank    = ring_in_data[47:44];
  assign in_offset  = ring_in_data[43:36];
  assign in_data    = ring_in_data[31:0];

  assign local_request = ring_in_valid & (in_station == STATION) & !in_type[1];
  assign forward       = ring_in_valid & !local_request;
  assign refused       = local_request & !bridge_request_ready;
  assign refusal_data  = (in_type == TYPE_WRITE) ? in_data : '0;

  // REQUEST TO BRIDGE
  assign bridge_request_valid      = local_request & bridge_request_ready;
  assign bridge_request_write      = (in_type == TYPE_WRITE);
  assign bridge_request_tag        = in_tag;
  assign bridge_request_bank       = in_bank;
  assign bridge_request_offset     = in_offset;
  assign bridge_request_write_data = in_data;

  // RESPONSE SLOTS
  // A free slot takes the held response first, then the bridge response, then
  // a refusal. One held entry is enough: it can be full only while the bridge
  // is idle, and every refusal frees its own slot.
  assign send_held    = !forward & held_valid;
  assign send_bridge  = !forward & !held_valid & bridge_response_valid;
  assign send_refusal = refused & !held_valid & !bridge_response_valid;
  assign keep_bridge  = bridge_response_valid & !send_bridge;
  assign keep_refusal = refused & !send_refusal;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid & !send_held) | keep_bridge | keep_refusal;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (keep_bridge) begin
      held_status <= bridge_response_status;
      held_tag    <= bridge_response_tag;
      held_bank   <= bridge_response_bank;
      held_offset <= bridge_response_offset;
      held_data   <= bridge_response_data;
    end else if (keep_refusal) begin
      held_status <= STATUS_NOT_READY;
      held_tag    <= in_tag;
      held_bank   <= in_bank;
      held_offset <= in_offset;
      held_data   <= refusal_data;
    end
  end

  always_comb begin
    if (send_held) begin
      send_status = held_status;
      send_tag    = held_tag;
      send_bank   = held_bank;
      send_offset = held_offset;
      send_data   = held_data;
    end else if (send_bridge) begin
      send_status = bridge_response_status;
      send_tag    = bridge_response_tag;
      send_bank   = bridge_response_bank;
      send_offset = bridge_response_offset;
      send_data   = bridge_response_data;
    end else begin
      send_status = STATUS_NOT_READY;
      send_tag    = in_tag;
      send_bank   = in_bank;
      send_offset = in_offset;
      send_data   = refusal_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | send_held | send_bridge | send_refusal;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= ring_in_data;
    end else if (send_held | send_bridge | send_refusal) begin
      ring_out_data <= {STATION, TYPE_RESPONSE, send_status, send_tag, send_bank, send_offset, 4'b0000, send_data};
    end
  end

endmodule

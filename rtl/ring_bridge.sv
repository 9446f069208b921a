// Toggle-handshake crossing of register requests between the ring and core clocks.
module ring_bridge (
  // RING HALF
  input  logic        ring_clk,
  input  logic        ring_reset,
  output logic        request_ready,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [3:0]  request_tag,
  input  logic [3:0]  request_bank,
  input  logic [7:0]  request_offset,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [3:0]  response_tag,
  output logic [3:0]  response_bank,
  output logic [7:0]  response_offset,
  output logic [31:0] response_data,

  // CORE HALF
  input  logic        clk,
  input  logic        core_reset,
  output logic        chain_request_valid,
  output logic        chain_request_write,
  output logic [3:0]  chain_request_bank,
  output logic [7:0]  chain_request_offset,
  output logic [31:0] chain_request_write_data,
  input  logic        chain_response_valid,
  input  logic [1:0]  chain_response_status,
  input  logic [31:0] chain_response_read_data
);

  localparam logic [1:0] STATUS_NOT_READY = 2'b01;

  // ring half
  logic        core_reset_seen;
  logic        ring_half_reset;
  logic [1:0]  settle;
  logic        ring_half_clear;
  logic        ring_clearing;
  logic        request_accept;
  logic        request_toggle;
  logic        request_pending;
  logic        held_write;
  logic [3:0]  held_tag;
  logic [3:0]  held_bank;
  logic [7:0]  held_offset;
  logic [31:0] held_write_data;
  logic        response_toggle_seen;
  logic        response_arrived;

  // core half
  logic        core_reset_request;
  logic        ring_clearing_seen;
  logic        core_half_reset;
  logic        request_toggle_seen;
  logic        request_taken;
  logic        new_request;
  logic        chain_busy;
  logic        response_done;
  logic        response_toggle;
  logic [1:0]  result_status;
  logic [31:0] result_read_data;

  // RING HALF RESET
  // The ring half is cleared by its own reset and by the core reset request.
  // It stays clear two cycles longer so that the response toggle synchronizer
  // has flushed any value from before the core half was cleared.
  sync_cell u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_request),
    .data_out (core_reset_seen)
  );

  assign ring_half_reset = ring_reset | core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  assign ring_half_clear = ring_half_reset | settle[1];

  always_ff @(posedge ring_clk) begin
    ring_clearing <= ring_half_clear;
  end

  // RING HALF REQUEST
  assign request_ready  = !ring_half_clear & !request_pending;
  assign request_accept = request_valid & request_ready;

  // The toggle is cleared one cycle after ring_clearing rises, so the core
  // half always sees ring_clearing before the toggle moves.
  always_ff @(posedge ring_clk) begin
    if (ring_half_clear) begin
      request_pending <= 1'b0;
    end else if (request_accept) begin
      request_pending <= 1'b1;
    end else if (response_arrived) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_half_clear & ring_clearing) begin
      request_toggle <= 1'b0;
    end else if (request_accept) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_accept) begin
      held_write      <= request_write;
      held_tag        <= request_tag;
      held_bank       <= request_bank;
      held_offset     <= request_offset;
      held_write_data <= request_write_data;
    end
  end

  // RING HALF RESPONSE
  // A request still held when the core reset arrives is answered as not ready.
  sync_cell u_response_sync (
    .clk      (ring_clk),
    .data_in  (response_toggle),
    .data_out (response_toggle_seen)
  );

  assign response_arrived = request_pending & (response_toggle_seen == request_toggle);
  assign response_valid   = request_pending & !ring_reset & (response_arrived | core_reset_seen);
  assign response_status  = response_arrived ? result_status : STATUS_NOT_READY;
  assign response_tag     = held_tag;
  assign response_bank    = held_bank;
  assign response_offset  = held_offset;

  always_comb begin
    if (held_write) begin
      response_data = held_write_data;
    end else if (response_arrived) begin
      response_data = result_read_data;
    end else begin
      response_data = '0;
    end
  end

  // CORE HALF RESET
  // The core reset request is held until the ring half is seen clearing, so a
  // short rst_n still clears both halves. The core half takes nothing new until
  // the ring half has left its clear state, and its own toggles are cleared
  // only while the ring half is clear, so the ring half never sees them move.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_reset_request <= 1'b1;
    end else if (ring_clearing_seen) begin
      core_reset_request <= 1'b0;
    end
  end

  sync_cell u_ring_clear_sync (
    .clk      (clk),
    .data_in  (ring_clearing),
    .data_out (ring_clearing_seen)
  );

  assign core_half_reset = core_reset | core_reset_request | ring_clearing_seen;

  // CORE HALF REQUEST
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_toggle_seen)
  );

  assign new_request = !core_half_reset & !chain_busy & (request_toggle_seen != request_taken);

  // The chain is cleared by the core reset alone, so a transfer left in it by a
  // ring reset still completes before the next one is sent.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_request_valid <= 1'b0;
      chain_busy          <= 1'b0;
    end else begin
      chain_request_valid <= new_request;
      if (new_request) begin
        chain_busy <= 1'b1;
      end else if (chain_response_valid) begin
        chain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      chain_request_write      <= held_write;
      chain_request_bank       <= held_bank;
      chain_request_offset     <= held_offset;
      chain_request_write_data <= held_write_data;
    end
  end

  // CORE HALF RESPONSE
  // A response left over from before a ring reset sets the toggle to the
  // value it already has, so only its result words are written.
  assign response_done = chain_response_valid & !core_half_reset;

  always_ff @(posedge clk) begin
    if (ring_clearing_seen) begin
      request_taken   <= 1'b0;
      response_toggle <= 1'b0;
    end else if (new_request) begin
      request_taken   <= request_toggle_seen;
    end else if (response_done) begin
      response_toggle <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (response_done) begin
      result_status    <= chain_response_status;
      result_read_data <= chain_response_read_data;
    end
  end

endmodule

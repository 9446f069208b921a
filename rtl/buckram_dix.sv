// NVMe/TCP receive engine: stream in on the west, data and metadata masters on the east.
module buckram_dix #(
  parameter int ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ring_clk,
  input  logic                                 ring_rst_n,

  // STREAM FROM THE TCP OFFLOAD
  input  logic                                 s_axis_tvalid,
  output logic                                 s_axis_tready,
  input  logic [511:0]                         s_axis_tdata,
  input  logic [63:0]                          s_axis_tkeep,
  input  logic                                 s_axis_tlast,
  input  logic [$clog2(128*ENGINES)-1:0]       s_axis_tuser,
  output logic [ENGINES-1:0]                   s_axis_engine_ready,

  // DATA WRITE MASTER
  output logic                                 m_data_awvalid,
  input  logic                                 m_data_awready,
  output logic [63:0]                          m_data_awaddr,
  output logic [7:0]                           m_data_awlen,
  output logic [((ENGINES > 1) ? $clog2(ENGINES) : 1)-1:0] m_data_awid,
  output logic                                 m_data_wvalid,
  input  logic                                 m_data_wready,
  output logic [511:0]                         m_data_wdata,
  output logic [63:0]                          m_data_wstrb,
  output logic                                 m_data_wlast,
  input  logic                                 m_data_bvalid,
  output logic                                 m_data_bready,
  input  logic [((ENGINES > 1) ? $clog2(ENGINES) : 1)-1:0] m_data_bid,
  input  logic [1:0]                           m_data_bresp,

  // METADATA WRITE MASTER
  output logic                                 m_meta_awvalid,
  input  logic                                 m_meta_awready,
  output logic [63:0]                          m_meta_awaddr,
  output logic [7:0]                           m_meta_awlen,
  output logic [((ENGINES > 1) ? $clog2(ENGINES) : 1)-1:0] m_meta_awid,
  output logic                                 m_meta_wvalid,
  input  logic                                 m_meta_wready,
  output logic [127:0]                         m_meta_wdata,
  output logic [15:0]                          m_meta_wstrb,
  output logic                                 m_meta_wlast,
  input  logic                                 m_meta_bvalid,
  output logic                                 m_meta_bready,
  input  logic [((ENGINES > 1) ? $clog2(ENGINES) : 1)-1:0] m_meta_bid,
  input  logic [1:0]                           m_meta_bresp,

  // DESCRIPTORS AND CREDITS
  input  logic                                 desc_valid,
  output logic                                 desc_ready,
  input  logic [127:0]                         desc_data,
  output logic                                 desc_credit_valid,
  input  logic                                 desc_credit_ready,
  output logic [$clog2(128*ENGINES)-1:0]       desc_credit_conn,
  output logic [2:0]                           desc_credit_kind,

  // REGISTER RING
  input  logic                                 ring_in_valid,
  input  logic [63:0]                          ring_in_data,
  output logic                                 ring_out_valid,
  output logic [63:0]                          ring_out_data,

  // SCAN
  input  logic                                 scan_en,
  input  logic [15:0]                          scan_in,
  output logic [15:0]                          scan_out
);

  localparam int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // Chains are stitched after placement and drive scan_out from then on.
  assign scan_out = 16'h0;

  // RESETS
  logic core_reset;
  logic ring_reset;

  reset_control u_reset_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_reset (ring_reset)
  );

  // ENGINE STATUS
  logic [ENGINES-1:0] sweep_done;
  logic [ENGINES-1:0] engine_hold;
  logic [ENGINES-1:0] engine_locked;
  logic [ENGINES-1:0] engine_busy;
  logic               ports_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ports_enable <= 1'b0;
    end else begin
      ports_enable <= &sweep_done;
    end
  end

  // STREAM DISPATCH
  logic [511:0]            beat_data;
  logic [6:0]              beat_bytes;
  logic                    beat_last;
  logic [6:0]              beat_index;
  logic [ENGINES-1:0]      beat_write;
  logic [ENGINES-1:0][2:0] ingress_free;
  logic [ENGINES-1:0]      beat_arriving;
  logic [ENGINES-1:0]      beat_pending;
  logic                    dropped_beat;

  dispatcher #(.ENGINES(ENGINES)) u_dispatcher (
    .clk                 (clk),
    .reset               (core_reset),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_engine_ready (s_axis_engine_ready),
    .ports_enable        (ports_enable),
    .engine_hold         (engine_hold | engine_locked),
    .beat_data           (beat_data),
    .beat_bytes          (beat_bytes),
    .beat_last           (beat_last),
    .beat_index          (beat_index),
    .beat_write          (beat_write),
    .ingress_free        (ingress_free),
    .beat_arriving       (beat_arriving),
    .beat_pending        (beat_pending),
    .dropped_beat        (dropped_beat)
  );

  // DESCRIPTOR INTAKE
  logic [127:0]            item_data;
  logic [ENGINES-1:0]      item_write;
  logic [ENGINES-1:0]      item_room;
  logic [ENGINES-1:0]      item_last_room;
  logic [ENGINES-1:0]      item_pending;
  logic [1:0][31:0]        queued_data;
  logic [1:0]              queued_valid;
  logic [ENGINES-1:0][1:0] queued_reserved;
  logic [ENGINES-1:0]      credit_valid;
  logic [ENGINES-1:0][6:0] credit_index;
  logic [ENGINES-1:0][2:0] credit_kind;
  logic [ENGINES-1:0]      credit_taken;
  logic                    descriptor_format_error;
  logic                    descriptor_bist_drop;

  descriptor_intake #(.ENGINES(ENGINES)) u_descriptor_intake (
    .clk                     (clk),
    .reset                   (core_reset),
    .ports_enable            (ports_enable),
    .engine_bist_lock        (engine_locked),
    .desc_valid              (desc_valid),
    .desc_ready              (desc_ready),
    .desc_data               (desc_data),
    .desc_credit_valid       (desc_credit_valid),
    .desc_credit_ready       (desc_credit_ready),
    .desc_credit_conn        (desc_credit_conn),
    .desc_credit_kind        (desc_credit_kind),
    .item_data               (item_data),
    .item_write              (item_write),
    .item_room               (item_room),
    .item_last_room          (item_last_room),
    .item_pending            (item_pending),
    .queued_data             (queued_data),
    .queued_valid            (queued_valid),
    .queued_reserved         (queued_reserved),
    .credit_valid            (credit_valid),
    .credit_index            (credit_index),
    .credit_kind             (credit_kind),
    .credit_taken            (credit_taken),
    .descriptor_format_error (descriptor_format_error),
    .descriptor_bist_drop    (descriptor_bist_drop)
  );

  // RING AND BRIDGE
  logic        bridge_request_ready;
  logic        bridge_request_valid;
  logic        bridge_request_write;
  logic [3:0]  bridge_request_tag;
  logic [3:0]  bridge_request_bank;
  logic [7:0]  bridge_request_offset;
  logic [31:0] bridge_request_write_data;
  logic        bridge_response_valid;
  logic [1:0]  bridge_response_status;
  logic [3:0]  bridge_response_tag;
  logic [3:0]  bridge_response_bank;
  logic [7:0]  bridge_response_offset;
  logic [31:0] bridge_response_data;

  ring_stop u_ring_stop (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .bridge_request_ready      (bridge_request_ready),
    .bridge_request_valid      (bridge_request_valid),
    .bridge_request_write      (bridge_request_write),
    .bridge_request_tag        (bridge_request_tag),
    .bridge_request_bank       (bridge_request_bank),
    .bridge_request_offset     (bridge_request_offset),
    .bridge_request_write_data (bridge_request_write_data),
    .bridge_response_valid     (bridge_response_valid),
    .bridge_response_status    (bridge_response_status),
    .bridge_response_tag       (bridge_response_tag),
    .bridge_response_bank      (bridge_response_bank),
    .bridge_response_offset    (bridge_response_offset),
    .bridge_response_data      (bridge_response_data)
  );

  // REGISTER CHAIN: TOP BANK, THEN ONE NODE PER ENGINE BANK
  logic [ENGINES+1:0]       chain_valid;
  logic [ENGINES+1:0]       chain_write;
  logic [ENGINES+1:0][3:0]  chain_bank;
  logic [ENGINES+1:0][7:0]  chain_offset;
  logic [ENGINES+1:0][31:0] chain_write_data;
  logic [ENGINES+1:0]       chain_response_valid;
  logic [ENGINES+1:0][1:0]  chain_response_status;
  logic [ENGINES+1:0][31:0] chain_response_data;

  ring_bridge u_ring_bridge (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .request_ready             (bridge_request_ready),
    .request_valid             (bridge_request_valid),
    .request_write             (bridge_request_write),
    .request_tag               (bridge_request_tag),
    .request_bank              (bridge_request_bank),
    .request_offset            (bridge_request_offset),
    .request_write_data        (bridge_request_write_data),
    .response_valid            (bridge_response_valid),
    .response_status           (bridge_response_status),
    .response_tag              (bridge_response_tag),
    .response_bank             (bridge_response_bank),
    .response_offset           (bridge_response_offset),
    .response_data             (bridge_response_data),
    .clk                       (clk),
    .core_reset                (core_reset),
    .chain_request_valid       (chain_valid[0]),
    .chain_request_write       (chain_write[0]),
    .chain_request_bank        (chain_bank[0]),
    .chain_request_offset      (chain_offset[0]),
    .chain_request_write_data  (chain_write_data[0]),
    .chain_response_valid      (chain_response_valid[ENGINES+1]),
    .chain_response_status     (chain_response_status[ENGINES+1]),
    .chain_response_read_data  (chain_response_data[ENGINES+1])
  );

  assign chain_response_valid[0] = 1'b0;
  assign chain_response_status[0] = 2'b00;
  assign chain_response_data[0] = 32'h0;

  logic [ENGINES:0]       bank_valid;
  logic [ENGINES:0]       bank_write;
  logic [ENGINES:0][7:0]  bank_offset;
  logic [ENGINES:0][31:0] bank_write_data;
  logic [ENGINES:0]       bank_done;
  logic [ENGINES:0][31:0] bank_read_data;
  logic [ENGINES:0]       bank_error;
  logic [ENGINES:0]       bank_wake;

  for (genvar node = 0; node <= ENGINES; node++) begin : g_chain
    register_chain_node #(
      .BANK (4'(node)),
      .LAST (node == ENGINES)
    ) u_node (
      .clk                    (clk),
      .reset                  (core_reset),
      .request_in_valid       (chain_valid[node]),
      .request_in_write       (chain_write[node]),
      .request_in_bank        (chain_bank[node]),
      .request_in_offset      (chain_offset[node]),
      .request_in_write_data  (chain_write_data[node]),
      .request_out_valid      (chain_valid[node+1]),
      .request_out_write      (chain_write[node+1]),
      .request_out_bank       (chain_bank[node+1]),
      .request_out_offset     (chain_offset[node+1]),
      .request_out_write_data (chain_write_data[node+1]),
      .response_in_valid      (chain_response_valid[node]),
      .response_in_status     (chain_response_status[node]),
      .response_in_read_data  (chain_response_data[node]),
      .response_out_valid     (chain_response_valid[node+1]),
      .response_out_status    (chain_response_status[node+1]),
      .response_out_read_data (chain_response_data[node+1]),
      .access_valid           (bank_valid[node]),
      .access_write           (bank_write[node]),
      .access_offset          (bank_offset[node]),
      .access_write_data      (bank_write_data[node]),
      .access_done            (bank_done[node]),
      .access_read_data       (bank_read_data[node]),
      .access_error           (bank_error[node]),
      .wake                   (bank_wake[node])
    );
  end

  // TOP BANK
  top_registers #(.ENGINES(ENGINES)) u_top_registers (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (scan_en),
    .access_valid           (bank_valid[0]),
    .access_write           (bank_write[0]),
    .access_offset          (bank_offset[0]),
    .access_write_data      (bank_write_data[0]),
    .access_done            (bank_done[0]),
    .access_read_data       (bank_read_data[0]),
    .access_error           (bank_error[0]),
    .ready                  (ports_enable),
    .dropped_beat           (dropped_beat),
    .descriptor_format_drop (descriptor_format_error),
    .descriptor_bist_drop   (descriptor_bist_drop)
  );

  // ENGINES
  logic [ENGINES-1:0]              data_burst_valid;
  logic [ENGINES-1:0][63:0]        data_burst_address;
  logic [ENGINES-1:0][7:0]         data_burst_length;
  logic [ENGINES-1:0][511:0]       data_beat_data;
  logic [ENGINES-1:0][63:0]        data_beat_strobe;
  logic [ENGINES-1:0]              data_burst_start;
  logic [ENGINES-1:0]              data_beat_pop;
  logic [ENGINES-1:0]              data_write_response;
  logic [ENGINES-1:0]              data_write_response_error;
  logic [ENGINES-1:0]              meta_burst_valid;
  logic [ENGINES-1:0][63:0]        meta_burst_address;
  logic [ENGINES-1:0][7:0]         meta_burst_length;
  logic [ENGINES-1:0][127:0]       meta_beat_data;
  logic [ENGINES-1:0][15:0]        meta_beat_strobe;
  logic [ENGINES-1:0]              meta_burst_start;
  logic [ENGINES-1:0]              meta_beat_pop;
  logic [ENGINES-1:0]              meta_write_response;
  logic [ENGINES-1:0]              meta_write_response_error;
  logic [ENGINES-1:0]              engine_enable;
  logic [ENGINES-1:0]              engine_clk;

  for (genvar engine_index = 0; engine_index < ENGINES; engine_index++) begin : g_engine
    // The enable is registered beside the gate on the ungated clock: each term is a
    // cycle ahead of the work it opens the clock for.
    always_ff @(posedge clk) begin
      engine_enable[engine_index] <= core_reset
                                   | ~sweep_done[engine_index]
                                   | beat_arriving[engine_index]
                                   | beat_pending[engine_index]
                                   | beat_write[engine_index]
                                   | engine_busy[engine_index]
                                   | item_pending[engine_index]
                                   | item_write[engine_index]
                                   | bank_wake[engine_index+1]
                                   | data_write_response[engine_index]
                                   | meta_write_response[engine_index];
    end

    clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_enable[engine_index]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[engine_index])
    );

    engine #(.ENGINE_INDEX(engine_index), .ENGINES(ENGINES)) u_engine (
      .clk                        (engine_clk[engine_index]),
      .reset                      (core_reset),
      .test_enable                (scan_en),
      .beat_write                 (beat_write[engine_index]),
      .beat_data                  (beat_data),
      .beat_bytes                 (beat_bytes),
      .beat_last                  (beat_last),
      .beat_index                 (beat_index),
      .ingress_free               (ingress_free[engine_index]),
      .item_write                 (item_write[engine_index]),
      .item_data                  (item_data),
      .item_room                  (item_room[engine_index]),
      .item_last_room             (item_last_room[engine_index]),
      .queued_data                (queued_data),
      .queued_valid               (queued_valid),
      .queued_reserved            (queued_reserved[engine_index]),
      .credit_valid               (credit_valid[engine_index]),
      .credit_index               (credit_index[engine_index]),
      .credit_kind                (credit_kind[engine_index]),
      .credit_taken               (credit_taken[engine_index]),
      .data_burst_valid           (data_burst_valid[engine_index]),
      .data_burst_address         (data_burst_address[engine_index]),
      .data_burst_length          (data_burst_length[engine_index]),
      .data_beat_data             (data_beat_data[engine_index]),
      .data_beat_strobe           (data_beat_strobe[engine_index]),
      .data_burst_start           (data_burst_start[engine_index]),
      .data_beat_pop              (data_beat_pop[engine_index]),
      .data_write_response        (data_write_response[engine_index]),
      .data_write_response_error  (data_write_response_error[engine_index]),
      .meta_burst_valid           (meta_burst_valid[engine_index]),
      .meta_burst_address         (meta_burst_address[engine_index]),
      .meta_burst_length          (meta_burst_length[engine_index]),
      .meta_beat_data             (meta_beat_data[engine_index]),
      .meta_beat_strobe           (meta_beat_strobe[engine_index]),
      .meta_burst_start           (meta_burst_start[engine_index]),
      .meta_beat_pop              (meta_beat_pop[engine_index]),
      .meta_write_response        (meta_write_response[engine_index]),
      .meta_write_response_error  (meta_write_response_error[engine_index]),
      .access_valid               (bank_valid[engine_index+1]),
      .access_write               (bank_write[engine_index+1]),
      .access_offset              (bank_offset[engine_index+1]),
      .access_write_data          (bank_write_data[engine_index+1]),
      .access_done                (bank_done[engine_index+1]),
      .access_read_data           (bank_read_data[engine_index+1]),
      .access_error               (bank_error[engine_index+1]),
      .sweep_done                 (sweep_done[engine_index]),
      .hold                       (engine_hold[engine_index]),
      .locked                     (engine_locked[engine_index]),
      .busy                       (engine_busy[engine_index])
    );
  end

  // EAST MERGES
  logic data_merge_busy;
  logic meta_merge_busy;

  data_merge #(.ENGINES(ENGINES)) u_data_merge (
    .clk                  (clk),
    .reset                (core_reset),
    .burst_valid          (data_burst_valid),
    .burst_address        (data_burst_address),
    .burst_length         (data_burst_length),
    .beat_data            (data_beat_data),
    .beat_strobe          (data_beat_strobe),
    .burst_start          (data_burst_start),
    .beat_pop             (data_beat_pop),
    .write_response       (data_write_response),
    .write_response_error (data_write_response_error),
    .m_data_awvalid       (m_data_awvalid),
    .m_data_awready       (m_data_awready),
    .m_data_awaddr        (m_data_awaddr),
    .m_data_awlen         (m_data_awlen),
    .m_data_awid          (m_data_awid),
    .m_data_wvalid        (m_data_wvalid),
    .m_data_wready        (m_data_wready),
    .m_data_wdata         (m_data_wdata),
    .m_data_wstrb         (m_data_wstrb),
    .m_data_wlast         (m_data_wlast),
    .m_data_bvalid        (m_data_bvalid),
    .m_data_bready        (m_data_bready),
    .m_data_bid           (m_data_bid),
    .m_data_bresp         (m_data_bresp),
    .busy                 (data_merge_busy)
  );

  metadata_merge #(.ENGINES(ENGINES)) u_metadata_merge (
    .clk                  (clk),
    .reset                (core_reset),
    .burst_valid          (meta_burst_valid),
    .burst_address        (meta_burst_address),
    .burst_length         (meta_burst_length),
    .beat_data            (meta_beat_data),
    .beat_strobe          (meta_beat_strobe),
    .burst_start          (meta_burst_start),
    .beat_pop             (meta_beat_pop),
    .write_response       (meta_write_response),
    .write_response_error (meta_write_response_error),
    .m_meta_awvalid       (m_meta_awvalid),
    .m_meta_awready       (m_meta_awready),
    .m_meta_awaddr        (m_meta_awaddr),
    .m_meta_awlen         (m_meta_awlen),
    .m_meta_awid          (m_meta_awid),
    .m_meta_wvalid        (m_meta_wvalid),
    .m_meta_wready        (m_meta_wready),
    .m_meta_wdata         (m_meta_wdata),
    .m_meta_wstrb         (m_meta_wstrb),
    .m_meta_wlast         (m_meta_wlast),
    .m_meta_bvalid        (m_meta_bvalid),
    .m_meta_bready        (m_meta_bready),
    .m_meta_bid           (m_meta_bid),
    .m_meta_bresp         (m_meta_bresp),
    .busy                 (meta_merge_busy)
  );

endmodule

// Block with two reset faults: a ready from a flop that no reset reaches, and an address left unknown under its valid.
module buckram_dix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        m_data_awvalid,
  input  logic        m_data_awready,
  output logic [63:0] m_data_awaddr,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic [15:0] scan_out
);

  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  logic       ready_state;

  always_ff @(posedge clk) core_sync <= {core_sync[0], rst_n};
  always_ff @(posedge ring_clk) ring_sync <= {ring_sync[0], ring_rst_n};

  // no reset
  always_ff @(posedge clk) if (s_axis_tvalid) ready_state <= 1'b1;
  assign s_axis_tready = ready_state;

  // valid after reset with an address that nothing writes
  always_ff @(posedge clk) m_data_awvalid <= core_sync[1];

  always_ff @(posedge ring_clk) begin
    if (!ring_sync[1]) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 64'h0;
    end
  end

  assign scan_out = 16'h0;

endmodule

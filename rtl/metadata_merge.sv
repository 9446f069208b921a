// East merge of the engines' metadata bursts onto the 128-bit metadata write master.
module metadata_merge #(
  parameter int ENGINES = 4,
  parameter int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1
) (
  input  logic                        clk,
  input  logic                        reset,

  // ENGINE BURSTS
  input  logic [ENGINES-1:0]          burst_valid,
  input  logic [ENGINES-1:0][63:0]    burst_address,
  input  logic [ENGINES-1:0][7:0]     burst_length,
  input  logic [ENGINES-1:0][127:0]   beat_data,
  input  logic [ENGINES-1:0][15:0]    beat_strobe,
  output logic [ENGINES-1:0]          burst_start,
  output logic [ENGINES-1:0]          beat_pop,
  output logic [ENGINES-1:0]          write_response,
  output logic [ENGINES-1:0]          write_response_error,

  // METADATA WRITE MASTER
  output logic                        m_meta_awvalid,
  input  logic                        m_meta_awready,
  output logic [63:0]                 m_meta_awaddr,
  output logic [7:0]                  m_meta_awlen,
  output logic [ID_W-1:0]             m_meta_awid,
  output logic                        m_meta_wvalid,
  input  logic                        m_meta_wready,
  output logic [127:0]                m_meta_wdata,
  output logic [15:0]                 m_meta_wstrb,
  output logic                        m_meta_wlast,
  input  logic                        m_meta_bvalid,
  output logic                        m_meta_bready,
  input  logic [ID_W-1:0]             m_meta_bid,
  input  logic [1:0]                  m_meta_bresp,

  output logic                        busy
);

  burst_merge #(
    .ENGINES(ENGINES),
    .DATA_W(128),
    .ID_W(ID_W)
  ) u_merge (
    .clk(clk),
    .reset(reset),
    .burst_valid(burst_valid),
    .burst_address(burst_address),
    .burst_length(burst_length),
    .beat_data(beat_data),
    .beat_strobe(beat_strobe),
    .burst_start(burst_start),
    .beat_pop(beat_pop),
    .write_response(write_response),
    .write_response_error(write_response_error),
    .awvalid(m_meta_awvalid),
    .awready(m_meta_awready),
    .awaddr(m_meta_awaddr),
    .awlen(m_meta_awlen),
    .awid(m_meta_awid),
    .wvalid(m_meta_wvalid),
    .wready(m_meta_wready),
    .wdata(m_meta_wdata),
    .wstrb(m_meta_wstrb),
    .wlast(m_meta_wlast),
    .bvalid(m_meta_bvalid),
    .bready(m_meta_bready),
    .bid(m_meta_bid),
    .bresp(m_meta_bresp),
    .busy(busy)
  );

endmodule

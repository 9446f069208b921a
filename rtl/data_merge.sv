// East merge of the engines' data bursts onto the 512-bit data write master.
module data_merge #(
  parameter int ENGINES = 4,
  parameter int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1
) (
  input  logic                        clk,
  input  logic                        reset,

  // ENGINE BURSTS
  input  logic [ENGINES-1:0]          burst_valid,
  input  logic [ENGINES-1:0][63:0]    burst_address,
  input  logic [ENGINES-1:0][7:0]     burst_length,
  input  logic [ENGINES-1:0][511:0]   beat_data,
  input  logic [ENGINES-1:0][63:0]    beat_strobe,
  output logic [ENGINES-1:0]          burst_start,
  output logic [ENGINES-1:0]          beat_pop,
  output logic [ENGINES-1:0]          write_response,
  output logic [ENGINES-1:0]          write_response_error,

  // DATA WRITE MASTER
  output logic                        m_data_awvalid,
  input  logic                        m_data_awready,
  output logic [63:0]                 m_data_awaddr,
  output logic [7:0]                  m_data_awlen,
  output logic [ID_W-1:0]             m_data_awid,
  output logic                        m_data_wvalid,
  input  logic                        m_data_wready,
  output logic [511:0]                m_data_wdata,
  output logic [63:0]                 m_data_wstrb,
  output logic                        m_data_wlast,
  input  logic                        m_data_bvalid,
  output logic                        m_data_bready,
  input  logic [ID_W-1:0]             m_data_bid,
  input  logic [1:0]                  m_data_bresp,

  output logic                        busy
);

  burst_merge #(
    .ENGINES(ENGINES),
    .DATA_W(512),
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
    .awvalid(m_data_awvalid),
    .awready(m_data_awready),
    .awaddr(m_data_awaddr),
    .awlen(m_data_awlen),
    .awid(m_data_awid),
    .wvalid(m_data_wvalid),
    .wready(m_data_wready),
    .wdata(m_data_wdata),
    .wstrb(m_data_wstrb),
    .wlast(m_data_wlast),
    .bvalid(m_data_bvalid),
    .bready(m_data_bready),
    .bid(m_data_bid),
    .bresp(m_data_bresp),
    .busy(busy)
  );

endmodule

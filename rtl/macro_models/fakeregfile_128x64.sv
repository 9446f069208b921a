// Simulation model of the 128x64 register file macro with one read and one write port.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // Power runs start the output at 0: an idle window that never reads the macro would
  // otherwise carry its unknown output into the logic behind it for the whole window.
  // The read port is a plain always block so that this second writer is legal.
`ifdef MACRO_OUTPUT_START_ZERO
  initial begin
    rdata_out = '0;
  end
`endif

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  // A read of the same word on the same edge returns the old contents.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

// Simulation model of the 64x256 single-port RAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Power runs start the output at 0: an idle window that never reads the macro would
  // otherwise carry its unknown output into the logic behind it for the whole window.
  // The read port is a plain always block so that this second writer is legal.
`ifdef MACRO_OUTPUT_START_ZERO
  initial begin
    rd_out = '0;
  end
`endif

  // The read data holds through a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

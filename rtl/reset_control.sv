// Reset synchronizers for the core and ring clock domains.
module reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset,

  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_reset
);

  logic core_reset_n_synchronized;
  logic ring_reset_n_synchronized;

  // CORE DOMAIN
  sync_cell u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_synchronized)
  );

  always_ff @(posedge clk) begin
    core_reset <= !core_reset_n_synchronized;
  end

  // RING DOMAIN
  sync_cell u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n_synchronized)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_reset_n_synchronized;
  end

endmodule

// Synchronizer model that takes a changed input one cycle late at random, as a metastable first stage can.
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic previous_input;

  // A change is taken on its first edge or on the next one, never later.
  always @(posedge clk) begin
    previous_input <= data_in;
    if (data_in !== previous_input && $urandom_range(0, 1) == 0) begin
      stage1 <= stage1;
    end else begin
      stage1 <= data_in;
    end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule

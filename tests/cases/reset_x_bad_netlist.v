module buckram_dix(clk, rst_n, ring_clk, ring_rst_n, s_axis_tready, ring_out_valid, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  output s_axis_tready;
  output ring_out_valid;
  output [15:0] scan_out;
  wire ready_state_n;
  wire ring_state_n;
  DFFHQNx1_ASAP7_75t_L \ready_state$_DFF_P_  (
    .CLK(clk),
    .D(ready_state_n),
    .QN(ready_state_n)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(ready_state_n),
    .Y(s_axis_tready)
  );
  DFFHQNx1_ASAP7_75t_R \ring_state$_DFF_P_  (
    .CLK(ring_clk),
    .D(1'b1),
    .QN(ring_state_n)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(ring_state_n),
    .Y(ring_out_valid)
  );
  assign scan_out = 16'h0000;
endmodule

module buckram_dix(clk, y);
  input clk;
  output y;
  wire a;
  INVx1_ASAP7_75t_SL _1_ (
    .A(clk),
    .Y(a)
  );
  BUFx2_ASAP7_75t_R _2_ (.A(a), .Y(y));
defparam _1_.DELAY = 2;
endmodule

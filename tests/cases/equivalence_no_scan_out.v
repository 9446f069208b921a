module buckram_dix (clk,
    scan_in);
 input clk;
 input [15:0] scan_in;
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule

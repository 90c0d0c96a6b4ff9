module quenda_pcs (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire entry_q;
 wire between;
 wire leaving;

 DFFHQNx1_ASAP7_75t_R entry (.CLK(clk),
    .D(din),
    .QN(entry_q));
 pcs_tile u_tile_0 (.clk(clk),
    .d_in(entry_q),
    .d_out(between));
 pcs_tile u_tile_1 (.clk(clk),
    .d_in(between),
    .d_out(leaving));
 DFFHQNx1_ASAP7_75t_R exit (.CLK(clk),
    .D(leaving),
    .QN(dout));
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule

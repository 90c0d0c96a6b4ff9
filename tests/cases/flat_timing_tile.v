module pcs_tile (clk,
    d_in,
    d_out);
 input clk;
 input d_in;
 output d_out;

 wire first_q;
 wire middle;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk),
    .D(d_in),
    .QN(first_q));
 BUFx2_ASAP7_75t_R link (.A(first_q),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk),
    .D(middle),
    .QN(d_out));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule

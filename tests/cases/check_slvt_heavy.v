// hand-written input for scripts/check_slvt.py: 3 SLVT cells of 7 (43%), above the 28% limit
module slvt_heavy(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(y));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_R u_inv_out (.A(q), .Y());
  INVx1_ASAP7_75t_L u_spare (.A(b), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

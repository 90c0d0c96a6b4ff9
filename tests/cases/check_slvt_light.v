// hand-written input for scripts/check_slvt.py: 1 SLVT cell of 5 (20%), within the limit
module slvt_light(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  INVx1_ASAP7_75t_L u_spare_0 (.A(a), .Y());
  INVx1_ASAP7_75t_L u_spare_1 (.A(b), .Y());
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule

// hand-written input for scripts/check_macro_slack.tcl: a register into the macro's enable
// through three inverters, the other macro inputs from a port, and read data into a register
module check_macro_slack_tiny(clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  wire n1;
  wire n2;
  wire n3;
  wire [31:0] read_data;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch));
  INVx1_ASAP7_75t_R u_inv_1 (.A(launch), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n2), .Y(n3));
  fakeram7_256x32 u_macro (.clk(clk), .ce_in(n3), .we_in(d), .addr_in({d, d, d, d, d, d, d, d}),
    .wd_in({d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d}),
    .rd_out(read_data));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(read_data[0]), .QN(q));
endmodule

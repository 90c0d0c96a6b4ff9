module sram_256x128 (
  input  logic         clk,
  input  logic         wr_en,
  input  logic         rd_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_wr_en,
  input  logic         bist_rd_en,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // bist multiplexer
  assign macro_enable = bist_sel ? (bist_wr_en | bist_rd_en) : (wr_en | rd_en);
  assign macro_write = bist_sel ? bist_wr_en : wr_en;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  // The read register has neither reset nor enable, so nothing sits between the macro output
  // and its D pin.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // one access per cycle
  single_port_access: assert property (@(posedge clk) !(wr_en === 1'b1 && rd_en === 1'b1));
  single_port_bist_access: assert property (@(posedge clk) !(bist_wr_en === 1'b1 && bist_rd_en === 1'b1));

endmodule

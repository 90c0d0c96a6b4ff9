module regfile_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_write;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_read;
  logic [6:0]  macro_read_addr;
  logic [63:0] macro_rdata;

  // bist multiplexer
  assign macro_write = bist_sel ? bist_wr_en : wr_en;
  assign macro_write_addr = bist_sel ? bist_addr : wr_addr;
  assign macro_wdata = bist_sel ? bist_wdata : wr_data;
  assign macro_wmask = bist_sel ? '1 : wr_mask;
  assign macro_read = bist_sel ? bist_rd_en : rd_en;
  assign macro_read_addr = bist_sel ? bist_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_read),
    .raddr_in (macro_read_addr),
    .rdata_out(macro_rdata),
    .wclk     (clk),
    .wen_in   (macro_write),
    .waddr_in (macro_write_addr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask)
  );

  // The read register has neither reset nor enable, so nothing sits between the macro output
  // and its D pin.
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

  // march steps do one access per cycle
  single_bist_access: assert property (@(posedge clk) !(bist_sel === 1'b1 && bist_wr_en === 1'b1 && bist_rd_en === 1'b1));

endmodule

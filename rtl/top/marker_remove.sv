module marker_remove
  import quenda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_start,
  input  logic [SLOTS-1:0]             in_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0]  in_data,
  input  logic [SLOTS*7-1:0]           in_index,
  input  logic                         in_marker_group,

  output logic                         out_start,
  output logic [SLOTS-1:0]             out_valid,
  output logic [SLOTS*BLOCK_BITS-1:0]  out_data,
  output logic [SLOTS*7-1:0]           out_index,
  output logic                         out_marker_group
);

  logic [SLOTS-1:0] keep;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      keep[slot] = ~in_marker_group | (in_index[7*slot +: 7] >= 7'(MARKER_BLOCKS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_valid <= '0;
      out_index <= '0;
      out_marker_group <= 1'b0;
    end else begin
      out_start <= in_start;
      out_valid <= in_valid & keep;
      out_index <= in_index;
      out_marker_group <= in_marker_group;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule

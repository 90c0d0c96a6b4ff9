module south_io
  import quenda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES*WORD_BITS-1:0] rx_data,
  input  logic [LANES-1:0]           rx_valid,
  output logic [LANES*WORD_BITS-1:0] lane_data,
  output logic [LANES-1:0]           lane_valid
);

  always_ff @(posedge clk) begin
    lane_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rx_valid;
    end
  end

endmodule

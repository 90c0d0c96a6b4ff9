module lane_reorder
  import quenda_pkg::*;
#(
  parameter int SELECT_COPIES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [4*LANES-1:0]           lane_map,

  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [LANES*WORD_BITS-1:0]   in_data,

  output logic                         out_valid,
  output logic                         out_start,
  output logic [LANES*WORD_BITS-1:0]   out_data
);

  localparam int COPY_BITS = (WORD_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic                        valid_q;
  logic                        start_q;
  logic [LANES*WORD_BITS-1:0]  data_q;
  logic [LANES-1:0]            select_q [LANES][SELECT_COPIES];

  // input register and select decode
  // The decode is duplicated so that each select register drives only COPY_BITS multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
    for (int logical = 0; logical < LANES; logical++) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        for (int physical = 0; physical < LANES; physical++) begin
          select_q[logical][copy][physical] <= lane_map[4*logical +: 4] == 4'(physical);
        end
      end
    end
  end

  // crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= valid_q;
      out_start <= start_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int logical = 0; logical < LANES; logical++) begin
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        logic value;
        value = 1'b0;
        for (int physical = 0; physical < LANES; physical++) begin
          value = value
                | (select_q[logical][bit_index / COPY_BITS][physical]
                   & data_q[WORD_BITS*physical + bit_index]);
        end
        out_data[WORD_BITS*logical + bit_index] <= value;
      end
    end
  end

endmodule

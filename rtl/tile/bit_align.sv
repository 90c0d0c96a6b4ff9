module bit_align
  import quenda_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2*WORD_BITS-1:0] window,
  input  logic                   window_valid,
  input  logic [6:0]             offset,
  input  logic [TAG_BITS-1:0]    tag,
  output logic [WORD_BITS-1:0]   aligned_word,
  output logic                   aligned_valid,
  output logic [TAG_BITS-1:0]    aligned_tag
);

  // The coarse stage shifts by at most 64 because offsets stop at 79, so 95 bits remain for the
  // fine stage.
  localparam int PARTIAL_BITS = WORD_BITS + 15;

  // stage 1: shift by offset[6:4] * 16
  logic [2*WORD_BITS-1:0] coarse;
  logic [PARTIAL_BITS-1:0] partial_q;
  logic [3:0]              fine_offset_q;
  logic [TAG_BITS-1:0]     tag_q;
  logic                    valid_q;

  always_comb begin
    coarse = window;
    if (offset[4]) begin
      coarse = coarse >> 16;
    end
    if (offset[5]) begin
      coarse = coarse >> 32;
    end
    if (offset[6]) begin
      coarse = coarse >> 64;
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= coarse[PARTIAL_BITS-1:0];
    fine_offset_q <= offset[3:0];
    tag_q <= tag;
  end

  // stage 2: shift by offset[3:0]
  logic [PARTIAL_BITS-1:0] fine;

  always_comb begin
    fine = partial_q;
    if (fine_offset_q[0]) begin
      fine = fine >> 1;
    end
    if (fine_offset_q[1]) begin
      fine = fine >> 2;
    end
    if (fine_offset_q[2]) begin
      fine = fine >> 4;
    end
    if (fine_offset_q[3]) begin
      fine = fine >> 8;
    end
  end

  always_ff @(posedge clk) begin
    aligned_word <= fine[WORD_BITS-1:0];
    aligned_tag <= tag_q;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      valid_q <= window_valid;
      aligned_valid <= valid_q;
    end
  end

endmodule

module fec_deinterleave
  import quenda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [15:0]                  marker_period,

  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [LANES*WORD_BITS-1:0]   in_data,

  output logic                         out_valid,
  output logic                         out_start,
  output logic [4:0]                   out_beat,
  output logic                         out_marker_group,
  output logic [LANES*WORD_BITS-1:0]   out_data
);

  localparam int SYMBOLS_PER_WORD = WORD_BITS / SYMBOL_BITS;
  localparam int LAST_BEAT = GROUP_WORDS - 1;

  logic [4:0]                  beat_q;
  logic [15:0]                 group_q;
  logic [15:0]                 last_group_q;
  logic [4:0]                  beat_next;
  logic [15:0]                 group_next;
  logic [LANES*WORD_BITS-1:0]  message;

  // beat and group counters
  always_comb begin
    beat_next = beat_q;
    group_next = group_q;
    if (in_start) begin
      beat_next = '0;
      group_next = '0;
    end else if (beat_q == 5'(LAST_BEAT)) begin
      beat_next = '0;
      if (group_q == last_group_q) begin
        group_next = '0;
      end else begin
        group_next = group_q + 1'b1;
      end
    end else begin
      beat_next = beat_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 5'(LAST_BEAT);
      group_q <= '0;
      last_group_q <= 16'(MARKER_PERIOD_RESET - 1);
    end else if (in_valid) begin
      beat_q <= beat_next;
      group_q <= group_next;
      if (in_start) begin
        last_group_q <= marker_period - 1'b1;
      end
    end
  end

  // message order
  always_comb begin
    for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        message[SYMBOL_BITS*(LANES*symbol + lane) +: SYMBOL_BITS] =
          in_data[WORD_BITS*lane + SYMBOL_BITS*symbol +: SYMBOL_BITS];
      end
    end
  end

  // output register
  // Parity is not cleared here. In beat 16 the framer takes only bits 79:0, which saves a
  // 1,200-bit wide mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_beat <= '0;
      out_marker_group <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_valid & in_start;
      out_beat <= beat_next;
      out_marker_group <= group_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= message;
  end

endmodule

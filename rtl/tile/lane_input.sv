module lane_input
  import quenda_pkg::*;
(
  input  logic                   clk,
  input  logic [WORD_BITS-1:0]   rx_data,
  input  logic                   rx_valid,
  output logic [2*WORD_BITS-1:0] window,
  output logic                   window_valid
);

  logic [WORD_BITS-1:0] current_word;
  logic [WORD_BITS-1:0] previous_word;

  // These are the tile input registers. They have no reset, because a synchronous reset would put
  // a gate in front of them. The south band drives the valid pin from a reset register.
  always_ff @(posedge clk) begin
    current_word <= rx_data;
    window_valid <= rx_valid;
  end

  // previous valid word
  always_ff @(posedge clk) begin
    if (window_valid) begin
      previous_word <= current_word;
    end
  end

  assign window = {current_word, previous_word};

endmodule

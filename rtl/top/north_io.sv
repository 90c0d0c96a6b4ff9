module north_io
  import quenda_pkg::*;
(
  input  logic                         clk,
  input  logic [TILES-1:0]             rst_n,

  input  logic [TILES-1:0]             credit_valid,
  input  logic [TILES*64-1:0]          credit_data,
  output logic [TILES-1:0]             status_valid,
  output logic [TILES*64-1:0]          status_data,
  output logic [TILES*ENTRY_BITS-1:0]  drain_data,
  output logic [TILES-1:0]             drain_valid,

  input  logic [TILES*ENTRY_BITS-1:0]  tile_drain_data,
  input  logic [TILES-1:0]             tile_drain_valid,
  output logic [TILES-1:0]             tile_credit_valid,
  output logic [TILES-1:0]             tile_credit_load,
  output logic [TILES*CREDIT_BITS-1:0] tile_credit_count,

  output logic [TILES-1:0]             request_valid,
  output logic [TILES*64-1:0]          request_word,
  input  logic                         response_valid,
  input  logic [2:0]                   response_port,
  input  logic [63:0]                  response_word,
  output logic [TILES-1:0]             initial_credit_received
);

  logic [TILES-1:0]      credit_valid_in;
  logic [TILES*64-1:0]   credit_word_in;
  logic [TILES-1:0]      reset_status_pending;
  logic [TILES*ENTRY_BITS-1:0] drain_data_spine;
  logic [TILES-1:0]      drain_valid_spine;

  // credit input registers
  always_ff @(posedge clk) begin
    credit_word_in <= credit_data;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_credit_in
    always_ff @(posedge clk) begin
      if (!rst_n[t]) begin
        credit_valid_in[t] <= 1'b0;
      end else begin
        credit_valid_in[t] <= credit_valid[t];
      end
    end
  end

  // credit word decode
  for (genvar t = 0; t < TILES; t++) begin : g_port
    logic [63:0] word;
    logic [3:0]  word_type;
    logic        is_return;
    logic        is_initial;
    logic        is_request;

    assign word = credit_word_in[64*t +: 64];
    assign word_type = word[63:60];
    assign is_initial = credit_valid_in[t] && (word_type == WORD_INITIAL_CREDIT);
    assign is_return = credit_valid_in[t] && (word_type == WORD_CREDIT_RETURN) && initial_credit_received[t];
    assign is_request = credit_valid_in[t] && (word_type == WORD_REQUEST) && initial_credit_received[t];

    always_ff @(posedge clk) begin
      if (!rst_n[t]) begin
        initial_credit_received[t] <= 1'b0;
        tile_credit_valid[t] <= 1'b0;
        tile_credit_load[t] <= 1'b0;
        tile_credit_count[CREDIT_BITS*t +: CREDIT_BITS] <= '0;
        request_valid[t] <= 1'b0;
      end else begin
        if (is_initial) begin
          initial_credit_received[t] <= 1'b1;
        end
        tile_credit_valid[t] <= is_initial || is_return;
        tile_credit_load[t] <= is_initial;
        tile_credit_count[CREDIT_BITS*t +: CREDIT_BITS] <= word[CREDIT_BITS-1:0];
        request_valid[t] <= is_request;
      end
    end

    always_ff @(posedge clk) begin
      request_word[64*t +: 64] <= word;
    end

    // response register of the port's column, so that the word crosses the die in its own cycle
    logic        response_here;
    logic [63:0] response_near;

    always_ff @(posedge clk) begin
      if (!rst_n[t]) begin
        response_here <= 1'b0;
      end else begin
        response_here <= response_valid && (response_port == 3'(t));
      end
    end

    always_ff @(posedge clk) begin
      response_near <= response_word;
    end

    // status packet output registers
    always_ff @(posedge clk) begin
      if (!rst_n[t]) begin
        reset_status_pending[t] <= 1'b1;
        status_valid[t] <= 1'b0;
        status_data[64*t +: 64] <= '0;
      end else if (reset_status_pending[t]) begin
        reset_status_pending[t] <= 1'b0;
        status_valid[t] <= 1'b1;
        status_data[64*t +: 64] <= {STATUS_RESET, 60'd0};
      end else if (response_here) begin
        status_valid[t] <= 1'b1;
        status_data[64*t +: 64] <= response_near;
      end else begin
        status_valid[t] <= 1'b0;
      end
    end
  end

  // drain: spine register (cycle 3) then north band register (cycle 4)
  always_ff @(posedge clk) begin
    drain_data_spine <= tile_drain_data;
    drain_data <= drain_data_spine;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_drain_valid
    always_ff @(posedge clk) begin
      if (!rst_n[t]) begin
        drain_valid_spine[t] <= 1'b0;
        drain_valid[t] <= 1'b0;
      end else begin
        drain_valid_spine[t] <= tile_drain_valid[t];
        drain_valid[t] <= drain_valid_spine[t];
      end
    end
  end

endmodule

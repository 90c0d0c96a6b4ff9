module block_framer
  import quenda_pkg::*;
#(
  parameter int SELECT_COPIES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [4:0]                   in_beat,
  input  logic                         in_marker_group,
  input  logic [LANES*WORD_BITS-1:0]   in_data,

  output logic                         out_start,
  output logic [SLOTS-1:0]             out_valid,
  output logic [SLOTS*BLOCK_BITS-1:0]  out_data,
  output logic [SLOTS*7-1:0]           out_index,
  output logic                         out_marker_group
);

  localparam int BEAT_BITS = LANES * WORD_BITS;
  localparam int MESSAGE_BITS = GROUP_BLOCKS * BLOCK_BITS;
  localparam int COPY_BITS = (BLOCK_BITS + SELECT_COPIES - 1) / SELECT_COPIES;


  function automatic int beat_last_bit(int beat);
    if (beat == GROUP_WORDS - 1) begin
      return MESSAGE_BITS - 1;
    end
    return BEAT_BITS * beat + BEAT_BITS - 1;
  endfunction

  function automatic int block_count(int beat);
    int count;
    count = 0;
    for (int index = 0; index < GROUP_BLOCKS; index++) begin
      if (BLOCK_BITS * index + BLOCK_BITS - 1 >= BEAT_BITS * beat
          && BLOCK_BITS * index + BLOCK_BITS - 1 <= beat_last_bit(beat)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_block(int beat);
    int first;
    first = 0;
    for (int index = GROUP_BLOCKS - 1; index >= 0; index--) begin
      if (BLOCK_BITS * index + BLOCK_BITS - 1 >= BEAT_BITS * beat) begin
        first = index;
      end
    end
    return first;
  endfunction

  // only the part of the previous beat that a block can start in is kept
  function automatic int lowest_start();
    int lowest;
    lowest = BEAT_BITS;
    for (int beat = 1; beat < GROUP_WORDS; beat++) begin
      if (BLOCK_BITS * first_block(beat) - BEAT_BITS * (beat - 1) < lowest) begin
        lowest = BLOCK_BITS * first_block(beat) - BEAT_BITS * (beat - 1);
      end
    end
    return lowest;
  endfunction

  localparam int PREVIOUS_LOW = lowest_start();
  localparam int PREVIOUS_BITS = BEAT_BITS - PREVIOUS_LOW;

  logic                        valid_q;
  logic                        start_q;
  logic                        marker_q;
  logic [4:0]                  beat_q;
  logic [BEAT_BITS-1:0]        current_q;
  logic [PREVIOUS_BITS-1:0]    previous_q;
  logic [GROUP_WORDS-1:0]      select_q [SLOTS][SELECT_COPIES];
  logic [BEAT_BITS+PREVIOUS_BITS-1:0] window;
  logic [BLOCK_BITS-1:0]       option [SLOTS][GROUP_WORDS];
  logic [SLOTS-1:0]            slot_used;
  logic [SLOTS*7-1:0]          slot_index;

  // beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      marker_q <= 1'b0;
      beat_q <= '0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_start;
      if (in_valid) begin
        marker_q <= in_marker_group;
        beat_q <= in_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_q <= in_data;
      previous_q <= current_q[BEAT_BITS-1:PREVIOUS_LOW];
    end
  end

  // phase select, one copy per slot and bit range
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        for (int phase = 0; phase < GROUP_WORDS; phase++) begin
          if (in_valid) begin
            select_q[slot][copy][phase] <= in_beat == 5'(phase);
          end
        end
      end
    end
  end

  assign window = {current_q, previous_q};

  // block selection
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar phase = 0; phase < GROUP_WORDS; phase++) begin : g_phase
      localparam int COUNT = block_count(phase);
      localparam int START = BLOCK_BITS * (first_block(phase) + slot) - BEAT_BITS * (phase - 1);
      if (slot < COUNT) begin : g_used
        for (genvar bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin : g_bit
          assign option[slot][phase][bit_index] =
            select_q[slot][bit_index / COPY_BITS][phase] & window[START - PREVIOUS_LOW + bit_index];
        end
      end else begin : g_unused
        assign option[slot][phase] = '0;
      end
    end
  end

  // slot occupancy and block index
  always_comb begin
    slot_used = '0;
    slot_index = '0;
    for (int phase = 0; phase < GROUP_WORDS; phase++) begin
      if (beat_q == 5'(phase)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_used[slot] = slot < block_count(phase);
          slot_index[7*slot +: 7] = 7'(first_block(phase) + slot);
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_valid <= '0;
      out_index <= '0;
      out_marker_group <= 1'b0;
    end else begin
      out_start <= start_q;
      out_valid <= valid_q ? slot_used : '0;
      out_index <= slot_index;
      out_marker_group <= marker_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [BLOCK_BITS-1:0] block;
      block = '0;
      for (int phase = 0; phase < GROUP_WORDS; phase++) begin
        block = block | option[slot][phase];
      end
      out_data[BLOCK_BITS*slot +: BLOCK_BITS] <= block;
    end
  end

endmodule

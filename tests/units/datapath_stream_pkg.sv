package datapath_stream_pkg;
  import quenda_pkg::*;

  localparam int BEAT_BITS = LANES * WORD_BITS;
  localparam int MESSAGE_BITS = GROUP_BLOCKS * BLOCK_BITS;
  localparam int GROUP_BITS = GROUP_WORDS * BEAT_BITS;
  localparam int HISTORY_BITS = 58;
  localparam int TAP_BITS = 39;
  localparam int MARKER_BITS = 120;

  function automatic logic [MARKER_BITS-1:0] marker_bits(int lane);
    logic [7:0] marker_bytes [15];
    logic [MARKER_BITS-1:0] bits;
    logic [23:0] unique_marker;
    unique_marker = MARKER_UM[lane];
    marker_bytes[0] = MARKER_CM_LOW[7:0];
    marker_bytes[1] = MARKER_CM_LOW[15:8];
    marker_bytes[2] = MARKER_CM_LOW[23:16];
    marker_bytes[3] = MARKER_UP0[lane];
    marker_bytes[4] = MARKER_CM_HIGH[7:0];
    marker_bytes[5] = MARKER_CM_HIGH[15:8];
    marker_bytes[6] = MARKER_CM_HIGH[23:16];
    marker_bytes[7] = MARKER_UP1[lane];
    marker_bytes[8] = unique_marker[7:0];
    marker_bytes[9] = unique_marker[15:8];
    marker_bytes[10] = unique_marker[23:16];
    marker_bytes[11] = ~MARKER_UP1[lane];
    marker_bytes[12] = ~unique_marker[7:0];
    marker_bytes[13] = ~unique_marker[15:8];
    marker_bytes[14] = ~unique_marker[23:16];
    for (int i = 0; i < 15; i++) begin
      bits[8*i +: 8] = marker_bytes[i];
    end
    return bits;
  endfunction

  // logical lane that carries the first bit of a block
  function automatic int block_lane(int index);
    return (BLOCK_BITS * index / SYMBOL_BITS) % LANES;
  endfunction

  function automatic bit block_ends_in_beat(int index, int beat);
    int end_bit;
    int last_bit;
    end_bit = BLOCK_BITS * index + BLOCK_BITS - 1;
    last_bit = (beat == GROUP_WORDS - 1) ? MESSAGE_BITS - 1 : BEAT_BITS * beat + BEAT_BITS - 1;
    return end_bit >= BEAT_BITS * beat && end_bit <= last_bit;
  endfunction

  // one codeword group: random blocks, scrambler, markers, interleave to the logical lanes
  class group_source;
    logic [HISTORY_BITS-1:0]  scrambler_history;
    bit                       marker_group;
    logic [BLOCK_BITS-1:0]    plain [GROUP_BLOCKS];
    logic [GROUP_BITS-1:0]    lane_words;

    function new(logic [HISTORY_BITS-1:0] history);
      scrambler_history = history;
    endfunction

    function void build(bit marker);
      logic [MESSAGE_BITS-1:0] message;
      logic [MARKER_BITS-1:0] marker_word;
      marker_group = marker;
      for (int index = 0; index < GROUP_BLOCKS; index++) begin
        for (int word = 0; word < 9; word++) begin
          plain[index][32*word +: 32] = $urandom;
        end
      end

      // markers and pad
      for (int index = 0; index < MESSAGE_BITS; index++) begin
        message[index] = 1'b0;
      end
      if (marker) begin
        for (int lane = 0; lane < LANES; lane++) begin
          marker_word = marker_bits(lane);
          for (int symbol = 0; symbol < MARKER_BITS / SYMBOL_BITS; symbol++) begin
            message[SYMBOL_BITS*(LANES*symbol + lane) +: SYMBOL_BITS] =
              marker_word[SYMBOL_BITS*symbol +: SYMBOL_BITS];
          end
        end
      end

      // scrambled blocks
      for (int index = marker ? MARKER_BLOCKS : 0; index < GROUP_BLOCKS; index++) begin
        for (int bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin
          logic scrambled;
          scrambled = plain[index][bit_index]
                    ^ scrambler_history[HISTORY_BITS-TAP_BITS]
                    ^ scrambler_history[0];
          scrambler_history = {scrambled, scrambler_history[HISTORY_BITS-1:1]};
          message[BLOCK_BITS*index + bit_index] = scrambled;
        end
      end

      // interleave, parity is random
      for (int beat = 0; beat < GROUP_WORDS; beat++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int symbol = 0; symbol < WORD_BITS / SYMBOL_BITS; symbol++) begin
            int position;
            logic [SYMBOL_BITS-1:0] value;
            position = 128 * beat + LANES * symbol + lane;
            if (position * SYMBOL_BITS < MESSAGE_BITS) begin
              value = message[SYMBOL_BITS*position +: SYMBOL_BITS];
            end else begin
              value = SYMBOL_BITS'($urandom);
            end
            lane_words[BEAT_BITS*beat + WORD_BITS*lane + SYMBOL_BITS*symbol +: SYMBOL_BITS] = value;
          end
        end
      end
    endfunction

    function logic [WORD_BITS-1:0] word(int beat, int lane);
      return lane_words[BEAT_BITS*beat + WORD_BITS*lane +: WORD_BITS];
    endfunction
  endclass

endpackage

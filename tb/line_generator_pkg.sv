package line_generator_pkg;

  import quenda_pkg::*;
  import block_codec_pkg::*;

  // gearbox valid patterns
  localparam int PATTERN_STEADY = 0;
  localparam int PATTERN_EARLY = 1;
  localparam int PATTERN_LATE = 2;
  localparam int PATTERN_SWING = 3;
  localparam int PATTERN_RANDOM = 4;

  class line_generator;

    localparam int WORD_RING = 1024;

    // the deviation 472 * valid - 425 * cycles stays in a band of 708, which keeps every
    // window of n cycles within 1.5 words of n * 425 / 472
    localparam int BAND_HIGH = 354;
    localparam int BAND_LOW = -354;

    // line setup
    int marker_period;
    int source_lane [LANES];
    int bit_offset [LANES];
    int start_delay [LANES];
    int pattern [LANES];
    int swing_length [LANES];
    bit filler_only [LANES];
    bit corrupt_markers [LANES];
    int stall_cycles [LANES];
    int invalid_permille;
    int control_percent;

    // random source
    logic [63:0] random_state;

    // stream state
    int groups_made;
    int groups_since_marker;
    logic [57:0] scrambler;
    logic [79:0] words [LANES][WORD_RING];
    bit marker_word [WORD_RING];
    int words_made;

    // lane state
    longint cycle;
    int deviation [LANES];
    int accumulator [LANES];
    int invalid_run [LANES];
    int word_read [LANES];
    logic [159:0] bit_buffer [LANES];
    int buffered_bits [LANES];
    bit started [LANES];
    longint marker_cycle [LANES];
    int markers_sent [LANES];
    int marker_word_index [LANES];

    // record of the sent blocks, one per scrambled block in stream order
    logic [264:0] expected [$];
    logic [3:0] expected_tag [$];
    bit start_candidate [$];
    int invalid_blocks;

    function new(logic [63:0] seed);
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 0)
        random_state = 1;
      marker_period = 16;
      invalid_permille = 0;
      control_percent = 20;
      groups_made = 0;
      groups_since_marker = marker_period - 8;
      scrambler = '0;
      words_made = 0;
      cycle = 0;
      invalid_blocks = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        source_lane[lane] = lane;
        bit_offset[lane] = 0;
        start_delay[lane] = 0;
        pattern[lane] = PATTERN_STEADY;
        swing_length[lane] = 200;
        filler_only[lane] = 0;
        corrupt_markers[lane] = 0;
        stall_cycles[lane] = 0;
        deviation[lane] = 0;
        accumulator[lane] = 0;
        invalid_run[lane] = 0;
        word_read[lane] = 0;
        bit_buffer[lane] = '0;
        buffered_bits[lane] = 0;
        started[lane] = 0;
        marker_cycle[lane] = -1;
        markers_sent[lane] = 0;
        marker_word_index[lane] = -1;
      end
    endfunction

    function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function logic [79:0] random80();
      logic [127:0] value;
      value = {random64(), random64()};
      return value[79:0];
    endfunction

    // random permutation, offsets, phases and skews
    function void randomize_lanes(int max_delay);
      for (int lane = 0; lane < LANES; lane++)
        source_lane[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        int other;
        int keep;
        other = random_below(lane + 1);
        keep = source_lane[lane];
        source_lane[lane] = source_lane[other];
        source_lane[other] = keep;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        bit_offset[lane] = random_below(80);
        start_delay[lane] = max_delay > 0 ? random_below(max_delay + 1) : 0;
        accumulator[lane] = random_below(472);
      end
    endfunction

    function int physical_of_logical(int logical);
      for (int lane = 0; lane < LANES; lane++)
        if (source_lane[lane] == logical)
          return lane;
      return 0;
    endfunction

    // four 66-bit blocks with random payloads, some control blocks
    function logic [263:0] random_blocks();
      logic [263:0] blocks;
      logic [7:0] types [11];

      types = '{8'h1E, 8'h78, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
      for (int j = 0; j < 4; j++) begin
        logic [63:0] payload;
        payload = random64();
        if (random_below(100) < control_percent) begin
          payload[7:0] = types[random_below(11)];
          blocks[66*j +: 66] = {payload, SYNC_CONTROL};
        end else begin
          blocks[66*j +: 66] = {payload, SYNC_DATA};
        end
      end
      return blocks;
    endfunction

    function logic [256:0] next_block(int index, bit marker_group);
      logic [256:0] plain;
      logic [3:0] unknown [5];

      plain = transcode(random_blocks());

      // illegal transcodings: all-data mask with x[0] = 0, or an unknown type nibble
      if (random_below(1000) < invalid_permille) begin
        unknown = '{4'h0, 4'h3, 4'h5, 4'h6, 4'hD};
        if (plain[0] || random_below(2) == 0) begin
          plain[0] = 1'b0;
          plain[4:1] = 4'b1111;
        end else begin
          int first_control;
          first_control = 0;
          for (int j = 3; j >= 0; j--)
            if (!plain[1 + j])
              first_control = j;
          plain[64*first_control+5 +: 4] = unknown[random_below(5)];
        end
        invalid_blocks++;
      end

      expected.push_back(reverse_transcode(plain));
      expected_tag.push_back(4'(physical_of_logical(block_logical_lane(index))));
      start_candidate.push_back(marker_group && index == MARKER_BLOCKS);
      return plain;
    endfunction

    function logic [256:0] scramble(logic [256:0] plain);
      logic [256:0] line;
      for (int n = 0; n < BLOCK_BITS; n++) begin
        line[n] = plain[n] ^ scrambler[38] ^ scrambler[57];
        scrambler = {scrambler[56:0], line[n]};
      end
      return line;
    endfunction

    function void make_group();
      logic [20559:0] message;
      bit marker_group;
      int first_block;
      int slot;

      marker_group = groups_since_marker == 0;
      first_block = marker_group ? MARKER_BLOCKS : 0;
      message = '0;

      // markers and zero pad
      if (marker_group) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [119:0] marker;
          marker = marker_bits(lane);
          for (int j = 0; j < 12; j++)
            message[10*(16*j+lane) +: 10] = marker[10*j +: 10];
        end
      end

      // scrambled blocks
      for (int i = first_block; i < GROUP_BLOCKS; i++)
        message[257*i +: 257] = scramble(next_block(i, marker_group));

      // symbols to lanes, random parity
      for (int t = 0; t < GROUP_WORDS; t++) begin
        slot = (words_made + t) % WORD_RING;
        marker_word[slot] = marker_group && t == 0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int j = 0; j < 8; j++) begin
            int position;
            position = 128 * t + 16 * j + lane;
            if (position < 2056)
              words[lane][slot][10*j +: 10] = message[10*position +: 10];
            else
              words[lane][slot][10*j +: 10] = 10'(random64());
          end
        end
      end

      words_made += GROUP_WORDS;
      groups_made++;
      groups_since_marker++;
      if (groups_since_marker >= marker_period)
        groups_since_marker = 0;
    endfunction

    function bit gearbox_valid(int lane);
      bit valid_allowed;
      bit invalid_allowed;
      bit valid;

      if (stall_cycles[lane] > 0) begin
        stall_cycles[lane]--;
        deviation[lane] -= 425;
        invalid_run[lane]++;
        return 0;
      end

      valid_allowed = deviation[lane] + 47 <= BAND_HIGH;
      invalid_allowed = deviation[lane] - 425 >= BAND_LOW && invalid_run[lane] < 2;

      case (pattern[lane])
        PATTERN_EARLY:
          valid = valid_allowed;
        PATTERN_LATE:
          valid = !invalid_allowed;
        PATTERN_SWING:
          if (((cycle + lane * 37) / swing_length[lane]) % 2 == 0)
            valid = valid_allowed;
          else
            valid = !invalid_allowed;
        PATTERN_RANDOM:
          if (valid_allowed && invalid_allowed)
            valid = random_below(472) < 425;
          else
            valid = valid_allowed;
        default: begin
          accumulator[lane] += 425;
          valid = accumulator[lane] >= 472;
          if (valid)
            accumulator[lane] -= 472;
        end
      endcase

      // a lane behind its band after a stall catches up at full rate
      if (deviation[lane] < BAND_LOW)
        valid = 1;

      if (valid) begin
        deviation[lane] += 47;
        invalid_run[lane] = 0;
      end else begin
        deviation[lane] -= 425;
        invalid_run[lane]++;
      end
      return valid;
    endfunction

    function void step(output logic [1279:0] data, output logic [15:0] valid);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [79:0] word;

        valid[lane] = gearbox_valid(lane);
        word = random80();

        if (valid[lane] && cycle >= start_delay[lane]) begin
          if (!started[lane]) begin
            started[lane] = 1;
            bit_buffer[lane] = {80'b0, random80()};
            buffered_bits[lane] = bit_offset[lane];
          end
          while (buffered_bits[lane] < WORD_BITS) begin
            int slot;
            while (word_read[lane] >= words_made)
              make_group();
            slot = word_read[lane] % WORD_RING;
            if (marker_word[slot]) begin
              marker_cycle[lane] = cycle;
              markers_sent[lane]++;
              marker_word_index[lane] = word_read[lane];
            end
            word = words[source_lane[lane]][slot];
            if (marker_word[slot] && corrupt_markers[lane])
              word[23:0] = ~word[23:0];
            bit_buffer[lane][buffered_bits[lane] +: 80] = word;
            buffered_bits[lane] += WORD_BITS;
            word_read[lane]++;
          end
          word = filler_only[lane] ? random80() : bit_buffer[lane][79:0];
          bit_buffer[lane] = bit_buffer[lane] >> WORD_BITS;
          buffered_bits[lane] -= WORD_BITS;
        end

        data[80*lane +: 80] = word;
      end
      cycle++;
    endfunction

  endclass

endpackage

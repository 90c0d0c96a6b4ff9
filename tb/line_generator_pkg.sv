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
    int corrupt_count [LANES];
    int flip_bit [LANES];
    int flip_count [LANES];
    bit bad_inverse [LANES];
    bit gap_after_marker [LANES];
    int stall_cycles [LANES];
    bit decoys;
    bit false_markers;
    int false_count [LANES];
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
    longint marker_history [LANES][$];
    bit gap_pending [LANES];

    // record of the sent blocks, one per scrambled block in stream order
    logic [264:0] expected [$];
    logic [3:0] expected_tag [$];
    bit start_candidate [$];
    int expected_block [$];
    int invalid_blocks;

    // message bits the next group must carry on the line
    logic [20559:0] forced_mask;
    logic [20559:0] forced_value;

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
      decoys = 1;
      false_markers = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        source_lane[lane] = lane;
        bit_offset[lane] = 0;
        start_delay[lane] = 0;
        pattern[lane] = PATTERN_STEADY;
        swing_length[lane] = 200;
        filler_only[lane] = 0;
        corrupt_markers[lane] = 0;
        corrupt_count[lane] = 0;
        flip_bit[lane] = 0;
        flip_count[lane] = 0;
        bad_inverse[lane] = 0;
        gap_after_marker[lane] = 0;
        gap_pending[lane] = 0;
        false_count[lane] = 0;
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

    // first marker a lane sent at or after a cycle, -1 if none yet
    function longint first_marker_after(int lane, longint from_cycle);
      foreach (marker_history[lane][k])
        if (marker_history[lane][k] >= from_cycle)
          return marker_history[lane][k];
      return -1;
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

      return plain;
    endfunction

    function void record_block(logic [256:0] plain, int index, bit marker_group);
      expected.push_back(reverse_transcode(plain));
      expected_tag.push_back(4'(physical_of_logical(block_logical_lane(index))));
      start_candidate.push_back(marker_group && index == MARKER_BLOCKS);
      expected_block.push_back(index);
    endfunction

    // beat of a group that holds the end of a block
    function int block_beat(int index);
      return (BLOCK_BITS * index + BLOCK_BITS - 1) / (LANES * WORD_BITS);
    endfunction

    // stream index of the first block of the next beat that carries a kept block
    function int next_beat_start(int stream_index);
      int last;
      last = stream_index;
      while (last + 1 < expected_block.size()
             && expected_block[last + 1] == expected_block[last] + 1
             && block_beat(expected_block[last + 1]) == block_beat(expected_block[stream_index]))
        last++;
      return last + 1;
    endfunction

    // Scrambles a block and, where a line bit is forced, picks the plain bit that gives it. The
    // header, mask and kept type nibble are left alone so that the block keeps its form. Returns
    // the line bits above the plain bits.
    function logic [513:0] scramble_forced(logic [256:0] plain, int base);
      logic [256:0] line;
      int nibble_low;
      nibble_low = -1;
      if (!plain[0]) begin
        nibble_low = 5;
        for (int j = 3; j >= 0; j--)
          if (!plain[1 + j])
            nibble_low = 64 * j + 5;
      end
      for (int n = 0; n < BLOCK_BITS; n++) begin
        if (forced_mask[base + n] && n > 4 && !(n >= nibble_low && n < nibble_low + 4)) begin
          line[n] = forced_value[base + n];
          plain[n] = line[n] ^ scrambler[38] ^ scrambler[57];
        end else begin
          line[n] = plain[n] ^ scrambler[38] ^ scrambler[57];
        end
        scrambler = {scrambler[56:0], line[n]};
      end
      return {line, plain};
    endfunction

    // A lane's own marker with CM0..CM2 inverted, placed in the data of a normal group at lane
    // bit 80 * word + shift, on every other lane only, so that each block keeps random symbols
    // and stays unique. Each lane walks through all 80 shifts in 80 false markers. All 24 bits
    // are inverted because a few of them may fall on block headers, which are not forced.
    function void place_false_markers();
      forced_mask = '0;
      forced_value = '0;
      for (int k = 0; k < 5; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int word;
          int shift;
          logic [119:0] marker;
          if ((lane + k + groups_made) % 2 != 0)
            continue;
          word = 1 + 3 * k;
          shift = (23 * false_count[lane] + 37 * lane) % 80;
          false_count[lane]++;
          marker = marker_bits(lane);
          marker[23:0] = ~marker[23:0];
          for (int m = 0; m < 120; m++) begin
            int lane_bit;
            int position;
            int n;
            lane_bit = 80 * word + shift + m;
            position = 128 * (lane_bit / 80) + 16 * ((lane_bit % 80) / 10) + lane;
            n = 10 * position + lane_bit % 10;
            forced_mask[n] = 1'b1;
            forced_value[n] = marker[m];
          end
        end
      end
    endfunction

    function void make_group();
      logic [20559:0] message;
      bit marker_group;
      bit before_marker;
      int first_block;
      int slot;

      marker_group = groups_since_marker == 0;
      before_marker = groups_since_marker + 1 >= marker_period;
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

      // scrambled blocks, false markers in normal groups
      forced_mask = '0;
      if (false_markers && !marker_group)
        place_false_markers();
      for (int i = first_block; i < GROUP_BLOCKS; i++) begin
        logic [513:0] both;
        both = scramble_forced(next_block(i, marker_group), 257 * i);
        message[257*i +: 257] = both[513:257];
        record_block(both[256:0], i, marker_group);
      end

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

      // Decoys in the parity of the last word before a marker word: CM3..CM5 with wrong CM0..CM2
      // in front. A search that compares only half of the common bits takes the decoy and is
      // still checking the lane code when the true marker passes.
      if (decoys && before_marker) begin
        slot = (words_made + GROUP_WORDS - 1) % WORD_RING;
        for (int lane = 0; lane < LANES; lane++) begin
          int start;
          start = lane < 8 ? 10 : 0;
          words[lane][slot][start+32 +: 24] = MARKER_CM_HIGH;
          if (words[lane][slot][start +: 24] == MARKER_CM_LOW)
            words[lane][slot][start] = ~words[lane][slot][start];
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

      // invalid cycle right after the word that carries a marker's first bit, within the bound
      if (gap_pending[lane]) begin
        gap_pending[lane] = 0;
        if (invalid_allowed) begin
          deviation[lane] -= 425;
          invalid_run[lane]++;
          return 0;
        end
      end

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
              marker_history[lane].push_back(cycle);
              gap_pending[lane] = gap_after_marker[lane];
            end
            word = words[source_lane[lane]][slot];
            if (marker_word[slot] && (corrupt_markers[lane] || corrupt_count[lane] > 0))
              word[23:0] = ~word[23:0];
            if (marker_word[slot] && corrupt_count[lane] > 0)
              corrupt_count[lane]--;

            // one line bit error in the next markers
            if (marker_word[slot] && flip_count[lane] > 0) begin
              word[flip_bit[lane]] = ~word[flip_bit[lane]];
              flip_count[lane]--;
            end

            // UM3..UM5 no longer the complement of UM0..UM2
            if (bad_inverse[lane] && marker_word[(slot + WORD_RING - 1) % WORD_RING])
              word[16] = ~word[16];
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

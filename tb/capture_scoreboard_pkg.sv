package capture_scoreboard_pkg;

  import quenda_pkg::*;
  import bench_report_pkg::*;
  import line_generator_pkg::*;

  class capture_scoreboard;

    line_generator line;

    // content index of the sent blocks
    int index_of [logic [63:0]];
    int indexed;

    // one epoch per start: first stream index, highest index seen, losses allowed
    int epoch_base [$];
    int epoch_highest [$];
    bit epoch_closed [$];
    int epoch_entries [$];
    bit received [int];

    int entries;
    int first_entries;
    int first_seq_errors;
    int error_entries;
    int data_x8_entries;
    int entries_per_port [TILES];
    int last_index [TILES];
    int added_index;

    function new(line_generator source);
      line = source;
      indexed = 0;
      entries = 0;
      first_entries = 0;
      error_entries = 0;
      data_x8_entries = 0;
      added_index = -1;
      for (int port = 0; port < TILES; port++) begin
        entries_per_port[port] = 0;
        last_index[port] = -1;
      end
    endfunction

    function logic [63:0] content_key(logic [263:0] content);
      return content[63:0] ^ content[127:64] ^ content[191:128] ^ content[255:192]
             ^ {content[263:256], 56'b0};
    endfunction

    function void update_index();
      while (indexed < line.expected.size()) begin
        index_of[content_key(line.expected[indexed][263:0])] = indexed;
        indexed++;
      end
    endfunction

    function int find_epoch(int base);
      for (int epoch = 0; epoch < epoch_base.size(); epoch++)
        if (epoch_base[epoch] == base)
          return epoch;
      return -1;
    endfunction

    // a reset loses whatever the banks held: earlier epochs may end with gaps
    function void close_epochs();
      for (int epoch = 0; epoch < epoch_base.size(); epoch++)
        epoch_closed[epoch] = 1;
    endfunction

    function void add_entry(int port, logic [287:0] entry);
      logic [15:0] sequence_number;
      logic [3:0] tag;
      logic [63:0] key;
      int index;
      int base;
      int epoch;

      entries++;
      entries_per_port[port]++;
      added_index = -1;
      sequence_number = entry[ENTRY_SEQ_LSB +: SEQ_BITS];
      tag = entry[ENTRY_LANE_LSB +: 4];

      if ($isunknown(entry)) begin
        report_error($sformatf("port %0d entry has unknown bits: %h", port, entry));
        return;
      end
      if (entry[287:286] != 2'b00)
        report_error($sformatf("port %0d entry bits 287:286 not zero", port));

      // the first entry after a start depends on zero descrambler history
      if (entry[ENTRY_FIRST_BIT]) begin
        first_entries++;
        if (sequence_number != 0)
          report_error($sformatf("port %0d first-after-start entry has sequence %0d, not 0",
                                 port, sequence_number));
        // block 8 of a marker group always starts on the same logical lane
        if (tag != 4'(line.physical_of_logical(block_codec_pkg::block_logical_lane(MARKER_BLOCKS))))
          report_error($sformatf("port %0d first-after-start entry lane tag %0d", port, tag));
        return;
      end

      update_index();
      key = content_key(entry[263:0]);
      if (!index_of.exists(key)) begin
        report_error($sformatf("port %0d entry seq %0d matches no block sent: %h",
                               port, sequence_number, entry));
        if (error_count <= 12)
          nearest_block(entry[263:0]);
        return;
      end
      index = index_of[key];
      if (line.expected[index][263:0] != entry[263:0]) begin
        report_error($sformatf("port %0d entry seq %0d content differs from block %0d", port,
                               sequence_number, index));
        return;
      end
      added_index = index;

      // a tile fills one bank at a time and drains in handover and address order
      if (index <= last_index[port])
        report_error($sformatf("port %0d block %0d seq %0d after block %0d: out of order", port,
                               index, sequence_number, last_index[port]));
      last_index[port] = index;

      if (line.expected[index][264] != entry[ENTRY_ERROR_BIT])
        report_error($sformatf("port %0d block %0d seq %0d error flag %0b, expected %0b", port,
                               index, sequence_number, entry[ENTRY_ERROR_BIT],
                               line.expected[index][264]));
      if (line.expected_tag[index] != tag)
        report_error($sformatf("port %0d block %0d seq %0d lane tag %0d, expected %0d", port,
                               index, sequence_number, tag, line.expected_tag[index]));
      if (entry[ENTRY_ERROR_BIT])
        error_entries++;
      if (!entry[ENTRY_ERROR_BIT] && entry[1:0] == SYNC_DATA && entry[67:66] == SYNC_DATA
          && entry[133:132] == SYNC_DATA && entry[199:198] == SYNC_DATA && entry[9])
        data_x8_entries++;

      // sequence numbers count from the start's first block
      base = index - int'(sequence_number);
      epoch = find_epoch(base);
      if (epoch < 0) begin
        if (base < 0 || !line.start_candidate[base]) begin
          report_error($sformatf("port %0d block %0d has sequence %0d: no start at block %0d",
                                 port, index, sequence_number, base));
          return;
        end
        epoch_base.push_back(base);
        epoch_highest.push_back(base);
        epoch_closed.push_back(0);
        epoch_entries.push_back(0);
        epoch = epoch_base.size() - 1;
      end
      if (received.exists(index))
        report_error($sformatf("port %0d block %0d seq %0d captured twice", port, index,
                               sequence_number));
      received[index] = 1;
      epoch_entries[epoch]++;
      if (index > epoch_highest[epoch])
        epoch_highest[epoch] = index;
    endfunction

    function void nearest_block(logic [263:0] content);
      int best;
      int best_distance;
      best = -1;
      best_distance = 1000;
      for (int index = 0; index < line.expected.size(); index++) begin
        int distance;
        distance = $countones(line.expected[index][263:0] ^ content);
        if (distance < best_distance) begin
          best_distance = distance;
          best = index;
        end
      end
      note($sformatf("nearest sent block %0d differs in %0d bits: %h", best, best_distance,
                     line.expected[best][263:0] ^ content));
    endfunction

    // blocks missing inside every epoch, not counting closed epochs
    function int missing_blocks(bit print);
      int missing;
      int epoch_missing;
      missing = 0;
      for (int epoch = 0; epoch < epoch_base.size(); epoch++) begin
        epoch_missing = 0;
        for (int index = epoch_base[epoch] + 1; index <= epoch_highest[epoch]; index++)
          if (!received.exists(index))
            epoch_missing++;
        if (print)
          note($sformatf("epoch %0d: start block %0d, %0d entries up to block %0d, %0d missing%s",
                         epoch, epoch_base[epoch], epoch_entries[epoch], epoch_highest[epoch],
                         epoch_missing, epoch_closed[epoch] ? " (cut by reset)" : ""));
        if (!epoch_closed[epoch])
          missing += epoch_missing;
      end
      return missing;
    endfunction

  endclass

endpackage

module datapath_system_tb;
  import quenda_pkg::*;
  import datapath_stream_pkg::*;

  localparam int PERIOD = 16;
  localparam int MARKER_WORDS = GROUP_WORDS * PERIOD;
  localparam int RATE_VALID = 425;
  localparam int RATE_CYCLES = 472;
  localparam int ENTRY_BITS_MODEL = 1 + 32 + WORD_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                         capture_run;
  logic [LANES-1:0]             lane_locked;
  logic [4*LANES-1:0]           lane_code;
  logic [LANES-1:0]             word_written;
  logic [LANES-1:0]             marker_beat;
  logic                         dsk_valid;
  logic [LANES-1:0]             dsk_marker;
  logic [BEAT_BITS-1:0]         dsk_data;
  logic                         dsk_release;
  logic                         dsk_read;
  logic                         beat_valid;
  logic                         beat_start;
  logic [4*LANES-1:0]           lane_map;
  logic                         released;
  logic                         restart;
  logic [2:0]                   status;
  logic                         pipeline_empty;

  logic                         reorder_valid;
  logic                         reorder_start;
  logic [BEAT_BITS-1:0]         reorder_data;
  logic                         message_valid;
  logic                         message_start;
  logic [4:0]                   message_beat;
  logic                         message_marker;
  logic [BEAT_BITS-1:0]         message_data;
  logic                         framed_start;
  logic [SLOTS-1:0]             framed_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  framed_data;
  logic [SLOTS*7-1:0]           framed_index;
  logic                         framed_marker;
  logic                         kept_start;
  logic [SLOTS-1:0]             kept_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  kept_data;
  logic [SLOTS*7-1:0]           kept_index;
  logic                         kept_marker;
  logic [SLOTS-1:0]             blk_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  blk_data;
  logic [4*SLOTS-1:0]           blk_lane;
  logic [SLOTS-1:0]             blk_first;

  deskew_control u_deskew_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_run    (capture_run),
    .banks_free     (1'b1),
    .lane_locked    (lane_locked),
    .lane_code      (lane_code),
    .word_written   (word_written),
    .marker_beat    (marker_beat),
    .dsk_valid      (dsk_valid),
    .dsk_marker     (dsk_marker),
    .dsk_release    (dsk_release),
    .dsk_read       (dsk_read),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .lane_map       (lane_map),
    .released       (released),
    .restart        (restart),
    .status         (status),
    .pipeline_empty (pipeline_empty)
  );

  lane_reorder u_lane_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_map  (lane_map),
    .in_valid  (beat_valid),
    .in_start  (beat_start),
    .in_data   (dsk_data),
    .out_valid (reorder_valid),
    .out_start (reorder_start),
    .out_data  (reorder_data)
  );

  fec_deinterleave u_fec_deinterleave (
    .clk              (clk),
    .rst_n            (rst_n),
    .marker_period    (16'(PERIOD)),
    .in_valid         (reorder_valid),
    .in_start         (reorder_start),
    .in_data          (reorder_data),
    .out_valid        (message_valid),
    .out_start        (message_start),
    .out_beat         (message_beat),
    .out_marker_group (message_marker),
    .out_data         (message_data)
  );

  block_framer u_block_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (message_valid),
    .in_start         (message_start),
    .in_beat          (message_beat),
    .in_marker_group  (message_marker),
    .in_data          (message_data),
    .out_start        (framed_start),
    .out_valid        (framed_valid),
    .out_data         (framed_data),
    .out_index        (framed_index),
    .out_marker_group (framed_marker)
  );

  marker_remove u_marker_remove (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_start         (framed_start),
    .in_valid         (framed_valid),
    .in_data          (framed_data),
    .in_index         (framed_index),
    .in_marker_group  (framed_marker),
    .out_start        (kept_start),
    .out_valid        (kept_valid),
    .out_data         (kept_data),
    .out_index        (kept_index),
    .out_marker_group (kept_marker)
  );

  descrambler u_descrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_map  (lane_map),
    .in_start  (kept_start),
    .in_valid  (kept_valid),
    .in_data   (kept_data),
    .in_index  (kept_index),
    .blk_valid (blk_valid),
    .blk_data  (blk_data),
    .blk_lane  (blk_lane),
    .blk_first (blk_first)
  );

  // line stream, generated one group ahead of the earliest lane
  group_source groups [$];

  function automatic group_source group_of(int word_number);
    int group;
    group = word_number / GROUP_WORDS;
    while (groups.size() <= group) begin
      group_source next;
      next = new(groups[groups.size()-1].scrambler_history);
      next.build((groups.size() % PERIOD) == 0);
      groups.push_back(next);
    end
    return groups[group];
  endfunction

  // lane sources and tile model
  int          start_cycle [LANES];
  int          phase [LANES];
  int          word_number [LANES];
  bit          lane_lock_model [LANES];
  int          code_of [LANES];
  int          cycle;

  logic [ENTRY_BITS_MODEL-1:0] buffer [LANES][DESKEW_DEPTH];
  logic [ENTRY_BITS_MODEL-1:0] lane_entry [LANES];
  int          write_address [LANES];
  int          read_address;
  logic        word_valid_pin [LANES];
  logic        marker_pin [LANES];

  logic [1:0]  release_line;
  logic [1:0]  read_line;
  logic        release_in;
  logic        read_in;
  logic        stage_valid [3];
  logic [ENTRY_BITS_MODEL-1:0] stage_entry [3][LANES];
  logic        return_valid [2];
  logic [ENTRY_BITS_MODEL-1:0] return_entry [2][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_valid_pin[lane] = rst_n && cycle >= start_cycle[lane] && lane_lock_model[lane]
                           && (phase[lane] + RATE_VALID >= RATE_CYCLES);
      marker_pin[lane] = word_valid_pin[lane] && (word_number[lane] % MARKER_WORDS) == 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    release_line <= {release_line[0], dsk_release};
    read_line <= {read_line[0], dsk_read};
    release_in <= release_line[1];
    read_in <= read_line[1];

    // writes
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && cycle >= start_cycle[lane]) begin
        if (phase[lane] + RATE_VALID >= RATE_CYCLES) begin
          word_number[lane] <= word_number[lane] + 1;
        end
        phase[lane] <= (phase[lane] + RATE_VALID) % RATE_CYCLES;
      end
      if (word_valid_pin[lane]) begin
        lane_entry[lane] = {marker_pin[lane], 32'(word_number[lane]),
                            group_of(word_number[lane]).word(word_number[lane] % GROUP_WORDS,
                                                             code_of[lane])};
        if (marker_pin[lane] && !release_in) begin
          buffer[lane][0] <= lane_entry[lane];
          write_address[lane] <= 1;
        end else begin
          buffer[lane][write_address[lane]] <= lane_entry[lane];
          write_address[lane] <= (write_address[lane] + 1) % DESKEW_DEPTH;
        end
      end
      word_written[lane] <= word_valid_pin[lane];
      marker_beat[lane] <= marker_pin[lane];
    end

    // reads
    if (!release_in) begin
      read_address <= 0;
    end else if (read_in) begin
      read_address <= (read_address + 1) % DESKEW_DEPTH;
    end
    stage_valid[0] <= release_in && read_in;
    for (int lane = 0; lane < LANES; lane++) begin
      stage_entry[0][lane] <= buffer[lane][read_address];
    end
    stage_valid[1] <= stage_valid[0];
    stage_entry[1] <= stage_entry[0];
    stage_valid[2] <= stage_valid[1];
    stage_entry[2] <= stage_entry[1];
    return_valid[0] <= stage_valid[2];
    return_entry[0] <= stage_entry[2];
    return_valid[1] <= return_valid[0];
    return_entry[1] <= return_entry[0];
  end

  always_comb begin
    dsk_valid = return_valid[1];
    for (int lane = 0; lane < LANES; lane++) begin
      dsk_marker[lane] = return_entry[1][lane][ENTRY_BITS_MODEL-1];
      dsk_data[WORD_BITS*lane +: WORD_BITS] = return_entry[1][lane][WORD_BITS-1:0];
      lane_locked[lane] = lane_lock_model[lane];
      lane_code[4*lane +: 4] = 4'(code_of[lane]);
    end
  end

  // block checks
  int  errors;
  int  checked;
  int  starts;
  int  restarts;
  int  expected_group;
  int  expected_index;
  bit  first_pending;
  bit  stream_open;

  function automatic logic [3:0] physical_lane(int logical);
    for (int lane = 0; lane < LANES; lane++) begin
      if (code_of[lane] == logical) begin
        return 4'(lane);
      end
    end
    return 4'(0);
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (restart) begin
        restarts++;
      end
      if (beat_valid && beat_start) begin
        int word;
        word = int'(return_entry[1][0][WORD_BITS +: 32]);
        if (word % MARKER_WORDS != 0) begin
          $display("error: stream starts at word %0d", word);
          errors++;
        end
        expected_group = word / GROUP_WORDS;
        expected_index = MARKER_BLOCKS;
        first_pending = 1'b1;
        stream_open = 1'b1;
        starts++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (blk_valid[slot]) begin
          logic [BLOCK_BITS-1:0] want;
          logic [BLOCK_BITS-1:0] mask;
          if (!stream_open) begin
            $display("error: block before any start");
            errors++;
            break;
          end
          want = groups[expected_group].plain[expected_index];
          mask = '1;
          if (first_pending) begin
            mask[HISTORY_BITS-1:0] = '0;
          end
          if ((blk_data[BLOCK_BITS*slot +: BLOCK_BITS] & mask) !== (want & mask)) begin
            $display("error: group %0d block %0d data mismatch", expected_group, expected_index);
            errors++;
          end
          if (blk_lane[4*slot +: 4] !== physical_lane(block_lane(expected_index))) begin
            $display("error: group %0d block %0d lane %0d", expected_group, expected_index,
                     blk_lane[4*slot +: 4]);
            errors++;
          end
          if (blk_first[slot] !== first_pending) begin
            $display("error: group %0d block %0d first flag %0b", expected_group, expected_index,
                     blk_first[slot]);
            errors++;
          end
          first_pending = 1'b0;
          checked++;
          expected_index++;
          if (expected_index == GROUP_BLOCKS) begin
            expected_group++;
            expected_index = (expected_group % PERIOD == 0) ? MARKER_BLOCKS : 0;
          end
        end
      end
    end
  end

  initial begin
    int seed;
    int order [LANES];
    int checked_before;
    group_source first_group;
    errors = 0;
    checked = 0;
    starts = 0;
    restarts = 0;
    stream_open = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    first_group = new({26'($urandom), 32'($urandom)});
    first_group.build(1'b1);
    groups.push_back(first_group);

    // the specification's skew with gearbox gaps
    capture_run = 1'b1;
    cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      code_of[lane] = order[lane];
      start_cycle[lane] = 20 + $urandom_range(118);
      phase[lane] = $urandom_range(RATE_CYCLES - 1);
      word_number[lane] = 0;
      lane_lock_model[lane] = 1'b1;
      write_address[lane] = 0;
    end
    start_cycle[order[0]] = 20;
    start_cycle[order[1]] = 20 + 118;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    repeat (5 * MARKER_WORDS) @(negedge clk);
    if (starts != 1 || checked < 2 * GROUP_BLOCKS * PERIOD) begin
      $display("error: %0d starts and %0d blocks before the lock loss", starts, checked);
      errors++;
    end

    // lock loss of the latest lane, relock and a second release
    lane_lock_model[order[1]] = 1'b0;
    repeat (40) @(negedge clk);
    lane_lock_model[order[1]] = 1'b1;
    checked_before = checked;
    repeat (5 * MARKER_WORDS) @(negedge clk);
    if (starts != 2 || restarts != 1 || checked - checked_before < 2 * GROUP_BLOCKS * PERIOD) begin
      $display("error: %0d starts, %0d restarts, %0d blocks after relock", starts, restarts,
               checked - checked_before);
      errors++;
    end

    // capture stops and the pipeline drains
    capture_run = 1'b0;
    repeat (30) @(negedge clk);
    checked_before = checked;
    if (!pipeline_empty) begin
      $display("error: pipeline not empty after capture stopped");
      errors++;
    end
    repeat (100) @(negedge clk);
    if (checked != checked_before) begin
      $display("error: blocks after the pipeline was empty");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "datapath system: %0d errors, %0d blocks checked", errors, checked);
    end
    $display("datapath system: pass, %0d blocks checked, %0d starts", checked, starts);
    $finish;
  end

endmodule

module lane_path_tb
  import quenda_pkg::*;
#(
  parameter int OFFSETS = OFFSETS_PER_CYCLE
);

  localparam int HISTORY = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // lane path
  logic [WORD_BITS-1:0]   rx_data = '0;
  logic                   rx_valid = 1'b0;
  logic [15:0]            marker_period = 16'd16;
  logic                   dsk_release = 1'b0;
  logic                   dsk_read = 1'b0;
  logic [1:0]             bist_sel = '0;
  logic [1:0]             bist_wr_en = '0;
  logic [1:0]             bist_rd_en = '0;
  logic [13:0]            bist_addr = '0;
  logic [127:0]           bist_wdata = '0;

  logic [2*WORD_BITS-1:0] window;
  logic                   window_valid;
  logic                   match_found;
  logic [6:0]             match_offset;
  logic [2*WORD_BITS-1:0] match_window;
  logic                   match_valid;
  logic [6:0]             base_offset;
  logic [6:0]             align_offset;
  logic [2:0]             align_tag;
  logic [WORD_BITS-1:0]   aligned_word;
  logic                   aligned_valid;
  logic [2:0]             aligned_tag;
  logic                   locked;
  logic [3:0]             lane_code;
  logic [WORD_BITS-1:0]   word;
  logic                   word_valid;
  logic                   word_marker;
  logic                   word_written;
  logic                   marker_beat;
  logic [WORD_BITS-1:0]   dsk_data;
  logic                   dsk_valid;
  logic                   dsk_marker;
  logic [127:0]           bist_rdata;

  lane_input u_lane_input (
    .clk         (clk),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .window      (window),
    .window_valid(window_valid)
  );

  marker_search #(.OFFSETS(OFFSETS)) u_marker_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .window      (window),
    .window_valid(window_valid),
    .base_offset (base_offset),
    .match_found (match_found),
    .match_offset(match_offset),
    .match_window(match_window),
    .match_valid (match_valid)
  );

  lane_lock #(.OFFSETS(OFFSETS)) u_lane_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .marker_period(marker_period),
    .search_valid (window_valid),
    .match_found  (match_found),
    .match_offset (match_offset),
    .match_valid  (match_valid),
    .base_offset  (base_offset),
    .align_offset (align_offset),
    .align_tag    (align_tag),
    .aligned_word (aligned_word),
    .aligned_valid(aligned_valid),
    .aligned_tag  (aligned_tag),
    .locked       (locked),
    .lane_code    (lane_code),
    .word         (word),
    .word_valid   (word_valid),
    .word_marker  (word_marker)
  );

  bit_align u_bit_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .window       (match_window),
    .window_valid (match_valid),
    .offset       (align_offset),
    .tag          (align_tag),
    .aligned_word (aligned_word),
    .aligned_valid(aligned_valid),
    .aligned_tag  (aligned_tag)
  );

  deskew_lane u_deskew_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (word),
    .word_valid  (word_valid),
    .word_marker (word_marker),
    .dsk_release (dsk_release),
    .dsk_read    (dsk_read),
    .word_written(word_written),
    .marker_beat (marker_beat),
    .dsk_data    (dsk_data),
    .dsk_valid   (dsk_valid),
    .dsk_marker  (dsk_marker),
    .bist_sel    (bist_sel),
    .bist_wr_en  (bist_wr_en),
    .bist_rd_en  (bist_rd_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // line generator
  int          line_period = 16;
  int          line_code = 0;
  int          line_offset = 0;
  int          group_word = 0;
  int          group_count = 0;
  int          corrupt_markers = 0;
  int          corrupted_sent = 0;
  longint      word_count = 0;
  longint      last_marker_word = -1;
  logic [79:0] aligned_ring [HISTORY];
  bit          marker_ring [HISTORY];
  bit          good_ring [HISTORY];
  logic [79:0] previous_aligned = '0;
  int          valid_mode = 0;
  int          gearbox_phase = 0;
  int          invalid_run = 0;
  bit          line_on = 1'b0;

  function automatic logic [119:0] marker_bits(int code);
    logic [119:0] bits;
    bits[23:0] = MARKER_CM_LOW;
    bits[31:24] = MARKER_UP0[code];
    bits[55:32] = MARKER_CM_HIGH;
    bits[63:56] = MARKER_UP1[code];
    bits[87:64] = MARKER_UM[code];
    bits[95:88] = ~MARKER_UP1[code];
    bits[119:96] = ~MARKER_UM[code];
    return bits;
  endfunction

  function automatic logic [79:0] random_word();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [79:0] next_aligned_word();
    logic [79:0]  aligned;
    logic [119:0] marker;
    bit           is_marker;
    bit           is_good;
    int           bad_bit;
    aligned = random_word();
    marker = marker_bits(line_code);
    is_marker = 1'b0;
    is_good = 1'b0;
    if (group_count == 0 && group_word == 0) begin
      aligned = marker[79:0];
      is_marker = 1'b1;
      is_good = 1'b1;
      last_marker_word = word_count;
      if (corrupt_markers > 0) begin
        bad_bit = $urandom_range(55, 32);
        aligned[bad_bit] = !aligned[bad_bit];
        corrupt_markers--;
        corrupted_sent++;
        is_good = 1'b0;
      end
    end
    if (group_count == 0 && group_word == 1) begin
      aligned[39:0] = marker[119:80];
    end
    aligned_ring[word_count % HISTORY] = aligned;
    marker_ring[word_count % HISTORY] = is_marker;
    good_ring[word_count % HISTORY] = is_good;
    word_count++;
    group_word++;
    if (group_word == GROUP_WORDS) begin
      group_word = 0;
      group_count++;
      if (group_count >= line_period) begin
        group_count = 0;
      end
    end
    return aligned;
  endfunction

  function automatic bit next_valid();
    bit valid;
    if (valid_mode == 0) begin
      gearbox_phase += 425;
      valid = gearbox_phase >= 472;
      if (valid) begin
        gearbox_phase -= 472;
      end
    end else begin
      valid = invalid_run >= 2 || $urandom_range(9) != 0;
    end
    invalid_run = valid ? 0 : invalid_run + 1;
    return valid;
  endfunction

  // received word = line bits 80n to 80n+79, where the line starts with line_offset filler bits
  task automatic drive_line();
    logic [79:0]  aligned;
    logic [159:0] pair;
    if (line_on && next_valid()) begin
      aligned = next_aligned_word();
      pair = {aligned, previous_aligned} >> (WORD_BITS - line_offset);
      rx_data = pair[79:0];
      rx_valid = 1'b1;
      previous_aligned = aligned;
    end else begin
      rx_data = random_word();
      rx_valid = 1'b0;
    end
  endtask

  // write monitor
  logic [80:0] shadow [128];
  bit          tracking = 1'b0;
  bit          check_data = 1'b1;
  longint      write_word = 0;
  longint      first_beat_word = -1;
  longint      lock_marker_word = -1;
  int          last_write_address = 0;
  int          writes = 0;
  int          beats = 0;
  bit          locked_before = 1'b0;
  int          lock_cycle = 0;
  int          reset_cycle = 0;

  task automatic monitor_writes();
    logic [80:0] data;
    int          address;
    bit          found;

    if (locked && !locked_before) begin
      lock_cycle = cycle;
      lock_marker_word = last_marker_word;
      first_beat_word = -1;
      tracking = 1'b0;
      if (lane_code != 4'(line_code)) begin
        fail($sformatf("lane code %0d, expected %0d", lane_code, line_code));
      end
    end
    locked_before = locked;

    if (word_written !== u_deskew_lane.write_enable_q) begin
      fail("word_written differs from the write enable");
    end
    if (marker_beat !== (u_deskew_lane.write_enable_q && u_deskew_lane.write_data_q[80])) begin
      fail("marker_beat differs from the written marker flag");
    end
    if (!u_deskew_lane.write_enable_q) begin
      return;
    end

    data = u_deskew_lane.write_data_q;
    address = int'(u_deskew_lane.write_address_q);
    writes++;
    if (marker_beat) begin
      beats++;
    end

    // address rule
    if (data[80] && !u_deskew_lane.release_q) begin
      if (address != 0) begin
        fail($sformatf("marker word written at address %0d before release", address));
      end
    end else if (writes > 1 && address != (last_write_address + 1) % 128) begin
      fail($sformatf("write address %0d after %0d", address, last_write_address));
    end
    last_write_address = address;
    shadow[address] = data;

    if (!check_data) begin
      return;
    end

    // data and flag against the line
    if (!tracking) begin
      found = 1'b0;
      for (longint k = word_count - 1; k >= 0 && k >= word_count - 64; k--) begin
        if (aligned_ring[k % HISTORY] == data[79:0]) begin
          write_word = k;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail("first written word not found in the line");
        return;
      end
      tracking = 1'b1;
    end else begin
      write_word++;
    end

    if (data[79:0] !== aligned_ring[write_word % HISTORY]) begin
      fail($sformatf("written word %0d differs from the line", write_word));
    end
    if (data[80] !== marker_ring[write_word % HISTORY]) begin
      fail($sformatf("marker flag %0b on word %0d", data[80], write_word));
    end
    if (data[80] && first_beat_word < 0) begin
      first_beat_word = write_word;
      if (write_word != lock_marker_word + longint'(GROUP_WORDS * line_period)) begin
        fail($sformatf("first marker beat on word %0d, lock marker was word %0d",
                       write_word, lock_marker_word));
      end
    end
  endtask

  // read checker, entry i driven i + 1 cycles before the check
  bit          read_history [4];
  logic [80:0] expect_history [4];
  int          read_address = 0;
  int          fill = 0;
  bit          auto_read = 1'b0;
  int          reads_checked = 0;
  int          reads_at_release = 0;
  bit          first_read_marker = 1'b0;

  task automatic check_reads();
    if (dsk_valid !== read_history[3]) begin
      fail($sformatf("dsk_valid %b, expected %b", dsk_valid, read_history[3]));
    end else if (dsk_valid && {dsk_marker, dsk_data} !== expect_history[3]) begin
      fail($sformatf("dsk_data %h, expected %h", {dsk_marker, dsk_data}, expect_history[3]));
    end else if (dsk_valid) begin
      if (reads_checked == reads_at_release) begin
        first_read_marker = dsk_marker;
      end
      reads_checked++;
    end
  endtask

  task automatic shift_reads(bit read_now);
    for (int i = 3; i > 0; i--) begin
      read_history[i] = read_history[i-1];
      expect_history[i] = expect_history[i-1];
    end
    read_history[0] = read_now;
    expect_history[0] = shadow[read_address];
    if (read_now) begin
      read_address = (read_address + 1) % 128;
    end
  endtask

  // check at the falling edge, then drive the next inputs
  bit read_next = 1'b0;

  task automatic step();
    @(negedge clk);
    cycle++;
    if (rst_n) begin
      monitor_writes();
      check_reads();
      if (u_deskew_lane.write_enable_q && !(|bist_sel)) begin
        fill++;
      end
    end
    drive_line();
    read_next = auto_read && fill > READ_MARGIN;
    if (read_next) begin
      fill--;
    end
    dsk_read = read_next;
    shift_reads(read_next);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic start_line(int offset, int code, int period);
    rst_n = 1'b0;
    dsk_release = 1'b0;
    auto_read = 1'b0;
    line_on = 1'b0;
    marker_period = 16'(period);
    line_period = period;
    line_offset = offset;
    line_code = code;
    group_word = $urandom_range(GROUP_WORDS - 1);
    group_count = $urandom_range(period - 1);
    gearbox_phase = $urandom_range(471);
    corrupt_markers = 0;
    tracking = 1'b0;
    check_data = 1'b1;
    writes = 0;
    beats = 0;
    fill = 0;
    read_address = 0;
    run(40);
    rst_n = 1'b1;
    reset_cycle = cycle;
    line_on = 1'b1;
  endtask

  task automatic wait_lock(int limit, string label);
    int start;
    start = cycle;
    while (!locked && cycle - start < limit) begin
      step();
    end
    if (!locked) begin
      fail($sformatf("%s: no lock within %0d cycles", label, limit));
    end
  endtask

  // Each base offset is searched for one marker period, so lock takes at most WORD_BITS / OFFSETS
  // periods plus the pipeline.
  function automatic int lock_limit(int period);
    return (WORD_BITS / OFFSETS) * GROUP_WORDS * period * 472 / 425 + 40;
  endfunction

  function automatic int period_cycles(int period);
    return GROUP_WORDS * period * 472 / 425 + 10;
  endfunction

  // tests
  task automatic test_offset(int offset, int code);
    start_line(offset, code, 16);
    wait_lock(lock_limit(16), $sformatf("offset %0d", offset));
    run(3 * period_cycles(16));
    if (!locked) begin
      fail($sformatf("offset %0d: lock lost", offset));
    end
    if (beats < 2 || beats > 3) begin
      fail($sformatf("offset %0d: %0d marker beats in three periods", offset, beats));
    end
    $display("offset %2d code %2d: locked %0d cycles after reset, %0d writes, %0d marker beats",
             offset, code, lock_cycle - reset_cycle, writes, beats);
  endtask

  task automatic test_lock_loss();
    int sent;
    start_line(23, 5, 16);
    wait_lock(lock_limit(16), "lock loss setup");
    run(period_cycles(16));

    // two bad markers then a good one keep the lock
    corrupt_markers = 2;
    corrupted_sent = 0;
    while (corrupted_sent < 2 || good_ring[last_marker_word % HISTORY] == 1'b0) begin
      step();
      if (!locked) begin
        fail("lock lost after fewer than three bad markers");
        break;
      end
    end
    run(60);
    if (!locked) begin
      fail("lock lost after two bad markers and a good one");
    end

    // three bad markers in a row lose it
    corrupt_markers = 3;
    corrupted_sent = 0;
    while (locked && corrupted_sent < 3) begin
      step();
    end
    if (!locked) begin
      fail($sformatf("lock lost after %0d bad markers", corrupted_sent));
    end
    sent = cycle;
    while (locked && cycle - sent < 60) begin
      step();
    end
    if (locked) begin
      fail("still locked after three bad markers");
    end else begin
      $display("lock lost %0d cycles after the third bad marker entered", cycle - sent);
    end

    // and the next good marker locks again
    wait_lock(lock_limit(16), "relock after loss");
    run(2 * period_cycles(16));
    if (!locked) begin
      fail("relock lost");
    end
  endtask

  task automatic test_period_change();
    int beats_before;
    start_line(61, 11, 16);
    wait_lock(lock_limit(16), "period change setup");
    run(period_cycles(16));

    // the same value written again leaves the lock alone
    marker_period = 16'd16;
    beats_before = beats;
    run(3 * period_cycles(16));
    if (!locked || beats - beats_before < 2) begin
      fail($sformatf("same period written while locked: locked %b, %0d beats", locked,
                     beats - beats_before));
    end

    // a new register value returns the locked lane to a hunt with the new period
    check_data = 1'b0;
    line_period = 17;
    marker_period = 16'd17;
    run(8);
    if (locked) begin
      fail("still locked 8 cycles after a new marker period");
    end
    wait_lock(lock_limit(17), "relock with the new period");
    check_data = 1'b1;
    tracking = 1'b0;
    beats_before = beats;
    run(3 * period_cycles(17));
    if (!locked || beats - beats_before < 2) begin
      fail($sformatf("new period: locked %b, %0d beats", locked, beats - beats_before));
    end
    $display("period change: relocked with G = 17, %0d beats in three periods", beats - beats_before);
    marker_period = 16'd16;
  endtask

  task automatic test_deskew();
    int reads_before;
    int restarts;
    start_line(41, 9, 16);
    wait_lock(lock_limit(16), "deskew setup");
    valid_mode = 1;

    // before release the write address restarts at every marker word
    restarts = 0;
    repeat (3) begin
      while (!marker_beat) begin
        step();
      end
      restarts++;
      step();
    end

    // release just after a marker beat, then read behind the writes, twice
    for (int round = 0; round < 2; round++) begin
      while (!marker_beat) begin
        step();
      end
      run(20 + 30 * round);
      fill = last_write_address + 1;
      read_address = 0;
      dsk_release = 1'b1;
      step();
      auto_read = 1'b1;
      reads_before = reads_checked;
      reads_at_release = reads_checked;
      first_read_marker = 1'b0;
      run(4 * period_cycles(16));
      if (reads_checked - reads_before < 900) begin
        fail($sformatf("only %0d reads checked", reads_checked - reads_before));
      end
      if (!first_read_marker) begin
        fail("first read after release is not the marker word");
      end
      $display("deskew: %0d restarts seen, %0d reads checked at latency 4", restarts,
               reads_checked - reads_before);

      // a new release must read from address 0 again
      auto_read = 1'b0;
      run(2);
      dsk_release = 1'b0;
      run(10);
    end
    valid_mode = 0;
  endtask

  task automatic test_bist();
    logic [63:0] pattern;
    bit          expect_fault;
    int          written_during;
    start_line(79, 15, 16);
    wait_lock(lock_limit(16), "bist setup");
    expect_fault = $test$plusargs("sram_fault");

    // no functional write while the march owns the regfiles
    written_during = 0;
    bist_sel = 2'b11;
    for (int i = 0; i < 8; i++) begin
      pattern = (i % 2) ? '1 : '0;
      bist_wr_en = 2'b11;
      bist_addr = {7'(i), 7'(i)};
      bist_wdata = {pattern, pattern};
      step();
      written_during += int'(word_written);
    end
    bist_wr_en = 2'b00;
    for (int i = 0; i < 8; i++) begin
      pattern = (i % 2) ? '1 : '0;
      bist_rd_en = 2'b11;
      bist_addr = {7'(i), 7'(i)};
      step();
      written_during += int'(word_written);
      bist_rd_en = 2'b00;
      step();
      written_during += int'(word_written);
      if (bist_rdata[63:0] !== pattern) begin
        fail($sformatf("bist low read %0d: %h", i, bist_rdata[63:0]));
      end
      if (bist_rdata[127:64] !== (pattern | {63'd0, expect_fault})) begin
        fail($sformatf("bist high read %0d: %h", i, bist_rdata[127:64]));
      end
    end
    bist_sel = 2'b00;
    tracking = 1'b0;
    if (written_during != 0) begin
      fail($sformatf("%0d words written while bist_sel was set", written_during));
    end
    run(2 * period_cycles(16));
    if (expect_fault) begin
      $display("bist port: 8 writes and 8 reads through both wrappers, high regfile bit 0 stuck at 1");
    end else begin
      $display("bist port: 8 writes and 8 reads through both wrappers");
    end
  endtask

  initial begin
    #4000000;
    $fatal(1, "lane path test timed out");
  end

  localparam int TEST_OFFSETS [6] = '{0, 1, 41, 79, 37, 66};

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("lane path test, %0d offsets per cycle", OFFSETS);

    if ($test$plusargs("sram_fault")) begin
      test_bist();
    end else if ($test$plusargs("all_offsets")) begin
      for (int offset = 0; offset < WORD_BITS; offset++) begin
        test_offset(offset, offset % LANES);
      end
    end else begin
      foreach (TEST_OFFSETS[i]) begin
        test_offset(TEST_OFFSETS[i], (i * 7 + 3) % LANES);
      end
      test_lock_loss();
      test_period_change();
      test_deskew();
      test_bist();
    end

    if (errors != 0) begin
      $fatal(1, "lane path test failed with %0d errors", errors);
    end
    $display("PASS lane path test, %0d offsets per cycle, %0d cycles", OFFSETS, cycle);
    $finish;
  end

endmodule

module datapath_deskew_tb;
  import quenda_pkg::*;

  localparam int PERIOD = 16;
  localparam int MARKER_WORDS = GROUP_WORDS * PERIOD;
  localparam int RATE_VALID = 425;
  localparam int RATE_CYCLES = 472;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                capture_run;
  logic                banks_free;
  logic [LANES-1:0]    lane_locked;
  logic [4*LANES-1:0]  lane_code;
  logic [LANES-1:0]    word_written;
  logic [LANES-1:0]    marker_beat;
  logic                dsk_valid;
  logic [LANES-1:0]    dsk_marker;
  logic                dsk_release;
  logic                dsk_read;
  logic                beat_valid;
  logic                beat_start;
  logic [4*LANES-1:0]  lane_map;
  logic                released;
  logic                restart;
  logic [2:0]          status;
  logic                pipeline_empty;

  deskew_control u_deskew_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_run    (capture_run),
    .banks_free     (banks_free),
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

  // lane sources and tile model
  int          start_cycle [LANES];
  int          phase [LANES];
  int          word_number [LANES];
  bit          lane_lock_model [LANES];
  bit          lane_stall [LANES];
  bit          gaps_on;
  int          code_of [LANES];
  int          cycle;

  logic [32:0] buffer [LANES][DESKEW_DEPTH];
  int          write_address [LANES];
  int          read_address;
  logic        word_valid_pin [LANES];
  logic        marker_pin [LANES];

  logic [1:0]  release_line;
  logic [1:0]  read_line;
  logic        release_in;
  logic        read_in;
  logic        stage_valid [3];
  logic [32:0] stage_word [3][LANES];
  logic        return_valid [2];
  logic [32:0] return_word [2][LANES];
  bit          inject_misalignment;

  // lane words this cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic gearbox_valid;
      gearbox_valid = !gaps_on || (phase[lane] + RATE_VALID >= RATE_CYCLES);
      word_valid_pin[lane] = rst_n && cycle >= start_cycle[lane] && lane_lock_model[lane]
                           && !lane_stall[lane] && gearbox_valid;
      marker_pin[lane] = word_valid_pin[lane] && (word_number[lane] % MARKER_WORDS) == 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // release and read to the tile pins, then the tile input register
    release_line <= {release_line[0], dsk_release};
    read_line <= {read_line[0], dsk_read};
    release_in <= release_line[1];
    read_in <= read_line[1];

    // writes
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && cycle >= start_cycle[lane]) begin
        if (!gaps_on || phase[lane] + RATE_VALID >= RATE_CYCLES) begin
          word_number[lane] <= word_number[lane] + 1;
        end
        if (gaps_on) begin
          phase[lane] <= (phase[lane] + RATE_VALID) % RATE_CYCLES;
        end
      end
      if (word_valid_pin[lane]) begin
        if (marker_pin[lane] && !release_in) begin
          buffer[lane][0] <= {1'b1, 32'(word_number[lane])};
          write_address[lane] <= 1;
        end else begin
          buffer[lane][write_address[lane]] <= {marker_pin[lane], 32'(word_number[lane])};
          write_address[lane] <= (write_address[lane] + 1) % DESKEW_DEPTH;
        end
      end
      word_written[lane] <= word_valid_pin[lane];
      marker_beat[lane] <= marker_pin[lane];
    end

    // reads: macro, register beside it, tile output register, two top registers
    if (!release_in) begin
      read_address <= 0;
    end else if (read_in) begin
      read_address <= (read_address + 1) % DESKEW_DEPTH;
    end
    stage_valid[0] <= release_in && read_in;
    for (int lane = 0; lane < LANES; lane++) begin
      stage_word[0][lane] <= buffer[lane][read_address];
    end
    stage_valid[1] <= stage_valid[0];
    stage_word[1] <= stage_word[0];
    stage_valid[2] <= stage_valid[1];
    stage_word[2] <= stage_word[1];
    return_valid[0] <= stage_valid[2];
    return_word[0] <= stage_word[2];
    return_valid[1] <= return_valid[0];
    return_word[1] <= return_word[0];
    if (inject_misalignment && return_valid[0]) begin
      return_word[1][0][32] <= ~return_word[0][0][32];
      inject_misalignment <= 1'b0;
    end
  end

  always_comb begin
    dsk_valid = return_valid[1];
    for (int lane = 0; lane < LANES; lane++) begin
      dsk_marker[lane] = return_word[1][lane][32];
      lane_locked[lane] = lane_lock_model[lane];
      lane_code[4*lane +: 4] = 4'(code_of[lane]);
    end
  end

  // beat checks
  int          errors;
  int          releases;
  int          restarts;
  int          beats;
  int          next_word;
  bit          stream_open;
  int          first_flag_cycle;
  int          release_cycle;

  always @(negedge clk) begin
    if (rst_n) begin
      if (restart) begin
        restarts++;
        stream_open = 1'b0;
      end
      if (beat_valid) begin
        int word;
        word = int'(return_word[1][0][31:0]);
        if (beat_start) begin
          if (word % MARKER_WORDS != 0) begin
            $display("error: first beat is word %0d, not a marker word", word);
            errors++;
          end
          if (dsk_marker != '1) begin
            $display("error: first beat marker flags %h", dsk_marker);
            errors++;
          end
          next_word = word;
          stream_open = 1'b1;
        end else if (!stream_open) begin
          $display("error: beat without a start");
          errors++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(return_word[1][lane][31:0]) != next_word) begin
            $display("error: cycle %0d lane %0d word %0d, expected %0d", cycle, lane,
                     int'(return_word[1][lane][31:0]), next_word);
            errors++;
          end
        end
        next_word++;
        beats++;
      end
      if (dsk_release && !u_deskew_control.released_q) begin
        $display("error: dsk_release differs from the release state");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && (|marker_beat) && !u_deskew_control.window_open_q && !released) begin
      first_flag_cycle = cycle;
    end
    if (rst_n && released && !u_deskew_control.restart_q && release_cycle < 0) begin
      release_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_deskew_control.released_q && u_deskew_control.read_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_deskew_control.fill_q[lane] <= 9'(READ_MARGIN)) begin
          $display("error: read with lane %0d fill %0d", lane, u_deskew_control.fill_q[lane]);
          errors++;
        end
      end
    end
  end

  always @(posedge released) begin
    releases++;
  end

  // lane order and map check
  task automatic check_map();
    for (int logical = 0; logical < LANES; logical++) begin
      if (code_of[lane_map[4*logical +: 4]] != logical) begin
        $display("error: lane map entry %0d = %0d", logical, lane_map[4*logical +: 4]);
        errors++;
      end
    end
  endtask

  task automatic setup(int spread, bit gaps);
    int order [LANES];
    rst_n = 1'b0;
    capture_run = 1'b1;
    banks_free = 1'b1;
    gaps_on = gaps;
    inject_misalignment = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      code_of[lane] = order[lane];
      start_cycle[lane] = 40 + $urandom_range(spread);
      phase[lane] = $urandom_range(RATE_CYCLES - 1);
      word_number[lane] = 1;
      lane_lock_model[lane] = 1'b1;
      lane_stall[lane] = 1'b0;
      write_address[lane] = 0;
    end
    start_cycle[order[0]] = 40;
    start_cycle[order[1]] = 40 + spread;
    repeat (4) @(negedge clk);
    cycle = 0;
    releases = 0;
    restarts = 0;
    beats = 0;
    stream_open = 1'b0;
    release_cycle = -1;
    first_flag_cycle = -1;
    rst_n = 1'b1;
  endtask

  task automatic expect_count(string what, int got, int want);
    if (got != want) begin
      $display("error: %s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int beats_before;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // spread just inside the window, no gearbox gaps
    // At the full rate 127 words of skew exceed the buffer, so the release ends in an overflow.
    setup(RELEASE_WINDOW - 1, 1'b0);
    repeat (MARKER_WORDS + 200) @(negedge clk);
    expect_count("releases at spread 127", releases, 1);
    if (release_cycle - first_flag_cycle > RELEASE_WINDOW + 1) begin
      $display("error: release %0d cycles after the first flag", release_cycle - first_flag_cycle);
      errors++;
    end
    check_map();

    // spread just outside the window
    setup(RELEASE_WINDOW, 1'b0);
    repeat (4 * MARKER_WORDS) @(negedge clk);
    expect_count("releases at spread 128", releases, 0);
    expect_count("beats at spread 128", beats, 0);

    // the specification's skew with gearbox gaps
    setup(118, 1'b1);
    repeat (2 * MARKER_WORDS + 400) @(negedge clk);
    expect_count("releases at spread 118 with gaps", releases, 1);
    check_map();
    beats_before = beats;
    repeat (2000) @(negedge clk);
    expect_count("restarts in steady state", restarts, 0);
    if (beats - beats_before < 1800) begin
      $display("error: %0d beats in 2000 cycles", beats - beats_before);
      errors++;
    end

    // spread beyond the window with gaps
    setup(150, 1'b1);
    repeat (5 * MARKER_WORDS) @(negedge clk);
    expect_count("releases at spread 150", releases, 0);

    // lock loss, then relock and release again
    setup(100, 1'b1);
    repeat (2 * MARKER_WORDS) @(negedge clk);
    expect_count("releases before lock loss", releases, 1);
    lane_lock_model[5] = 1'b0;
    repeat (30) @(negedge clk);
    expect_count("restarts after lock loss", restarts, 1);
    if (released) begin
      $display("error: still released after lock loss");
      errors++;
    end
    lane_lock_model[5] = 1'b1;
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases after relock", releases, 2);
    expect_count("restarts after relock", restarts, 1);

    // overflow: one lane stops writing beyond the gearbox bound
    lane_stall[9] = 1'b1;
    repeat (200) @(negedge clk);
    expect_count("restarts after overflow", restarts, 2);
    lane_stall[9] = 1'b0;
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases after overflow", releases, 3);

    // marker flags of one beat differ
    inject_misalignment = 1'b1;
    repeat (30) @(negedge clk);
    expect_count("restarts after misalignment", restarts, 3);
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases after misalignment", releases, 4);

    // lane codes stop being a permutation
    code_of[3] = code_of[4];
    repeat (30) @(negedge clk);
    expect_count("restarts after a duplicate code", restarts, 4);
    repeat (2 * MARKER_WORDS) @(negedge clk);
    expect_count("releases with a duplicate code", releases, 4);
    setup(100, 1'b1);
    repeat (2 * MARKER_WORDS) @(negedge clk);
    expect_count("releases after the codes are fixed", releases, 1);

    // capture stops
    capture_run = 1'b0;
    repeat (30) @(negedge clk);
    expect_count("restarts after capture stops", restarts, 1);
    if (!pipeline_empty) begin
      $display("error: pipeline not empty after capture stopped");
      errors++;
    end
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases while capture is stopped", releases, 1);
    capture_run = 1'b1;
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases after capture resumes", releases, 2);
    check_map();

    // a bank still draining holds the release after a restart
    capture_run = 1'b0;
    banks_free = 1'b0;
    repeat (30) @(negedge clk);
    capture_run = 1'b1;
    repeat (3 * MARKER_WORDS) @(negedge clk);
    expect_count("releases while a bank drains", releases, 2);
    banks_free = 1'b1;
    repeat (2 * MARKER_WORDS) @(negedge clk);
    expect_count("releases once every bank is free", releases, 3);

    if (errors != 0) begin
      $fatal(1, "deskew control: %0d errors", errors);
    end
    $display("deskew control: pass");
    $finish;
  end

endmodule

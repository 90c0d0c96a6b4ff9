module quenda_tb;

  import quenda_pkg::*;
  import bench_report_pkg::*;
  import line_generator_pkg::*;
  import capture_scoreboard_pkg::*;
  import capture_writer_pkg::*;

  localparam int MODEL_CYCLES = 16384;
  localparam int MODEL_BLOCKS = 65536;

  // design ports. the clock and the reset pin start defined, so that a gate simulation from
  // random register values sees no edge and no release before the bench drives them
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES*WORD_BITS-1:0] rx_data;
  logic [LANES-1:0] rx_valid;
  logic [TILES*ENTRY_BITS-1:0] drain_data;
  logic [TILES-1:0] drain_valid;
  logic [TILES-1:0] credit_valid;
  logic [TILES*64-1:0] credit_data;
  logic [TILES-1:0] status_valid;
  logic [TILES*64-1:0] status_data;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  quenda_pcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .status_valid(status_valid),
    .status_data(status_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // bench state
  real period_ns;
  string test;
  int seed;
  longint cycle;
  longint cycle_limit;
  bit setup_done = 0;
  bit judge;
  bit line_enabled;
  bit bist_pin;
  bit model_mode;
  int last_served;
  int entries_since_reset;
  int port_entries [TILES];
  longint last_drain_cycle;
  longint port_last_cycle [TILES];
  int drain_bursts;
  longint done_rise_cycle;
  bit done_level;
  event tick;

  // port 0 entries while its bank switches are watched
  bit switch_watch;
  longint switch_cycle [$];
  int switch_index [$];

  line_generator line;
  capture_scoreboard board;
  capture_writer writer [TILES];

  // model vectors
  logic [1295:0] model_lanes [MODEL_CYCLES];
  logic [267:0] model_blocks [MODEL_BLOCKS];
  int model_cycle;
  int model_cycle_count;
  int model_block_count;
  int model_first_line;
  int model_checked;
  int model_firsts;
  int model_highest;
  int model_index_of [logic [63:0]];
  logic [267:0] model_first_content;

  // the design's own assertions judge state that only a reset defines, so they wait for the
  // first release of the reset pin
  initial $assertoff;

  // clock
  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // a stopped clock ends the run too
  initial begin
    wait (setup_done);
    #(period_ns * 35000.0);
    $display("BENCH FAIL watchdog: run %s still going after 35,000 periods", test);
    $finish;
  end

  // drive at the falling edge, sample what the rising edge produced
  initial begin
    logic [LANES*WORD_BITS-1:0] lane_data;
    logic [LANES-1:0] lane_valid;
    bit word_valid;
    logic [63:0] word;

    wait (setup_done);
    forever begin
      @(negedge clk);
      cycle++;
      current_cycle = cycle;
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog: run %s did not finish within %0d cycles", test, cycle_limit);
        $finish;
      end

      if (judge && $isunknown({drain_valid, status_valid, bist_done, bist_fail}))
        report_error($sformatf("control output unknown: drain_valid %b status_valid %b done %b fail %b",
                               drain_valid, status_valid, bist_done, bist_fail));

      if (bist_done === 1'b1 && !done_level)
        done_rise_cycle = cycle;
      done_level = bist_done === 1'b1;

      for (int port = 0; port < TILES; port++) begin
        if (status_valid[port] === 1'b1)
          writer[port].status_packet(status_data[64*port +: 64]);
        if (drain_valid[port] === 1'b1 && writer[port].drain_entry()) begin
          entries_since_reset++;
          port_entries[port]++;
          last_drain_cycle = cycle;
          if (cycle > port_last_cycle[port] + 8)
            drain_bursts++;
          port_last_cycle[port] = cycle;
          if (model_mode)
            model_entry(port, drain_data[ENTRY_BITS*port +: ENTRY_BITS]);
          else
            board.add_entry(port, drain_data[ENTRY_BITS*port +: ENTRY_BITS]);
          if (switch_watch && port == 0) begin
            switch_cycle.push_back(cycle);
            switch_index.push_back(board.added_index);
          end
        end
      end

      if (model_mode) begin
        if (line_enabled && model_cycle < model_cycle_count) begin
          for (int lane = 0; lane < LANES; lane++) begin
            rx_data[80*lane +: 80] = model_lanes[model_cycle][81*lane +: 80];
            rx_valid[lane] = model_lanes[model_cycle][81*lane+80];
          end
          model_cycle++;
        end else begin
          rx_valid = '0;
        end
      end else if (line_enabled) begin
        line.step(lane_data, lane_valid);
        rx_data = lane_data;
        rx_valid = lane_valid;
      end else begin
        rx_valid = '0;
      end

      for (int port = 0; port < TILES; port++) begin
        writer[port].cycle(word_valid, word);
        credit_valid[port] = word_valid;
        credit_data[64*port +: 64] = word;
      end
      bist_start = bist_pin;
      -> tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // reset pin

  task automatic assert_reset(real phase);
    #(period_ns * phase);
    rst_n = 1'b0;
    for (int port = 0; port < TILES; port++)
      writer[port].reset_asserted();
    board.close_epochs();
  endtask

  task automatic release_reset(real phase);
    #(period_ns * phase);
    rst_n = 1'b1;
    $asserton;
    judge = 1;
    entries_since_reset = 0;
    for (int port = 0; port < TILES; port++) begin
      writer[port].reset_released();
      port_entries[port] = 0;
    end
    last_served = -1;
  endtask

  task automatic wait_reset_status();
    int counts [TILES];
    for (int port = 0; port < TILES; port++)
      counts[port] = writer[port].reset_status_count;
    for (int wait_cycle = 0; wait_cycle < 80; wait_cycle++) begin
      bit all;
      all = 1;
      for (int port = 0; port < TILES; port++)
        if (writer[port].reset_status_expected && !writer[port].hold_initial)
          all = 0;
      if (all)
        break;
      @(tick);
    end
    for (int port = 0; port < TILES; port++)
      if (writer[port].reset_status_expected)
        report_error($sformatf("port %0d sent no reset status packet within 80 cycles of reset",
                               port));
  endtask

  // configuration packets

  task automatic access(int port, logic [3:0] opcode, logic [3:0] target, logic [7:0] address,
                        logic [31:0] data, output logic [63:0] status);
    longint limit;
    writer[port].send_request(opcode, target, address, data);
    limit = cycle + 400;
    while (!writer[port].response_ready) begin
      @(tick);
      if (cycle > limit) begin
        report_error($sformatf("port %0d no status for request op %h target %h address %h", port,
                               opcode, target, address));
        status = '1;
        return;
      end
    end
    writer[port].response_ready = 0;
    status = writer[port].response;
    last_served = port;
  endtask

  task automatic read_register(int target, logic [7:0] address, output logic [31:0] value);
    logic [63:0] status;
    access(0, OPCODE_READ, 4'(target), address, 32'h0, status);
    if (status[51:48] != 4'h0)
      report_error($sformatf("read target %0d address %h: error status", target, address));
    value = status[31:0];
  endtask

  task automatic write_register(int target, logic [7:0] address, logic [31:0] value);
    logic [63:0] status;
    access(0, OPCODE_WRITE, 4'(target), address, value, status);
    if (status[51:48] != 4'h0)
      report_error($sformatf("write target %0d address %h value %h: error status", target,
                             address, value));
  endtask

  task automatic expect_error_status(int port, logic [3:0] opcode, logic [3:0] target,
                                     logic [7:0] address, logic [31:0] data, string what);
    logic [63:0] status;
    access(port, opcode, target, address, data, status);
    if (status[51:48] != 4'h1)
      report_error($sformatf("%s: status %h, expected an error", what, status));
  endtask

  task automatic expect_register(int target, logic [7:0] address, logic [31:0] mask,
                                 logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(target, address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register %0d/%h reads %h, expected %h (mask %h)", what, target,
                             address, value, expected, mask));
  endtask

  // bring-up and capture control

  task automatic start_up(int reset_cycles);
    wait_cycles(reset_cycles);
    release_reset(0.3);
    wait_reset_status();
    write_register(15, REG_MARKER_PERIOD, 32'(line.marker_period));
    note("marker period written");
  endtask

  task automatic wait_release(int timeout, output longint release_cycle);
    logic [31:0] value;
    longint limit;
    limit = cycle + timeout;
    release_cycle = -1;
    while (cycle < limit) begin
      read_register(15, REG_LOCK_STATUS, value);
      if (value[16]) begin
        release_cycle = cycle;
        note($sformatf("released, lock status %h", value));
        return;
      end
      wait_cycles(24);
    end
    read_register(15, REG_LOCK_STATUS, value);
    report_error($sformatf("no deskew release within %0d cycles, lock status %h", timeout, value));
  endtask

  task automatic wait_idle(int timeout);
    logic [31:0] value;
    longint limit;
    limit = cycle + timeout;
    while (cycle < limit) begin
      read_register(15, REG_LOCK_STATUS, value);
      if (value[17]) begin
        wait_cycles(16);
        return;
      end
      wait_cycles(16);
    end
    report_error($sformatf("capture not idle within %0d cycles, lock status %h", timeout, value));
  endtask

  task automatic stop_and_drain();
    write_register(15, REG_CONTROL, 32'h0);
    wait_idle(4000);
  endtask

  // every entry written to the banks since reset has left on the drain ports
  task automatic check_counts();
    logic [31:0] value;
    read_register(15, REG_BLOCK_COUNT, value);
    if (value != 32'(entries_since_reset))
      report_error($sformatf("BLOCK_COUNT %0d, drained entries %0d", value, entries_since_reset));
    for (int port = 0; port < TILES; port++) begin
      read_register(port, REG_TILE_DRAINED, value);
      if (value != 32'(port_entries[port]))
        report_error($sformatf("tile %0d DRAINED %0d, entries seen on its port %0d", port, value,
                               port_entries[port]));
    end
  endtask

  // every writer idle, then each tile's CREDIT equals what its writer counts
  task automatic check_credits();
    longint limit;
    bit busy;
    limit = cycle + 3000;
    busy = 1;
    while (busy && cycle < limit) begin
      busy = 0;
      for (int port = 0; port < TILES; port++)
        if (writer[port].held > 0 || writer[port].freed > 0 || writer[port].raw_words.size() > 0)
          busy = 1;
      @(tick);
    end
    wait_cycles(40);
    for (int port = 0; port < TILES; port++)
      expect_register(port, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(writer[port].credit),
                      $sformatf("tile %0d CREDIT against its writer", port));
  endtask

  // Lanes lock on the first marker they send after a cycle. Lock status is polled, and a lane
  // still unlocked 60 cycles after that marker has missed it.
  task automatic check_first_lock(longint from_cycle, string what);
    logic [31:0] value;
    logic [LANES-1:0] reported;
    longint limit;
    longint asked;
    limit = cycle + 1000;
    reported = '0;
    value = '0;
    while (value[15:0] != 16'hFFFF && cycle < limit) begin
      asked = cycle;
      read_register(15, REG_LOCK_STATUS, value);
      for (int lane = 0; lane < LANES; lane++) begin
        longint marker_at;
        marker_at = line.first_marker_after(lane, from_cycle);
        if (!value[lane] && !reported[lane] && marker_at >= 0 && asked > marker_at + 60) begin
          report_error($sformatf("%s: lane %0d not locked %0d cycles after its marker of cycle %0d",
                                 what, lane, asked - marker_at, marker_at));
          reported[lane] = 1;
        end
      end
    end
    if (value[15:0] != 16'hFFFF)
      report_error($sformatf("%s: lock status %h after 1,000 cycles", what, value));
  endtask

  // corrupt the CM0..CM2 bytes of the same next markers on every lane
  task automatic corrupt_next_markers(int count, output int first_marker);
    int lowest;
    int highest;
    do begin
      @(tick);
      lowest = line.markers_sent[0];
      highest = line.markers_sent[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (line.markers_sent[lane] < lowest)
          lowest = line.markers_sent[lane];
        if (line.markers_sent[lane] > highest)
          highest = line.markers_sent[lane];
      end
    end while (lowest != highest);
    for (int lane = 0; lane < LANES; lane++)
      line.corrupt_count[lane] = count;
    first_marker = lowest + 1;
  endtask

  // every lane has sent a given marker, plus some cycles
  task automatic wait_marker_sent(int number, int extra);
    bit all;
    do begin
      @(tick);
      all = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (line.markers_sent[lane] < number)
          all = 0;
    end while (!all);
    wait_cycles(extra);
  endtask

  task automatic check_capture(int allowed_missing);
    int missing;
    missing = board.missing_blocks(1);
    note($sformatf("%0d entries, %0d first-after-start, %0d with transcoding error, %0d missing",
                   board.entries, board.first_entries, board.error_entries, missing));
    if (missing > allowed_missing)
      report_error($sformatf("%0d blocks lost, %0d allowed", missing, allowed_missing));
    if (board.first_entries != board.epoch_base.size())
      report_error($sformatf("%0d first-after-start entries for %0d starts", board.first_entries,
                             board.epoch_base.size()));
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    longint release_cycle;
    longint first_cycle;
    longint last_cycle;
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] drops;
    int rate;

    line.randomize_lanes(60);
    for (int lane = 0; lane < LANES; lane++)
      line.pattern[lane] = lane % 2 == 0 ? PATTERN_STEADY : PATTERN_RANDOM;
    line.invalid_permille = 2;
    start_up(40);
    wait_release(1500, release_cycle);

    // steady state over five marker periods
    wait_cycles(300);
    first_cycle = cycle;
    read_register(15, REG_BLOCK_COUNT, first_count);
    wait_cycles(1510 - (cycle - first_cycle));
    last_cycle = cycle;
    read_register(15, REG_BLOCK_COUNT, last_count);
    rate = int'((longint'(last_count - first_count) * 1000) / (last_cycle - first_cycle));

    stop_and_drain();
    read_register(15, REG_DROP_COUNT, drops);
    if (drops != 0)
      report_error($sformatf("%0d blocks dropped at line rate", drops));
    if (rate < 4200)
      report_error($sformatf("%0d blocks per 1,000 cycles, line rate at G = 16 is 4,211", rate));
    check_counts();
    check_credits();
    check_capture(0);
    $display("FIGURE blocks_per_kcycle %0d", rate);
    $display("FIGURE blocks_dropped %0d", drops);
    $display("FIGURE cycles %0d", cycle);

    // within the workload run, since the specification's limits allow 12 bench runs
    check_short_idle_timeouts();
  endtask

  task automatic run_offsets();
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] map_low;
    logic [31:0] map_high;

    for (int round = 0; round < 5; round++) begin
      line.randomize_lanes(30);
      if (round == 1)
        for (int lane = 0; lane < LANES; lane++)
          line.source_lane[lane] = LANES - 1 - lane;
      // half the lanes leave an invalid cycle right after each marker's first word
      for (int lane = 0; lane < LANES; lane++) begin
        line.bit_offset[lane] = 16 * round + lane;
        line.started[lane] = 0;
        line.gap_after_marker[lane] = (lane + round) % 2 == 0;
        line.pattern[lane] = line.gap_after_marker[lane] ? PATTERN_EARLY : PATTERN_SWING;
      end
      if (round == 0)
        start_up(40);
      else begin
        assert_reset(0.5);
        wait_cycles(40);
        start_up(0);
      end
      check_first_lock(cycle + 10, $sformatf("round %0d", round));
      wait_release(1500, release_cycle);

      // lane codes and lane map
      read_register(15, REG_LOCK_STATUS, value);
      if (value[15:0] != 16'hFFFF)
        report_error($sformatf("round %0d lock status %h", round, value));
      read_register(15, REG_LANE_MAP_LOW, map_low);
      read_register(15, REG_LANE_MAP_HIGH, map_high);
      for (int logical = 0; logical < LANES; logical++) begin
        int physical;
        physical = logical < 8 ? int'(map_low[4*logical +: 4]) : int'(map_high[4*(logical-8) +: 4]);
        if (line.source_lane[physical] != logical)
          report_error($sformatf("round %0d lane map: logical %0d on physical %0d, sent on %0d",
                                 round, logical, physical, line.physical_of_logical(logical)));
      end
      for (int tile = 0; tile < TILES; tile++) begin
        logic [31:0] lanes;
        logic [31:0] expected;
        read_register(tile, REG_TILE_LANES, lanes);
        expected = {16'h0, 4'(line.source_lane[2*tile+1]), 3'b0, 1'b1, 4'(line.source_lane[2*tile]), 3'b0, 1'b1};
        if (lanes != expected)
          report_error($sformatf("round %0d tile %0d LANES %h, expected %h", round, tile, lanes,
                                 expected));
      end

      wait_cycles(200);
      stop_and_drain();
      check_counts();
    end
    check_capture(0);
  endtask

  task automatic run_skew();
    longint release_cycle;
    longint marker_seen;
    logic [31:0] value;
    int early;
    int late;
    int reset_wait;

    // lane 3 earliest, lane 12 latest by 118 cycles and 79 bits
    line.randomize_lanes(118);
    early = 3;
    late = 12;
    for (int lane = 0; lane < LANES; lane++) begin
      line.pattern[lane] = PATTERN_SWING;
      line.start_delay[lane] = 75 + line.start_delay[lane] * 35 / 118;
    end
    line.start_delay[early] = 0;
    line.bit_offset[early] = 0;
    line.pattern[early] = PATTERN_EARLY;
    line.start_delay[late] = 118;
    line.bit_offset[late] = 79;
    line.pattern[late] = PATTERN_LATE;
    if (!$value$plusargs("reset_wait=%d", reset_wait))
      reset_wait = 45;

    // release reset between the early lane's marker and the others', early enough that the
    // marker period is written before any lane locks
    marker_seen = line.markers_sent[early];
    while (line.markers_sent[early] == marker_seen || cycle < 40)
      @(tick);
    wait_cycles(reset_wait);
    note($sformatf("reset released %0d cycles after lane %0d sent its marker",
                   cycle - line.marker_cycle[early], early));
    start_up(0);

    // the other lanes lock on this marker, the early lane only on the next
    while (cycle < line.marker_cycle[early] + 302 - 60)
      @(tick);
    read_register(15, REG_LOCK_STATUS, value);
    if (value[early] || value[15:0] != (16'hFFFF & ~(16'h1 << early)))
      report_error($sformatf("lock status %h before the early lane's next marker", value));

    wait_release(2500, release_cycle);
    wait_cycles(700);
    read_register(15, REG_RESTART_COUNT, value);
    if (value != 0)
      report_error($sformatf("RESTART_COUNT %0d at 80 ns skew within the bound", value));

    // one bad marker, then two in a row, on every lane: lock and release hold
    for (int count = 1; count <= 2; count++) begin
      int first_bad;
      corrupt_next_markers(count, first_bad);
      note($sformatf("markers %0d to %0d bad on every lane", first_bad, first_bad + count - 1));
      wait_marker_sent(first_bad + count - 1, 100);
      expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF,
                      $sformatf("lock after %0d bad markers in a row", count));
      expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, 32'h0,
                      $sformatf("restart after %0d bad markers in a row", count));
      wait_marker_sent(first_bad + count, 100);
    end

    // the third bad marker in a row loses lock on every lane until the next marker
    begin
      int first_bad;
      corrupt_next_markers(3, first_bad);
      note($sformatf("markers %0d to %0d bad on every lane", first_bad, first_bad + 2));
      wait_marker_sent(first_bad, 100);
      expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF, "lock after one of three bad markers");
      wait_marker_sent(first_bad + 1, 100);
      expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF, "lock after two of three bad markers");
      wait_marker_sent(first_bad + 2, 40);
      expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h0, "lock after three bad markers in a row");
      read_register(15, REG_RESTART_COUNT, value);
      if (value == 0)
        report_error("RESTART_COUNT 0 after three bad markers in a row");
      wait_release(1500, release_cycle);
      wait_cycles(300);
    end
    stop_and_drain();
    check_counts();
    check_capture(0);

    check_marker_errors();
    check_late_period(early);
  endtask

  task automatic run_lockloss();
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] restarts;
    logic [63:0] status;
    int late;
    int duplicate;

    // duplicate lane codes: no release
    line.randomize_lanes(40);
    duplicate = line.source_lane[5];
    line.source_lane[5] = line.source_lane[9];
    start_up(40);
    wait_cycles(800);
    read_register(15, REG_LOCK_STATUS, value);
    if (value[15:0] != 16'hFFFF || value[16])
      report_error($sformatf("duplicate lane codes: lock status %h, expected all locked, not released",
                             value));
    read_register(2, REG_TILE_LANES, value);
    if (value[15:12] != 4'(line.source_lane[5]))
      report_error($sformatf("duplicate lane codes: tile 2 LANES %h", value));
    if (board.entries != 0)
      report_error("entries captured with duplicate lane codes");

    // a new line order after a reset, the latest lane loses lock later
    line.source_lane[5] = duplicate;
    late = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (line.start_delay[lane] > line.start_delay[late])
        late = lane;
    assert_reset(0.2);
    wait_cycles(40);
    start_up(0);
    wait_release(1500, release_cycle);
    wait_cycles(200);

    // the period already held, written while locked, changes nothing
    write_register(15, REG_MARKER_PERIOD, 32'd16);
    expect_register(15, REG_MARKER_PERIOD, 32'hFFFF, 32'd16, "MARKER_PERIOD written while locked");
    wait_cycles(700);
    expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, 0, "restart after MARKER_PERIOD write");
    expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF, "lock after MARKER_PERIOD write");

    // bad markers on the latest lane
    note($sformatf("lane %0d sends bad markers", late));
    line.corrupt_markers[late] = 1;
    value = 32'hFFFF;
    for (int poll = 0; poll < 60 && value[late]; poll++) begin
      wait_cycles(32);
      read_register(15, REG_LOCK_STATUS, value);
    end
    if (value[late])
      report_error($sformatf("lane %0d still locked after bad markers, lock status %h", late, value));
    if (value[16])
      report_error($sformatf("still released after lane %0d lost lock", late));
    read_register(15, REG_RESTART_COUNT, value);
    if (value == 0)
      report_error("RESTART_COUNT 0 after lock loss");
    line.corrupt_markers[late] = 0;
    wait_release(2000, release_cycle);
    wait_cycles(400);
    stop_and_drain();
    check_counts();
    check_capture(0);

    // bad markers on every lane force a new hunt, then the line changes its period to 20 and the
    // host writes it while the lanes hunt
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(1500, release_cycle);
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++)
      line.corrupt_markers[lane] = 1;
    value = 32'hFFFF;
    for (int poll = 0; poll < 60 && value[15:0] != 0; poll++) begin
      wait_cycles(32);
      read_register(15, REG_LOCK_STATUS, value);
    end
    if (value[15:0] != 0)
      report_error($sformatf("lanes still locked after bad markers on every lane, lock status %h",
                             value));
    line.marker_period = 20;
    write_register(15, REG_MARKER_PERIOD, 32'd20);
    for (int lane = 0; lane < LANES; lane++)
      line.corrupt_markers[lane] = 0;
    wait_release(2500, release_cycle);
    read_register(15, REG_RESTART_COUNT, restarts);
    wait_cycles(1600);
    expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, restarts,
                    "restart with markers every 20 groups");
    expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF,
                    "lock with markers every 20 groups");
    stop_and_drain();
    check_counts();
    check_capture(0);

    // the held period written in the first cycles after a release changes nothing either
    write_register(15, REG_CONTROL, 32'h1);
    value = 32'h0;
    while (!value[16] && cycle < release_cycle + 3000)
      read_register(15, REG_LOCK_STATUS, value);
    note($sformatf("released, lock status %h", value));
    write_register(15, REG_MARKER_PERIOD, 32'd20);
    note("MARKER_PERIOD 20 written");
    read_register(15, REG_RESTART_COUNT, restarts);
    wait_cycles(1200);
    expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, restarts,
                    "restart after MARKER_PERIOD 20 right after release");
    stop_and_drain();
    check_counts();
    check_capture(0);
  endtask

  // Cycles at port 0 from the handover to the bank's first entry when the drain engine is idle,
  // from the drained report to the bank's last entry, and from the credit word to that entry.
  // A bank takes about 285 cycles to fill at one block per beat.
  localparam int SWITCH_FIRST_READ = 17;
  localparam int SWITCH_REPORT = 3;
  localparam int SWITCH_CREDIT = 13;
  localparam int SWITCH_FILL = 285;

  // entry number of port 0 since reset, counting from 0
  task automatic wait_port0_entry(int number, output bit arrived);
    longint limit;
    limit = cycle + 2000;
    while (port_entries[0] <= number && cycle < limit)
      @(tick);
    arrived = port_entries[0] > number;
    if (!arrived)
      report_error($sformatf("port 0 entry %0d not out within 2,000 cycles", number));
  endtask

  function automatic longint switch_entry_cycle(int number, int first);
    return switch_cycle[number - first];
  endfunction

  // cycles at port 0 from the last entry of the bank before to the first entry of a bank
  function automatic int switch_gap(int bank, int first);
    return int'(switch_entry_cycle(BANK_DEPTH * bank, first)
                - switch_entry_cycle(BANK_DEPTH * bank - 1, first));
  endfunction

  // Tile 0 takes the first block of every beat while every other tile holds two full banks
  // without credit. Its writer holds back the last entry of each bank and frees it for the
  // expected handover of the bank that fills. A drained report that reaches the scheduler by the
  // handover of the tile's other bank at the latest must let the tile take the very next beat.
  // The report's cycle follows from the bank's last entry at the port, and the handover's from
  // the first entry of the handed-over bank, which the idle drain engine reads at once.
  task automatic check_bank_switches(int switches);
    int first;
    int first_bank;
    int granted;
    int capacity;
    int fill [2];
    int amount;
    int coincidences;
    int checked;
    bit arrived;

    capacity = writer[0].capacity;
    writer[0].capacity = 1 << 20;
    writer[0].hold_returns = 1;
    first = port_entries[0];
    first_bank = first / BANK_DEPTH;
    switch_cycle.delete();
    switch_index.delete();
    switch_watch = 1;

    // every bank of tile 0 since the capture start went out full, so bank k holds entries
    // 256k to 256k + 255; the draining bank goes out whole and the next one but its last entry
    granted = port_entries[0] + writer[0].credit;
    amount = BANK_DEPTH * (first_bank + 2) - 1 - granted;
    writer[0].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'(amount)});
    writer[0].credit += amount;
    granted += amount;

    fill = '{SWITCH_FILL, SWITCH_FILL};
    for (int held = first_bank + 1; held <= first_bank + switches; held++) begin
      longint fill_start;
      longint release_at;

      // the next bank fills from the later of the held bank's handover and the report before it
      wait_port0_entry(BANK_DEPTH * held, arrived);
      if (!arrived)
        break;
      if (switch_gap(held, first) >= SWITCH_FIRST_READ - SWITCH_REPORT)
        fill_start = switch_entry_cycle(BANK_DEPTH * held, first) - SWITCH_FIRST_READ;
      else
        fill_start = switch_entry_cycle(BANK_DEPTH * held - 1, first) - SWITCH_REPORT;

      // the held bank's last read, timed for a report in the cycle of the next handover
      release_at = fill_start + fill[held % 2] + SWITCH_REPORT - SWITCH_CREDIT;
      while (cycle < release_at)
        @(tick);
      writer[0].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'(BANK_DEPTH)});
      writer[0].credit += BANK_DEPTH;
      granted += BANK_DEPTH;

      // fill time of this parity, from a handover that found the drain engine idle
      wait_port0_entry(BANK_DEPTH * (held + 1), arrived);
      if (!arrived)
        break;
      if (switch_gap(held + 1, first) >= SWITCH_FIRST_READ - SWITCH_REPORT)
        fill[held % 2] = int'(switch_entry_cycle(BANK_DEPTH * (held + 1), first)
                              - SWITCH_FIRST_READ - fill_start);
    end

    // every granted entry out, then the writer as it was, its returns still held
    wait_port0_entry(granted - 1, arrived);
    wait_cycles(20);
    switch_watch = 0;
    writer[0].capacity = capacity;
    writer[0].freed = capacity - writer[0].held - writer[0].credit;

    // within a bank filled while it was alone, the tile takes the first block of every beat
    for (int number = BANK_DEPTH * (first_bank + 2); number < first + switch_cycle.size();
         number++) begin
      int previous;
      int expected;
      if (number % BANK_DEPTH == 0)
        continue;
      previous = switch_index[number - 1 - first];
      expected = previous < 0 ? -1 : line.next_beat_start(previous);
      if (switch_index[number - first] != expected || expected < 0) begin
        report_error($sformatf("tile 0 entry %0d is block %0d after block %0d, expected %0d",
                               number, switch_index[number - first], previous, expected));
        break;
      end
    end

    // a report by the handover lets the refilled bank take the next beat
    coincidences = 0;
    checked = 0;
    for (int held = first_bank + 1; BANK_DEPTH * (held + 2) < first + switch_cycle.size();
         held++) begin
      int early;
      int last_filled;
      int expected;
      early = switch_gap(held + 1, first) - (SWITCH_FIRST_READ - SWITCH_REPORT);
      if (early < 0)
        continue;
      checked++;
      if (early == 0)
        coincidences++;
      last_filled = switch_index[BANK_DEPTH * (held + 2) - 1 - first];
      expected = last_filled < 0 ? -1 : line.next_beat_start(last_filled);
      if (switch_index[BANK_DEPTH * (held + 2) - first] != expected || expected < 0)
        report_error($sformatf("tile 0 bank %0d starts with block %0d after block %0d, expected %0d, with the report %0d cycles before the handover",
                               held + 2, switch_index[BANK_DEPTH * (held + 2) - first],
                               last_filled, expected, early));
    end
    note($sformatf("%0d bank switches of tile 0 checked, %0d with the report in the handover cycle",
                   checked, coincidences));
    if (coincidences == 0)
      report_error("no drained report of tile 0 reached the scheduler in the cycle of a handover");
  endtask

  task automatic run_credits();
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int missing;
    int port_again;
    int counter_before;

    line.randomize_lanes(40);
    for (int port = 0; port < TILES; port++)
      writer[port].capacity = 200;

    // returns and requests before the initial credit are ignored
    writer[3].hold_initial = 1;
    wait_cycles(40);
    release_reset(0.4);
    writer[3].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd500});
    writer[3].raw_words.push_back({WORD_REQUEST, OPCODE_READ, TARGET_TOP, 4'h0, REG_ID, 8'h0, 32'h0});
    wait_reset_status();
    wait_cycles(10);
    writer[3].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd700});
    writer[3].raw_words.push_back({WORD_REQUEST, OPCODE_READ, TARGET_TOP, 4'h0, REG_ID, 8'h0, 32'h0});
    wait_cycles(20);
    write_register(15, REG_MARKER_PERIOD, 32'(line.marker_period));
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h0, "credit before the initial credit");
    writer[3].hold_initial = 0;
    wait_cycles(10);
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h100C8, "initial credit of 200");

    // a large credit, then a return that saturates the counter
    writer[3].raw_words.push_back({WORD_INITIAL_CREDIT, 44'h0, 16'hF0A5});
    wait_cycles(8);
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h1F0A5, "initial credit of F0A5");
    writer[3].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'h0F6A});
    wait_cycles(8);
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h1FFFF, "credit return beyond FFFF");

    // a second initial credit loads
    writer[3].raw_words.push_back({WORD_INITIAL_CREDIT, 44'h0, 16'd150});
    writer[3].credit = 150;
    wait_cycles(8);
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h10096, "initial credit loads, not adds");
    writer[3].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd50});
    writer[3].credit = 200;
    wait_cycles(8);
    expect_register(3, REG_TILE_CREDIT, 32'h1FFFF, 32'h100C8, "credit return adds");

    // writers stop returning credits: drops only once both banks of a tile are full
    wait_release(1500, release_cycle);
    for (int port = 0; port < TILES; port++)
      writer[port].hold_returns = 1;
    wait_cycles(int'(release_cycle + 850 - cycle));
    read_register(15, REG_DROP_COUNT, value);
    if (value != 0)
      report_error($sformatf("%0d drops before two banks of any tile could fill", value));
    wait_cycles(int'(release_cycle + 1250 - cycle));
    read_register(15, REG_DROP_COUNT, drops_before);
    if (drops_before == 0)
      report_error("no drops with credits stalled for 1,250 cycles");
    check_bank_switches(10);

    // recovery
    for (int port = 0; port < TILES; port++)
      writer[port].hold_returns = 0;
    wait_cycles(500);
    read_register(15, REG_DROP_COUNT, drops_before);
    wait_cycles(300);
    read_register(15, REG_DROP_COUNT, drops_after);
    if (drops_after != drops_before)
      report_error($sformatf("drops went on after credits returned: %0d then %0d", drops_before,
                             drops_after));
    stop_and_drain();
    read_register(15, REG_DROP_COUNT, drops_after);
    missing = board.missing_blocks(0);
    if (missing != int'(drops_after))
      report_error($sformatf("%0d blocks missing, DROP_COUNT %0d", missing, drops_after));
    note($sformatf("DROP_COUNT %0d", drops_after));
    check_counts();
    check_capture(missing);

    // a write clears DROP_COUNT
    write_register(15, REG_DROP_COUNT, 32'h0);
    expect_register(15, REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a write");

    // a second initial credit word from a writer that holds entries and owes returns: the
    // counter takes the writer's true free space, neither the sum nor the old count
    port_again = 6;
    writer[port_again].hold_entries = 1;
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(1500, release_cycle);
    wait_cycles(100);
    stop_and_drain();
    writer[port_again].hold_returns = 1;
    writer[port_again].hold_entries = 0;
    wait_cycles(20);
    writer[port_again].hold_entries = 1;
    counter_before = writer[port_again].credit;
    note($sformatf("port %0d before its second initial credit: counter %0d, holds %0d, owes %0d",
                   port_again, counter_before, writer[port_again].held,
                   writer[port_again].freed));
    if (writer[port_again].held == 0 || writer[port_again].freed == 0 || counter_before == 0)
      report_error("second initial credit case: the writer holds nothing or owes nothing");
    expect_register(port_again, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(counter_before),
                    "credit before the second initial credit");
    writer[port_again].initial_pending = 1;
    wait_cycles(10);
    expect_register(port_again, REG_TILE_CREDIT, 32'h1FFFF,
                    32'h10000 | 32'(writer[port_again].capacity - writer[port_again].held),
                    "second initial credit with the writer's free space");
    writer[port_again].hold_returns = 0;
    writer[port_again].hold_entries = 0;
    wait_cycles(40);
    check_counts();

    // credit returns across a reset are ignored, the initial credit loads
    for (int port = 0; port < TILES; port++) begin
      writer[port].capacity = 300;
      writer[port].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd33});
    end
    wait_cycles(1);
    assert_reset(0.6);
    for (int port = 0; port < TILES; port++)
      writer[port].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd44});
    wait_cycles(32);
    release_reset(0.6);
    for (int port = 0; port < TILES; port++)
      writer[port].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd55});
    wait_reset_status();
    wait_cycles(10);
    for (int port = 0; port < TILES; port++)
      expect_register(port, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(300 - writer[port].held),
                      $sformatf("port %0d credit after reset", port));
  endtask

  task automatic run_config();
    logic [63:0] status;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] value;
    int ports [3];
    int order [3];

    start_up(40);

    // register map and error statuses
    expect_register(15, REG_ID, 32'hFFFF_FFFF, DESIGN_ID, "ID");
    expect_register(15, REG_CONTROL, 32'h1, 32'h1, "CONTROL after reset");
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'(IDLE_TIMEOUT_RESET), "IDLE_TIMEOUT after reset");
    expect_register(15, REG_MARKER_PERIOD, 32'hFFFF, 32'd16, "MARKER_PERIOD");
    for (int tile = 0; tile < TILES; tile++)
      expect_register(tile, REG_TILE_ID, 32'hFFFF_FFFF, 32'(tile), "TILE_ID");
    expect_error_status(1, OPCODE_READ, TARGET_TOP, 8'h20, 32'h0, "unknown top address");
    expect_error_status(1, OPCODE_WRITE, TARGET_TOP, REG_ID, 32'h1234, "write to ID");
    expect_error_status(2, OPCODE_WRITE, TARGET_TOP, REG_LOCK_STATUS, 32'h1, "write to LOCK_STATUS");
    expect_error_status(2, 4'h5, TARGET_TOP, REG_ID, 32'h0, "unknown opcode");
    expect_error_status(2, 4'h0, TARGET_TOP, REG_ID, 32'h0, "opcode 0");
    expect_error_status(4, OPCODE_READ, 4'h9, REG_ID, 32'h0, "unknown target");
    expect_error_status(4, OPCODE_READ, 4'h3, 8'h40, 32'h0, "unknown tile address");
    for (int tile = 0; tile < TILES; tile++) begin
      expect_error_status(tile, OPCODE_READ, 4'(tile), 8'h05, 32'h0,
                          $sformatf("tile %0d address 05", tile));
      expect_error_status(7 - tile, OPCODE_READ, 4'(tile), 8'hFF, 32'h0,
                          $sformatf("tile %0d address FF", tile));
    end
    expect_error_status(5, OPCODE_WRITE, 4'h6, REG_TILE_ID, 32'h1, "write to a tile register");
    expect_error_status(6, OPCODE_WRITE, TARGET_TOP, REG_MARKER_PERIOD, 32'd15, "MARKER_PERIOD 15");
    expect_register(15, REG_MARKER_PERIOD, 32'hFFFF, 32'd16, "MARKER_PERIOD after a refused write");
    expect_error_status(7, OPCODE_WRITE, TARGET_TOP, REG_IDLE_TIMEOUT, 32'd0, "IDLE_TIMEOUT 0");
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'(IDLE_TIMEOUT_RESET), "IDLE_TIMEOUT after a refused write");

    // other words types are ignored
    writer[1].raw_words.push_back({4'h7, 60'h0_0F_00_0000_1234});
    writer[1].raw_words.push_back({4'h0, 60'h0});
    wait_cycles(20);

    // three ports write one register in one cycle, served round robin after port 0
    ports = '{1, 4, 6};
    access(0, OPCODE_READ, TARGET_TOP, REG_ID, 32'h0, status);
    for (int k = 0; k < 3; k++)
      writer[ports[k]].send_request(OPCODE_WRITE, TARGET_TOP, REG_IDLE_TIMEOUT, 32'(100 + ports[k]));
    wait_cycles(100);
    for (int k = 0; k < 3; k++)
      if (!writer[ports[k]].response_ready)
        report_error($sformatf("collision: no status on port %0d", ports[k]));
    order = '{1, 4, 6};
    for (int k = 0; k < 2; k++)
      if (writer[order[k]].response_cycle >= writer[order[k+1]].response_cycle)
        report_error($sformatf("collision after port 0: port %0d served at %0d, port %0d at %0d",
                               order[k], writer[order[k]].response_cycle, order[k+1],
                               writer[order[k+1]].response_cycle));
    for (int k = 0; k < 3; k++)
      writer[ports[k]].response_ready = 0;
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'd106, "value after three writes in one cycle");

    // again after port 4 was served last: 6, then 1, then 4
    access(4, OPCODE_READ, TARGET_TOP, REG_ID, 32'h0, status);
    for (int k = 0; k < 3; k++)
      writer[ports[k]].send_request(OPCODE_WRITE, TARGET_TOP, REG_IDLE_TIMEOUT, 32'(200 + ports[k]));
    wait_cycles(100);
    order = '{6, 1, 4};
    for (int k = 0; k < 2; k++)
      if (writer[order[k]].response_cycle >= writer[order[k+1]].response_cycle)
        report_error($sformatf("collision after port 4: port %0d served at %0d, port %0d at %0d",
                               order[k], writer[order[k]].response_cycle, order[k+1],
                               writer[order[k+1]].response_cycle));
    for (int k = 0; k < 3; k++)
      writer[ports[k]].response_ready = 0;
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'd204, "value after the second collision");

    // a second request while one is outstanding is ignored
    writer[2].send_request(OPCODE_READ, TARGET_TOP, REG_ID, 32'h0);
    wait_cycles(1);
    writer[2].raw_words.push_back({WORD_REQUEST, OPCODE_WRITE, TARGET_TOP, 4'h0, REG_IDLE_TIMEOUT, 8'h0, 32'd77});
    wait_cycles(60);
    if (!writer[2].response_ready)
      report_error("no status for the first of two requests");
    writer[2].response_ready = 0;
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'd204, "request while one is outstanding");

    // a request outstanding at reset gets no status, the reset status packet cancels it
    writer[5].send_request(OPCODE_READ, TARGET_TOP, REG_ID, 32'h0);
    wait_cycles(1);
    assert_reset(0.3);
    wait_cycles(32);
    release_reset(0.5);

    // a credit word and a request in the first cycle after reset are ignored
    writer[0].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd99});
    writer[1].raw_words.push_back({WORD_REQUEST, OPCODE_READ, TARGET_TOP, 4'h0, REG_ID, 8'h0, 32'h0});
    writer[2].raw_words.push_back({WORD_INITIAL_CREDIT, 44'h0, 16'd7});
    wait_reset_status();
    wait_cycles(40);
    if (writer[5].response_ready)
      report_error("status for a request cancelled by reset");
    expect_register(0, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(writer[0].capacity),
                    "credit after a return in the first cycle after reset");
    expect_register(2, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(writer[2].capacity),
                    "credit after an initial credit in the first cycle after reset");
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'(IDLE_TIMEOUT_RESET), "IDLE_TIMEOUT after reset");
    access(5, OPCODE_READ, TARGET_TOP, REG_ID, 32'h0, status);
    if (status[31:0] != DESIGN_ID)
      report_error($sformatf("port 5 after reset reads ID %h", status[31:0]));
  endtask

  task automatic start_bist_packet(int port, bit expect_ok, string what);
    logic [63:0] status;
    access(port, OPCODE_WRITE, TARGET_TOP, REG_BIST, 32'h1, status);
    if (expect_ok && status[51:48] != 4'h0)
      report_error($sformatf("%s: BIST start refused", what));
    if (!expect_ok && status[51:48] != 4'h1)
      report_error($sformatf("%s: BIST start accepted, status %h", what, status));
  endtask

  task automatic wait_bist(int timeout, output logic [31:0] value);
    longint limit;
    limit = cycle + timeout;
    value = '0;
    while (cycle < limit) begin
      wait_cycles(100);
      read_register(15, REG_BIST, value);
      if (value[0] && !value[1])
        return;
    end
    report_error($sformatf("BIST not done within %0d cycles, register %h", timeout, value));
  endtask

  task automatic run_bist();
    longint release_cycle;
    logic [31:0] value;
    longint start_cycle;
    longint pin_cycle;
    int entries_at_bound;
    int firsts;

    line.randomize_lanes(40);
    for (int port = 0; port < TILES; port++)
      writer[port].capacity = 64;
    start_up(40);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error($sformatf("BIST pins done %b fail %b before any run", bist_done, bist_fail));
    expect_register(15, REG_BIST, 32'hFF07, 32'h0, "BIST register before any run");
    wait_release(1500, release_cycle);
    wait_cycles(200);
    start_bist_packet(1, 0, "capture enabled");

    // capture stopped with undelivered entries: not idle
    for (int port = 0; port < TILES; port++)
      writer[port].hold_returns = 1;
    wait_cycles(300);
    write_register(15, REG_CONTROL, 32'h0);
    wait_cycles(200);
    expect_register(15, REG_LOCK_STATUS, 32'h20000, 32'h0, "capture idle with entries held");
    start_bist_packet(1, 0, "banks hold undelivered entries");
    for (int port = 0; port < TILES; port++)
      writer[port].hold_returns = 0;
    wait_idle(3000);
    check_counts();

    // accepted once idle
    start_cycle = cycle;
    start_bist_packet(2, 1, "capture idle");
    expect_register(15, REG_LOCK_STATUS, 32'h40000, 32'h40000, "BIST running");
    wait_bist(4000, value);
    note($sformatf("BIST done after %0d cycles, register %h", cycle - start_cycle, value));
    if (value[2] || value[15:8] != 0)
      report_error($sformatf("BIST failed without a fault: register %h", value));
    for (int tile = 0; tile < TILES; tile++)
      expect_register(tile, REG_TILE_BIST, 32'h7FF, 32'h1, $sformatf("tile %0d BIST", tile));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      report_error($sformatf("BIST pins done %b fail %b after a passing run", bist_done, bist_fail));

    // capture after BIST restarts with a flagged first entry
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(2000, release_cycle);
    wait_cycles(400);
    stop_and_drain();
    check_capture(0);
    if (board.epoch_base.size() != 2)
      report_error($sformatf("%0d starts seen, expected 2", board.epoch_base.size()));

    // pin start while banks drain with capture running
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(2000, release_cycle);
    firsts = board.first_entries;
    while (board.first_entries == firsts && cycle < release_cycle + 1500)
      @(tick);
    while (last_drain_cycle != cycle && cycle < release_cycle + 1500)
      @(tick);
    bist_pin = 1;
    pin_cycle = cycle + 1;
    board.close_epochs();
    note($sformatf("BIST pin raised while banks drain, %0d entries since reset", entries_since_reset));

    // last entry allowed at the port: 40 cycles after the pin edge, as the specification bounds it
    wait_cycles(100);
    note($sformatf("last drain entry %0d cycles after the pin start", last_drain_cycle - pin_cycle));
    if (last_drain_cycle > pin_cycle + 40)
      report_error($sformatf("drain entry %0d cycles after the BIST pin start, 40 allowed",
                             last_drain_cycle - pin_cycle));
    expect_register(15, REG_LOCK_STATUS, 32'h50000, 32'h40000,
                    "BIST running after the pin start in traffic");
    entries_at_bound = entries_since_reset;
    wait_bist(4000, value);
    if (value[2] || value[15:8] != 0)
      report_error($sformatf("BIST after a start in traffic failed: register %h", value));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      report_error($sformatf("BIST pins done %b fail %b after a start in traffic", bist_done,
                             bist_fail));
    if (entries_since_reset != entries_at_bound)
      report_error($sformatf("%0d drain entries during the BIST run",
                             entries_since_reset - entries_at_bound));

    // discarded banks stay gone, capture restarts flagged once the pin falls
    bist_pin = 0;
    wait_release(2000, release_cycle);
    wait_cycles(400);
    stop_and_drain();
    check_capture(0);
    if (board.epoch_base.size() != 4)
      report_error($sformatf("%0d starts seen, expected 4", board.epoch_base.size()));
  endtask

  // tile whose macros have one faulty word each, -1 for none
  int word_fault_tile = -1;

  task automatic check_fault_results(logic [7:0] failing_tiles, string what);
    logic [31:0] value;
    if (word_fault_tile >= 0)
      failing_tiles[word_fault_tile] = 1'b1;
    read_register(15, REG_BIST, value);
    if (value[15:8] != failing_tiles || !value[2] || !value[0] || value[1])
      report_error($sformatf("%s: BIST register %h, expected tiles %h failing", what, value,
                             failing_tiles));
    for (int tile = 0; tile < TILES; tile++)
      expect_register(tile, REG_TILE_BIST, 32'h7FF,
                      (tile == 7 ? 32'h400 : 32'h0)
                      | (tile == 0 || tile == word_fault_tile ? 32'h7FE : 32'h0) | 32'h1,
                      $sformatf("%s: tile %0d BIST", what, tile));
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      report_error($sformatf("%s: BIST pins done %b fail %b with faulty macros", what, bist_done,
                             bist_fail));
  endtask

  // March C- runs the ten macros of a tile in step and in address order, so a faulty word in
  // each of them is found by all ten in the same cycle, at the first read of that word. Polls
  // come closer together than the 32 cycles of element 1 between words 16 apart.
  task automatic check_word_fault_order(int address);
    logic [31:0] value;
    longint limit;
    longint asked;
    if (word_fault_tile < 0)
      return;
    limit = cycle + 1000;
    asked = cycle;

    // the results of the run before stay until the tile starts
    value = '1;
    while (value[10:1] != 0 && cycle < limit)
      read_register(word_fault_tile, REG_TILE_BIST, value);

    while (value[10:1] == 0 && cycle < limit) begin
      asked = cycle;
      read_register(word_fault_tile, REG_TILE_BIST, value);
    end
    note($sformatf("tile %0d BIST %h in the poll of cycle %0d to %0d", word_fault_tile, value,
                   asked, cycle));
    if (value[10:1] != 10'h3FF)
      report_error($sformatf("word %0d: tile %0d fail bits %b at the first poll that shows any",
                             address, word_fault_tile, value[10:1]));
  endtask

  task automatic run_bist_fault();
    logic [31:0] value;
    logic [63:0] status;
    longint start_cycle;
    longint run_length;
    string zero_fault;
    int zero_bit;
    string word_fault;
    int fault_address;

    // stuck-at-1 on tile 7 macro 9, and one bit stuck at 0 in every macro of tile 0
    if (!$value$plusargs("sram_fault_zero=%s", zero_fault))
      report_error("run needs +sram_fault_zero=u_tile_0");
    if (!$value$plusargs("sram_fault_zero_bit=%d", zero_bit))
      zero_bit = 0;
    note($sformatf("stuck-at-0 fault on %s bit %0d", zero_fault, zero_bit));
    if (!$value$plusargs("sram_fault_word=%s", word_fault)
        || word_fault.len() != 8 || word_fault.substr(0, 6) != "u_tile_"
        || word_fault[7] < "0" || word_fault[7] > "7")
      report_error("run needs +sram_fault_word=u_tile_T");
    else
      word_fault_tile = word_fault[7] - "0";
    if (!$value$plusargs("sram_fault_word_address=%d", fault_address) || fault_address >= 128)
      report_error("run needs +sram_fault_word_address below 128");
    note($sformatf("word %0d faulty in every macro of tile %0d", fault_address, word_fault_tile));

    line_enabled = 0;
    start_up(40);

    // pin and packet in one cycle with capture enabled: the pin starts, the packet is refused
    writer[0].send_request(OPCODE_WRITE, TARGET_TOP, REG_BIST, 32'h1);
    bist_pin = 1;
    wait_cycles(60);
    if (!writer[0].response_ready)
      report_error("no status for the packet start beside the pin");
    else if (writer[0].response[51:48] != 4'h1)
      report_error($sformatf("packet start beside the pin with capture enabled: status %h",
                             writer[0].response));
    writer[0].response_ready = 0;
    read_register(15, REG_BIST, value);
    if (!value[1])
      report_error($sformatf("BIST not running after the pin start: register %h", value));

    // a packet start during the pin-started run: ignored as a start, capture is idle
    expect_register(15, REG_LOCK_STATUS, 32'h60000, 32'h60000,
                    "capture idle during a pin-started run");
    start_bist_packet(5, 1, "packet start during a pin-started run");
    wait_bist(4000, value);
    check_fault_results(8'h81, "pin-started run");
    bist_pin = 0;
    wait_cycles(20);

    // a packet start with capture stopped and idle runs again and clears the results
    write_register(15, REG_CONTROL, 32'h0);
    wait_idle(500);
    start_bist_packet(3, 1, "capture idle");
    start_cycle = writer[3].response_cycle;
    read_register(15, REG_BIST, value);
    if (value[0] || value[2])
      report_error($sformatf("a new BIST run did not clear done and fail: register %h", value));
    check_word_fault_order(fault_address);
    wait_bist(4000, value);
    check_fault_results(8'h81, "second run");
    access(0, OPCODE_READ, TARGET_TOP, REG_ID, 32'h0, status);
    run_length = done_rise_cycle - start_cycle;
    note($sformatf("packet-started run: done %0d cycles after the status packet", run_length));

    // a packet start in the middle of a run does not restart it: done comes at the same time
    start_bist_packet(3, 1, "capture idle, third run");
    start_cycle = writer[3].response_cycle;
    wait_cycles(1200);
    expect_register(15, REG_LOCK_STATUS, 32'h60000, 32'h60000,
                    "capture idle during a packet-started run");
    start_bist_packet(4, 1, "packet start during a run");
    wait_bist(4000, value);
    if (done_rise_cycle - start_cycle != run_length)
      report_error($sformatf("done %0d cycles after the start with a second start in the run, %0d without",
                             done_rise_cycle - start_cycle, run_length));
    check_fault_results(8'h81, "third run");

    // a reset in the middle of a run leaves no result behind, and a new run completes
    start_bist_packet(3, 1, "capture idle, fourth run");
    wait_cycles(900);
    expect_register(15, REG_BIST, 32'h7, 32'h2, "BIST running before the reset");
    assert_reset(0.4);
    wait_cycles(32);
    release_reset(0.4);
    wait_reset_status();
    wait_cycles(20);
    expect_register(15, REG_BIST, 32'hFF07, 32'h0, "BIST register after a reset in a run");
    expect_register(15, REG_LOCK_STATUS, 32'h40000, 32'h0, "BIST running after a reset in a run");
    for (int tile = 0; tile < TILES; tile++)
      expect_register(tile, REG_TILE_BIST, 32'h7FF, 32'h0,
                      $sformatf("tile %0d BIST after a reset in a run", tile));
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error($sformatf("BIST pins done %b fail %b after a reset in a run", bist_done,
                             bist_fail));
    write_register(15, REG_CONTROL, 32'h0);
    wait_idle(500);
    start_bist_packet(2, 1, "capture idle after a reset in a run");
    wait_bist(4000, value);
    check_fault_results(8'h81, "run after a reset in a run");
  endtask

  task automatic run_resets();
    longint release_cycle;
    longint status_cycle;
    int late;
    int stale;

    line.randomize_lanes(40);
    late = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (line.start_delay[lane] > line.start_delay[late])
        late = lane;
    start_up(40);
    wait_release(1500, release_cycle);

    for (int round = 0; round < 3; round++) begin
      int marker_count;
      wait_cycles(250);

      // reset at the minimum length once every lane has passed a marker
      marker_count = line.markers_sent[late];
      while (line.markers_sent[late] == marker_count)
        @(tick);
      wait_cycles(5 + 20 * round);
      if (round == 0)
        for (int port = 0; port < TILES; port++)
          writer[port].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd5});
      if (round == 1)
        writer[round].send_request(OPCODE_READ, TARGET_TOP, REG_BLOCK_COUNT, 32'h0);
      assert_reset(0.1 + 0.35 * round);
      wait_cycles(32);
      release_reset(0.1 + 0.35 * round);

      // a credit word and a request in the first cycle after reset
      writer[round].raw_words.push_back({WORD_CREDIT_RETURN, 44'h0, 16'd9});
      writer[round + 4].raw_words.push_back({WORD_REQUEST, OPCODE_READ, TARGET_TOP, 4'h0, REG_ID, 8'h0, 32'h0});
      wait_reset_status();
      write_register(15, REG_MARKER_PERIOD, 32'(line.marker_period));
      expect_register(15, REG_LOCK_STATUS, 32'h10000, 32'h0, "released right after reset");
      expect_register(15, REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, "BLOCK_COUNT after reset");
      for (int port = 0; port < TILES; port++)
        expect_register(port, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(writer[port].capacity - writer[port].held),
                        $sformatf("round %0d port %0d credit", round, port));
      wait_release(1500, release_cycle);
    end

    // back-to-back resets with stale initial credit words on a small writer
    stale = 5;
    wait_cycles(250);
    writer[stale].hold_initial = 1;
    assert_reset(0.2);
    writer[stale].capacity = 48;
    wait_cycles(32);
    release_reset(0.2);
    while (writer[stale].reset_status_expected)
      @(tick);

    // the answer reaches the port register 12 edges after the status packet, and the second
    // reset pin falls in that cycle
    status_cycle = writer[stale].reset_status_cycle;
    while (cycle < status_cycle + 10)
      @(tick);
    writer[stale].raw_words.push_back({WORD_INITIAL_CREDIT, 44'h0,
                                       16'(writer[stale].capacity - writer[stale].held)});
    @(tick);
    assert_reset(0.2);
    note($sformatf("second reset with the stale initial credit word, %0d cycles after the status",
                   cycle + 1 - status_cycle));
    wait_cycles(32);
    release_reset(0.2);
    while (writer[stale].reset_status_expected)
      @(tick);

    // a third reset starts with the status packet, its stale answer comes 12 cycles into reset
    status_cycle = writer[stale].reset_status_cycle;
    assert_reset(0.2);
    while (cycle < status_cycle + 10)
      @(tick);
    writer[stale].raw_words.push_back({WORD_INITIAL_CREDIT, 44'h0,
                                       16'(writer[stale].capacity - writer[stale].held)});
    while (cycle < status_cycle + 32)
      @(tick);
    release_reset(0.2);
    wait_reset_status();
    write_register(15, REG_MARKER_PERIOD, 32'(line.marker_period));
    wait_cycles(20);
    expect_register(stale, REG_TILE_CREDIT, 32'h1FFFF, 32'h0,
                    "stale initial credit words after back-to-back resets");

    // only the answer to the last status packet counts, and the writer never overflows
    writer[stale].hold_entries = 1;
    writer[stale].hold_initial = 0;
    wait_cycles(12);
    expect_register(stale, REG_TILE_CREDIT, 32'h1FFFF,
                    32'h10000 | 32'(writer[stale].capacity - writer[stale].held),
                    "credit after back-to-back resets");
    wait_release(1500, release_cycle);
    while (writer[stale].held < writer[stale].capacity && cycle < release_cycle + 1200)
      @(tick);
    wait_cycles(40);
    if (writer[stale].held != writer[stale].capacity)
      report_error($sformatf("port %0d writer holds %0d of %0d after back-to-back resets", stale,
                             writer[stale].held, writer[stale].capacity));
    expect_register(stale, REG_TILE_CREDIT, 32'h1FFFF, 32'h10000,
                    "credit used up after back-to-back resets");
    writer[stale].hold_entries = 0;

    wait_cycles(300);
    stop_and_drain();
    check_counts();
    check_capture(0);

    // reset while the second bank of every tile fills, then both banks of every tile fill again
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(1500, release_cycle);
    wait_cycles(750);
    assert_reset(0.3);
    note("reset with the second banks part full");
    wait_cycles(32);
    release_reset(0.3);
    wait_reset_status();
    write_register(15, REG_MARKER_PERIOD, 32'(line.marker_period));
    wait_release(1500, release_cycle);
    wait_cycles(1150);
    stop_and_drain();
    check_counts();
    check_capture(0);
  endtask

  task automatic run_flush();
    longint release_cycle;
    logic [31:0] value;

    line.randomize_lanes(40);
    line.invalid_permille = 30;
    line.control_percent = 30;
    start_up(40);
    wait_release(1500, release_cycle);

    // lanes pause: partial banks go out after the idle timeout
    wait_cycles(150);
    line_enabled = 0;
    wait_cycles(64 + 300);
    check_counts();
    line_enabled = 1;
    wait_cycles(200);
    write_register(15, REG_IDLE_TIMEOUT, 32'd20);
    expect_register(15, REG_IDLE_TIMEOUT, 32'hFFFF, 32'd20, "IDLE_TIMEOUT");
    line_enabled = 0;
    wait_cycles(20 + 300);
    check_counts();
    line_enabled = 1;
    wait_cycles(150);

    // flush at capture stop, then a fresh start
    stop_and_drain();
    check_counts();
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(1500, release_cycle);
    wait_cycles(120);
    stop_and_drain();
    check_counts();
    check_credits();
    check_capture(0);
    if (board.error_entries == 0)
      report_error("no transcoding error entry seen");
    if (board.data_x8_entries == 0)
      report_error("no data block with bits 0 and 8 set seen");
    note($sformatf("%0d data blocks with x[0] and x[8] set checked", board.data_x8_entries));

    check_quick_restarts();
  endtask

  task automatic run_overflow();
    longint release_cycle;
    logic [31:0] value;
    int late;

    line.randomize_lanes(100);
    late = 7;
    line.start_delay[late] = 118;
    line.pattern[late] = PATTERN_LATE;

    // UM3..UM5 not the complement of UM0..UM2 on every lane: no lane locks
    for (int lane = 0; lane < LANES; lane++)
      line.bad_inverse[lane] = 1;
    start_up(40);
    for (int poll = 0; poll < 30; poll++) begin
      wait_cycles(20);
      read_register(15, REG_LOCK_STATUS, value);
      if (value[16:0] != 0) begin
        report_error($sformatf("lock status %h with UM3..UM5 not inverted", value));
        break;
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      line.bad_inverse[lane] = 0;

    wait_release(1500, release_cycle);
    wait_cycles(200);

    // 30 invalid cycles on the latest lane break the bound and overflow the early lanes
    line.stall_cycles[late] = 30;
    wait_cycles(100);
    read_register(15, REG_RESTART_COUNT, value);
    if (value == 0)
      report_error("no restart after the deskew overflow");
    wait_release(2500, release_cycle);
    wait_cycles(300);
    stop_and_drain();
    check_counts();
    check_capture(0);
  endtask

  // model vectors: entries compared with the reference model's block list
  function automatic logic [63:0] model_key(logic [267:0] line);
    return line[63:0] ^ line[127:64] ^ line[191:128] ^ line[255:192] ^ {line[267:256], 52'b0};
  endfunction

  function automatic void model_entry(int port, logic [287:0] entry);
    logic [267:0] content;
    logic [15:0] sequence_number;
    int index;

    content = {entry[283:280], entry[263:0]};
    sequence_number = entry[ENTRY_SEQ_LSB +: SEQ_BITS];
    if (entry[ENTRY_FIRST_BIT]) begin
      model_firsts++;
      model_first_content = content;
      if (sequence_number != 0)
        report_error($sformatf("first-after-start entry with sequence %0d", sequence_number));
      return;
    end
    if (!model_index_of.exists(model_key(content))) begin
      report_error($sformatf("port %0d entry seq %0d not in the model's blocks: %h", port,
                             sequence_number, entry));
      return;
    end
    index = model_index_of[model_key(content)];
    if (model_first_line < 0)
      model_first_line = index - int'(sequence_number);
    if (index != model_first_line + int'(sequence_number))
      report_error($sformatf("port %0d entry seq %0d is model line %0d, expected line %0d", port,
                             sequence_number, index, model_first_line + sequence_number));
    if (entry[ENTRY_ERROR_BIT])
      report_error($sformatf("port %0d entry seq %0d flags a transcoding error", port,
                             sequence_number));
    model_checked++;
    if (index > model_highest)
      model_highest = index;
  endfunction

  task automatic run_model_vectors();
    longint release_cycle;
    logic [31:0] value;

    // all ones marks the lines past the end of each file
    for (int n = 0; n < MODEL_CYCLES; n++)
      model_lanes[n] = '1;
    for (int n = 0; n < MODEL_BLOCKS; n++)
      model_blocks[n] = '1;
    $readmemh("tests/cases/model_lanes.hex", model_lanes);
    $readmemh("tests/cases/model_blocks.hex", model_blocks);
    model_cycle_count = 0;
    while (model_cycle_count < MODEL_CYCLES && model_lanes[model_cycle_count] !== '1)
      model_cycle_count++;
    model_block_count = 0;
    while (model_block_count < MODEL_BLOCKS && model_blocks[model_block_count] !== '1) begin
      model_index_of[model_key(model_blocks[model_block_count])] = model_block_count;
      model_block_count++;
    end
    note($sformatf("model vectors: %0d cycles, %0d blocks", model_cycle_count, model_block_count));
    if (model_cycle_count == 0 || model_block_count == 0) begin
      report_error("model vectors missing");
      return;
    end

    model_mode = 1;
    line_enabled = 0;
    start_up(40);
    line_enabled = 1;
    wait_release(int'(model_cycle_count), release_cycle);
    while (model_cycle < model_cycle_count)
      @(tick);
    stop_and_drain();
    check_counts();
    note($sformatf("%0d entries checked against model lines %0d to %0d, %0d first-after-start",
                   model_checked, model_first_line, model_highest, model_firsts));
    if (model_checked == 0)
      report_error("no entry checked against the model");
    if (model_checked != model_highest - model_first_line)
      report_error($sformatf("captured lines not contiguous: %0d entries between lines %0d and %0d",
                             model_checked, model_first_line, model_highest));
    if (model_firsts != 1)
      report_error($sformatf("%0d first-after-start entries", model_firsts));

    // the model's first line is the release entry, descrambled from zero history
    if (model_first_line == 0 && model_first_content !== model_blocks[0])
      report_error($sformatf("first-after-start entry %h, model line 0 %h", model_first_content,
                             model_blocks[0]));
  endtask

  // Single line bit errors in the common marker bits of one lane at a time, and two bad markers
  // in a row on one lane. Each counts only toward a lock loss, so capture runs on without a
  // restart or a gap.
  task automatic check_marker_errors();
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] restarts;
    logic [31:0] drops;
    int starts;

    starts = board.first_entries;
    write_register(15, REG_CONTROL, 32'h1);
    wait_release(2500, release_cycle);
    wait_cycles(400);
    read_register(15, REG_RESTART_COUNT, restarts);
    read_register(15, REG_DROP_COUNT, drops);
    for (int round = 0; round < 8; round++) begin
      int lane;
      int position;
      int count;
      lane = line.random_below(LANES);
      position = line.random_below(48);
      line.flip_bit[lane] = position < 24 ? position : position + 8;
      count = round == 5 ? 2 : 1;
      line.flip_count[lane] = count;
      note($sformatf("bit %0d of the next %0d markers of lane %0d flipped", line.flip_bit[lane],
                     count, lane));
      while (line.flip_count[lane] > 0)
        @(tick);
      wait_cycles(200 + line.random_below(300));
      expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, restarts,
                      $sformatf("restart after a bit error in a marker of lane %0d", lane));
      expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF,
                      $sformatf("lock after a bit error in a marker of lane %0d", lane));
    end
    expect_register(15, REG_DROP_COUNT, 32'hFFFF_FFFF, drops, "drops after marker bit errors");
    stop_and_drain();
    check_counts();
    check_capture(0);
    if (board.first_entries != starts + 1)
      report_error($sformatf("%0d starts of capture with marker bit errors, expected one",
                             board.first_entries - starts));
  endtask

  // Capture stops 0 to 40 cycles after a full bank's handover and starts again 2 to 150 cycles
  // later, while the full bank drains. With initial credits of 4,096, no block is dropped.
  task automatic check_quick_restarts();
    longint release_cycle;
    logic [31:0] value;
    int gaps [6] = '{2, 150, 40, 96, 10, 70};

    assert_reset(0.2);
    for (int port = 0; port < TILES; port++)
      writer[port].capacity = 4096;
    start_up(40);
    write_register(15, REG_IDLE_TIMEOUT, 32'd64);
    wait_release(1500, release_cycle);
    for (int round = 0; round < 6; round++) begin
      int bursts;
      int delay;
      wait_cycles(300);
      bursts = drain_bursts;
      while (drain_bursts == bursts)
        @(tick);
      delay = line.random_below(41);
      wait_cycles(delay);
      write_register(15, REG_CONTROL, 32'h0);
      wait_cycles(gaps[round]);
      write_register(15, REG_CONTROL, 32'h1);
      note($sformatf("capture stopped %0d cycles after a drain began, started %0d cycles later",
                     delay, gaps[round]));
      wait_release(2000, release_cycle);
      read_register(15, REG_DROP_COUNT, value);
      if (value != 0)
        report_error($sformatf("DROP_COUNT %0d after quick restart %0d", value, round));
    end
    wait_cycles(400);
    read_register(15, REG_DROP_COUNT, value);
    if (value != 0)
      report_error($sformatf("DROP_COUNT %0d after quick restarts with credits to spare", value));
    stop_and_drain();
    check_counts();
    check_capture(0);
  endtask

  // The line runs through the reset, so lanes can lock with the reset period of 4096 before the
  // host writes MARKER_PERIOD. The line's period of 16 divides 4096, so those lanes see a good
  // marker at every check. The write returns them to HUNT, and capture starts within the lock
  // time and one release.
  task automatic check_late_period(int early);
    longint release_cycle;
    longint written;
    logic [31:0] value;
    logic [31:0] restarts;
    longint marker_seen;

    // written as soon as the first lanes show locked
    assert_reset(0.2);
    wait_cycles(40);
    release_reset(0.3);
    wait_reset_status();
    value = '0;
    while (value[15:0] == 0 && cycle < cycle_limit - 8000)
      read_register(15, REG_LOCK_STATUS, value);
    write_register(15, REG_MARKER_PERIOD, 32'd16);
    written = cycle;
    note($sformatf("MARKER_PERIOD 16 written at lock status %h", value));
    wait_release(1200, release_cycle);
    if (release_cycle >= 0)
      note($sformatf("released %0d cycles after the write", release_cycle - written));
    read_register(15, REG_RESTART_COUNT, restarts);
    wait_cycles(1500);
    expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, restarts,
                    "restart after the release with MARKER_PERIOD 16");
    expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF, "lock with MARKER_PERIOD 16");
    stop_and_drain();
    check_counts();
    check_capture(0);

    // reset between the early lane's marker and the others', written once every lane is locked
    assert_reset(0.2);
    marker_seen = line.markers_sent[early];
    while (line.markers_sent[early] == marker_seen)
      @(tick);
    wait_cycles(45);
    release_reset(0.3);
    wait_reset_status();
    value = '0;
    while (value[15:0] != 16'hFFFF && cycle < cycle_limit - 6000)
      read_register(15, REG_LOCK_STATUS, value);
    write_register(15, REG_MARKER_PERIOD, 32'd16);
    written = cycle;
    note($sformatf("MARKER_PERIOD 16 written at lock status %h", value));
    // every lane held 4096, so every lane hunts again at once, long before the next marker
    expect_register(15, REG_LOCK_STATUS, 32'h0000_FFFF, 32'h0,
                    "lanes back in HUNT after MARKER_PERIOD 16 is written while locked");
    wait_release(1200, release_cycle);
    if (release_cycle >= 0)
      note($sformatf("released %0d cycles after the write", release_cycle - written));
    read_register(15, REG_RESTART_COUNT, restarts);
    wait_cycles(1500);
    expect_register(15, REG_RESTART_COUNT, 32'hFFFF_FFFF, restarts,
                    "restart after the second release with MARKER_PERIOD 16");
    expect_register(15, REG_LOCK_STATUS, 32'h1FFFF, 32'h1FFFF,
                    "lock after the second write of MARKER_PERIOD 16");
    stop_and_drain();
    check_counts();
    check_capture(0);
  endtask

  // Every lane at line rate with initial credits of 4,096, and IDLE_TIMEOUT at 4 from before the
  // release, then 3, 2 and 1. Idle handovers then come in the ordinary gaps of the line (marker
  // groups, parity beats, gearbox gaps), several tiles at once. No block is dropped.
  task automatic check_short_idle_timeouts();
    longint release_cycle;
    logic [31:0] value;
    int timeouts [4] = '{4, 3, 2, 1};

    assert_reset(0.2);
    for (int port = 0; port < TILES; port++)
      writer[port].capacity = 4096;
    start_up(40);
    write_register(15, REG_IDLE_TIMEOUT, 32'd4);
    wait_release(1500, release_cycle);
    for (int round = 0; round < 4; round++) begin
      if (round > 0)
        write_register(15, REG_IDLE_TIMEOUT, 32'(timeouts[round]));
      wait_cycles(800);
      read_register(15, REG_DROP_COUNT, value);
      note($sformatf("DROP_COUNT %0d after 800 cycles at IDLE_TIMEOUT %0d", value, timeouts[round]));
      if (value != 0)
        report_error($sformatf("DROP_COUNT %0d at line rate with IDLE_TIMEOUT %0d and credits to spare",
                               value, timeouts[round]));
    end
    stop_and_drain();
    check_counts();
    check_credits();
    check_capture(0);
  endtask

  // run selection
  initial begin
    logic [63:0] seed64;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    rst_n = 1'b0;
    rx_data = '0;
    rx_valid = '0;
    credit_valid = '0;
    credit_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    bist_pin = 0;
    judge = 0;
    line_enabled = 1;
    model_mode = 0;
    model_cycle = 0;
    model_first_line = -1;
    model_checked = 0;
    model_firsts = 0;
    model_highest = -1;
    cycle = 0;
    cycle_limit = 30000;
    last_served = -1;
    entries_since_reset = 0;
    last_drain_cycle = -1;
    drain_bursts = 0;
    for (int port = 0; port < TILES; port++)
      port_last_cycle[port] = -100;
    done_rise_cycle = -1;
    done_level = 0;
    switch_watch = 0;

    seed64 = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    foreach (test[k])
      seed64 = (seed64 ^ 64'(test[k])) * 64'h1000_0000_01B3;
    line = new(seed64);
    board = new(line);
    for (int port = 0; port < TILES; port++) begin
      writer[port] = new(port);
      port_entries[port] = 0;
    end
    $display("run %s seed %0d period %0.4f ns", test, seed, period_ns);
    setup_done = 1;

    case (test)
      "workload": run_workload();
      "offsets": run_offsets();
      "skew": run_skew();
      "lockloss": run_lockloss();
      "credits": run_credits();
      "config": run_config();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "resets": run_resets();
      "flush": run_flush();
      "overflow": run_overflow();
      "model_vectors": run_model_vectors();
      default: report_error($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule

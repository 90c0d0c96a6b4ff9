module pcs_tile_tb;

  import quenda_pkg::*;
  import bench_report_pkg::*;
  import block_codec_pkg::*;
  import line_generator_pkg::*;

  localparam int TILE = 3;
  localparam int PERIOD = 16;
  localparam int DSK_READ_LATENCY = 4;

  logic clk;
  logic rst_n;
  logic [2:0] tile_id;
  logic [159:0] rx_data;
  logic [1:0] rx_valid;
  logic [1:0] lane_locked;
  logic [7:0] lane_code;
  logic [1:0] word_written;
  logic [1:0] marker_beat;
  logic dsk_release;
  logic dsk_read;
  logic [159:0] dsk_data;
  logic dsk_valid;
  logic [1:0] dsk_marker;
  logic [SLOTS-1:0] bus_valid;
  logic [SLOTS*BLOCK_BITS-1:0] bus_data;
  logic [SLOTS*4-1:0] bus_bank;
  logic [SLOTS*4-1:0] bus_lane;
  logic [SLOTS-1:0] bus_first;
  logic [SEQ_BITS-1:0] bus_seq;
  logic handover_valid;
  logic handover_bank;
  logic [8:0] handover_count;
  logic drained_valid;
  logic drained_bank;
  logic [ENTRY_BITS-1:0] drain_data;
  logic drain_valid;
  logic credit_valid;
  logic credit_load;
  logic [CREDIT_BITS-1:0] credit_count;
  logic reg_valid;
  logic reg_write;
  logic [2:0] reg_tile;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_rsp_valid;
  logic reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic [15:0] marker_period;
  logic bist_start;
  logic bist_done;
  logic [9:0] bist_fail;
  logic scan_en;
  logic test_mode;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  pcs_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .lane_locked(lane_locked),
    .lane_code(lane_code),
    .word_written(word_written),
    .marker_beat(marker_beat),
    .dsk_release(dsk_release),
    .dsk_read(dsk_read),
    .dsk_data(dsk_data),
    .dsk_valid(dsk_valid),
    .dsk_marker(dsk_marker),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_bank(bus_bank),
    .bus_lane(bus_lane),
    .bus_first(bus_first),
    .bus_seq(bus_seq),
    .handover_valid(handover_valid),
    .handover_bank(handover_bank),
    .handover_count(handover_count),
    .drained_valid(drained_valid),
    .drained_bank(drained_bank),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .credit_valid(credit_valid),
    .credit_load(credit_load),
    .credit_count(credit_count),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_tile(reg_tile),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_error(reg_rsp_error),
    .reg_rsp_rdata(reg_rsp_rdata),
    .marker_period(marker_period),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  string test;
  longint cycle;
  bit setup_done = 0;
  bit judge;
  event tick;
  line_generator line;

  // observed at the pins
  longint lock_cycle [2];
  int beats [2];
  int words_since_beat [2];
  int words_between_beats [2];
  longint read_cycles [$];
  logic [159:0] expected_dsk [$];
  int dsk_checked;

  // capture: expected entries per bank in write order
  logic [287:0] bank_expected [2][$];
  int drained_entries;
  int drained_reports [2];
  int drain_credit;

  // register responses
  bit response_seen;
  bit response_error;
  logic [31:0] response_data;
  int responses;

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
    #(period_ns * 15000.0);
    $display("BENCH FAIL watchdog: run %s still going after 15,000 periods", test);
    $finish;
  end

  // sample at the falling edge, drive the lanes
  initial begin
    logic [LANES*WORD_BITS-1:0] lane_data;
    logic [LANES-1:0] lane_valid;

    wait (setup_done);
    forever begin
      @(negedge clk);
      cycle++;
      current_cycle = cycle;
      if (cycle > 12000) begin
        $display("BENCH FAIL watchdog: run %s did not finish", test);
        $finish;
      end
      if (judge && $isunknown({lane_locked, word_written, marker_beat, dsk_valid, drain_valid,
                               drained_valid, reg_rsp_valid, bist_done}))
        report_error("control output unknown");

      // lock and marker beats
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_locked[lane] === 1'b1 && lock_cycle[lane] < 0)
          lock_cycle[lane] = cycle;
        if (word_written[lane] === 1'b1)
          words_since_beat[lane]++;
        if (marker_beat[lane] === 1'b1) begin
          if (word_written[lane] !== 1'b1)
            report_error($sformatf("lane %0d marker beat without a word written", lane));
          if (beats[lane] > 0 && words_since_beat[lane] != 17 * PERIOD)
            report_error($sformatf("lane %0d: %0d words between marker beats, expected %0d", lane,
                                   words_since_beat[lane], 17 * PERIOD));
          beats[lane]++;
          words_since_beat[lane] = 0;
        end
      end

      // deskew reads return exactly four cycles after the read
      if (dsk_valid === 1'b1) begin
        if (read_cycles.size() == 0 || read_cycles[0] + DSK_READ_LATENCY != cycle)
          report_error($sformatf("dsk_valid not %0d cycles after a read", DSK_READ_LATENCY));
        if (read_cycles.size() > 0)
          void'(read_cycles.pop_front());
        if (expected_dsk.size() > 0) begin
          logic [159:0] expected;
          expected = expected_dsk.pop_front();
          if (dsk_data !== expected)
            report_error($sformatf("deskew word %0d: %h, expected %h", dsk_checked, dsk_data,
                                   expected));
          if (dsk_marker !== {2{dsk_checked == 0}})
            report_error($sformatf("deskew word %0d marker flags %b", dsk_checked, dsk_marker));
          dsk_checked++;
        end
      end else if (read_cycles.size() > 0 && read_cycles[0] + DSK_READ_LATENCY <= cycle) begin
        report_error("deskew read returned no data");
        void'(read_cycles.pop_front());
      end

      // drain port
      if (drain_valid === 1'b1) begin
        int bank;
        bank = bank_expected[0].size() > 0 ? 0 : 1;
        if (drain_credit <= 0)
          report_error("drain entry without credit");
        drain_credit--;
        if (bank_expected[bank].size() == 0)
          report_error($sformatf("unexpected drain entry %h", drain_data));
        else begin
          logic [287:0] expected;
          expected = bank_expected[bank].pop_front();
          if (drain_data !== expected)
            report_error($sformatf("drain entry %0d: %h, expected %h", drained_entries,
                                   drain_data, expected));
        end
        drained_entries++;
      end
      if (drained_valid === 1'b1)
        drained_reports[drained_bank]++;

      // register responses
      if (reg_rsp_valid === 1'b1) begin
        response_seen = 1;
        response_error = reg_rsp_error;
        response_data = reg_rsp_rdata;
        responses++;
      end else if (judge && (reg_rsp_error !== 1'b0 || reg_rsp_rdata !== 32'h0)) begin
        report_error("register response bits set without reg_rsp_valid");
      end

      line.step(lane_data, lane_valid);
      rx_data = lane_data[159:0];
      rx_valid = lane_valid[1:0];
      -> tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic register_access(bit write, int target, logic [7:0] address, logic [31:0] data,
                                 output bit seen, output bit error, output logic [31:0] value);
    response_seen = 0;
    reg_valid = 1;
    reg_write = write;
    reg_tile = 3'(target);
    reg_addr = address;
    reg_wdata = data;
    @(tick);
    reg_valid = 0;
    reg_write = 0;
    wait_cycles(8);
    seen = response_seen;
    error = response_error;
    value = response_data;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string what);
    bit seen;
    bit error;
    logic [31:0] value;
    register_access(0, TILE, address, 32'h0, seen, error, value);
    if (!seen || error)
      report_error($sformatf("%s: register %h no answer or error", what, address));
    else if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value,
                             expected));
  endtask

  task automatic give_credit(bit load, int count);
    credit_valid = 1;
    credit_load = load;
    credit_count = 16'(count);
    if (load)
      drain_credit = count;
    else
      drain_credit += count;
    @(tick);
    credit_valid = 0;
    credit_load = 0;
  endtask

  function automatic logic [256:0] random_block();
    logic [256:0] block;
    for (int k = 0; k < 5; k++)
      block[64*k +: 64] = line.random64();
    if (line.random_below(8) == 0)
      block[0] = 1'b0;
    return block;
  endfunction

  // one block to a bank of this tile in a random slot, blocks for other tiles beside it
  task automatic send_block(int bank, int sequence_number, bit first, bit handover, int count);
    int slot;
    logic [256:0] block;
    logic [3:0] lane;
    logic [264:0] decoded;

    slot = line.random_below(SLOTS);
    bus_valid = '0;
    for (int k = 0; k < SLOTS; k++) begin
      bus_data[257*k +: 257] = random_block();
      bus_bank[4*k +: 4] = 4'(line.random_below(16));
      if (bus_bank[4*k +: 4] == 4'(2 * TILE) || bus_bank[4*k +: 4] == 4'(2 * TILE + 1))
        bus_bank[4*k +: 4] = 4'(2 * TILE + 2);
      bus_lane[4*k +: 4] = 4'(line.random_below(16));
      bus_first[k] = 1'b0;
      bus_valid[k] = k != slot && line.random_below(2) == 0;
    end
    block = random_block();
    lane = 4'(line.random_below(16));
    bus_valid[slot] = 1;
    bus_data[257*slot +: 257] = block;
    bus_bank[4*slot +: 4] = 4'(2 * TILE + bank);
    bus_lane[4*slot +: 4] = lane;
    bus_first[slot] = first;
    bus_seq = 16'(sequence_number);
    for (int k = 0; k < slot; k++)
      if (bus_valid[k])
        bus_seq--;
    decoded = reverse_transcode(block);
    bank_expected[bank].push_back({2'b00, first, decoded[264], lane, 16'(sequence_number),
                                   decoded[263:0]});
    handover_valid = handover;
    handover_bank = 1'(bank);
    handover_count = 9'(count);
    @(tick);
    bus_valid = '0;
    handover_valid = 0;
  endtask

  task automatic run_lanes();
    longint marker_cycle;
    int beat_count;
    int marker_index;

    line.source_lane[0] = 5;
    line.source_lane[1] = 11;
    line.bit_offset[0] = 13;
    line.bit_offset[1] = 71;
    line.start_delay[1] = 20;
    line.pattern[0] = PATTERN_SWING;
    line.pattern[1] = PATTERN_RANDOM;
    wait_cycles(40);
    rst_n = 1;
    judge = 1;

    // lock at the first marker, lane codes, beats one period later
    while ((lock_cycle[0] < 0 || lock_cycle[1] < 0) && cycle < 600)
      @(tick);
    if (lock_cycle[0] < 0 || lock_cycle[1] < 0)
      report_error($sformatf("lanes not locked: %b", lane_locked));
    if (lane_code !== {4'd11, 4'd5})
      report_error($sformatf("lane codes %h, expected b5", lane_code));
    if (beats[0] != 0 || beats[1] != 0)
      report_error("marker beat with the word that found lock");
    while (beats[0] < 3 && cycle < 1800)
      @(tick);
    if (beats[0] < 3 || beats[1] < 2)
      report_error($sformatf("marker beats %0d and %0d", beats[0], beats[1]));
    expect_register(REG_TILE_LANES, 32'hFFFF, {16'h0, 4'd11, 3'b0, 1'b1, 4'd5, 3'b0, 1'b1}, "LANES");

    // release after a beat of both lanes, then read twenty words
    beat_count = beats[1];
    while (beats[1] == beat_count)
      @(tick);
    wait_cycles(30);
    for (int k = 0; k < 20; k++) begin
      logic [159:0] expected;
      for (int lane = 0; lane < 2; lane++) begin
        int index;
        index = line.marker_word_index[lane] + k;
        expected[80*lane +: 80] = line.words[line.source_lane[lane]][index % line_generator::WORD_RING];
      end
      expected_dsk.push_back(expected);
    end
    dsk_release = 1;
    @(tick);
    for (int k = 0; k < 20; k++) begin
      dsk_read = 1;
      read_cycles.push_back(cycle);
      @(tick);
      dsk_read = 0;
      if (k % 3 == 1)
        @(tick);
    end
    wait_cycles(12);
    if (dsk_checked != 20)
      report_error($sformatf("%0d deskew words returned of 20", dsk_checked));
    dsk_release = 0;
    wait_cycles(10);
  endtask

  task automatic run_capture();
    bit seen;
    bit error;
    logic [31:0] value;

    wait_cycles(40);
    rst_n = 1;
    judge = 1;
    wait_cycles(10);

    // registers
    expect_register(REG_TILE_ID, 32'hFFFF_FFFF, 32'(TILE), "TILE_ID");
    expect_register(REG_TILE_CREDIT, 32'h1FFFF, 32'h0, "CREDIT after reset");
    register_access(0, TILE, 8'h33, 32'h0, seen, error, value);
    if (!seen || !error || value != 0)
      report_error("unknown tile address not answered with an error");
    register_access(1, TILE, REG_TILE_ID, 32'h5, seen, error, value);
    if (!seen || !error)
      report_error("write to a read-only tile register not answered with an error");
    register_access(0, TILE + 1, REG_TILE_ID, 32'h0, seen, error, value);
    if (seen)
      report_error("answer to a request for another tile");

    // a full bank handed over with its last write, a partial bank handed over later
    for (int k = 0; k < 256; k++)
      send_block(0, k, k == 0, k == 255, 256);
    for (int k = 0; k < 37; k++)
      send_block(1, 256 + k, 0, 0, 0);
    wait_cycles(5);
    handover_valid = 1;
    handover_bank = 1;
    handover_count = 9'd37;
    @(tick);
    handover_valid = 0;
    wait_cycles(20);
    if (drained_entries != 0)
      report_error("drain without credit");

    // credit loads, then adds
    give_credit(1, 100);
    wait_cycles(150);
    expect_register(REG_TILE_CREDIT, 32'h1FFFF, 32'h10000, "CREDIT used up");
    if (drained_entries != 100)
      report_error($sformatf("%0d entries drained on 100 credits", drained_entries));
    give_credit(0, 300);
    wait_cycles(300);
    if (drained_entries != 293)
      report_error($sformatf("%0d entries drained of 293", drained_entries));
    if (drained_reports[0] != 1 || drained_reports[1] != 1)
      report_error($sformatf("drained reports %0d and %0d", drained_reports[0], drained_reports[1]));
    expect_register(REG_TILE_CREDIT, 32'h1FFFF, 32'h10000 | 32'(drain_credit), "CREDIT after draining");
    expect_register(REG_TILE_DRAINED, 32'hFFFF_FFFF, 32'd293, "DRAINED");

    // bank 0 again after it was drained
    for (int k = 0; k < 12; k++)
      send_block(0, 400 + k, 0, k == 11, 12);
    wait_cycles(30);
    if (drained_entries != 305)
      report_error($sformatf("%0d entries drained of 305", drained_entries));
  endtask

  task automatic run_bist(int fault);
    logic [9:0] expected;
    longint start;

    wait_cycles(40);
    rst_n = 1;
    judge = 1;
    wait_cycles(10);
    bist_start = 1;
    @(tick);
    bist_start = 0;
    start = cycle;
    wait_cycles(10);
    if (bist_done !== 1'b0)
      report_error("bist_done while running");
    while (bist_done !== 1'b1 && cycle < start + 4000)
      @(tick);
    note($sformatf("BIST done after %0d cycles", cycle - start));
    expected = fault == 2 ? 10'h3FF : fault == 1 ? 10'h200 : 10'h000;
    if (bist_done !== 1'b1 || bist_fail !== expected)
      report_error($sformatf("BIST done %b fail %b, expected fail %b", bist_done, bist_fail, expected));
    expect_register(REG_TILE_BIST, 32'h7FF, {21'h0, expected, 1'b1}, "BIST register");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    if (!$value$plusargs("test=%s", test))
      test = "lanes";
    rst_n = 0;
    tile_id = 3'(TILE);
    rx_data = '0;
    rx_valid = '0;
    dsk_release = 0;
    dsk_read = 0;
    bus_valid = '0;
    bus_data = '0;
    bus_bank = '0;
    bus_lane = '0;
    bus_first = '0;
    bus_seq = '0;
    handover_valid = 0;
    handover_bank = 0;
    handover_count = '0;
    credit_valid = 0;
    credit_load = 0;
    credit_count = '0;
    reg_valid = 0;
    reg_write = 0;
    reg_tile = '0;
    reg_addr = '0;
    reg_wdata = '0;
    marker_period = 16'(PERIOD);
    bist_start = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    judge = 0;
    cycle = 0;
    dsk_checked = 0;
    drained_entries = 0;
    drain_credit = 0;
    responses = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lock_cycle[lane] = -1;
      beats[lane] = 0;
      words_since_beat[lane] = 0;
      drained_reports[lane] = 0;
    end
    line = new(64'h51_5000_0003);
    $display("run %s period %0.4f ns", test, period_ns);
    setup_done = 1;

    case (test)
      "lanes": run_lanes();
      "capture": run_capture();
      "bist": run_bist(0);
      "bist_fault": run_bist(1);
      "bist_all_fault": run_bist(2);
      default: report_error($sformatf("unknown run %s", test));
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module capture_tb;
  import quenda_pkg::*;

  localparam logic [2:0] TILE = 3'd5;

  localparam logic [7:0] BLOCK_TYPES [11] = '{
    8'h1E, 8'h78, 8'h4B, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  // tile pins
  logic                        clk;
  logic                        rst_n;
  logic [2:0]                  tile_id;
  logic [159:0]                rx_data;
  logic [1:0]                  rx_valid;
  logic [1:0]                  lane_locked;
  logic [7:0]                  lane_code;
  logic [1:0]                  word_written;
  logic [1:0]                  marker_beat;
  logic                        dsk_release;
  logic                        dsk_read;
  logic [159:0]                dsk_data;
  logic                        dsk_valid;
  logic [1:0]                  dsk_marker;
  logic [SLOTS-1:0]            bus_valid;
  logic [SLOTS*BLOCK_BITS-1:0] bus_data;
  logic [SLOTS*4-1:0]          bus_bank;
  logic [SLOTS*4-1:0]          bus_lane;
  logic [SLOTS-1:0]            bus_first;
  logic [SEQ_BITS-1:0]         bus_seq;
  logic                        handover_valid;
  logic                        handover_bank;
  logic [8:0]                  handover_count;
  logic                        drained_valid;
  logic                        drained_bank;
  logic [ENTRY_BITS-1:0]       drain_data;
  logic                        drain_valid;
  logic                        credit_valid;
  logic                        credit_load;
  logic [CREDIT_BITS-1:0]      credit_count;
  logic                        reg_valid;
  logic                        reg_write;
  logic [2:0]                  reg_tile;
  logic [7:0]                  reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_rsp_valid;
  logic                        reg_rsp_error;
  logic [31:0]                 reg_rsp_rdata;
  logic [15:0]                 marker_period;
  logic                        bist_start;
  logic                        bist_done;
  logic [9:0]                  bist_fail;
  logic                        scan_en;
  logic                        test_mode;
  logic [TILE_CHAINS-1:0]      scan_in;
  logic [TILE_CHAINS-1:0]      scan_out;

  pcs_tile dut (.*);

  initial clk = 1'b0;
  always #1 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail_check(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // forward transcoding, four 66-bit blocks -> 257 bits
  function automatic logic [256:0] transcode(input logic [263:0] blocks);
    logic [255:0] payload;
    logic [3:0]   mask;
    logic [256:0] x;
    int           first_control;
    for (int j = 0; j < 4; j++) begin
      payload[64*j +: 64] = blocks[66*j+2 +: 64];
      mask[j] = (blocks[66*j +: 2] == SYNC_DATA);
    end
    if (mask == 4'b1111) begin
      return {payload, 1'b1};
    end
    first_control = 0;
    for (int j = 3; j >= 0; j--) begin
      if (!mask[j]) begin
        first_control = j;
      end
    end
    x = '0;
    x[4:1] = mask;
    for (int i = 0; i < 64*first_control + 4; i++) begin
      x[i+5] = payload[i];
    end
    for (int i = 64*first_control + 8; i < 256; i++) begin
      x[i+1] = payload[i];
    end
    return x;
  endfunction

  // reference reverse transcoding, bit by bit
  function automatic logic [263:0] reverse(input logic [256:0] x, output logic error);
    logic [255:0] payload;
    logic [3:0]   mask;
    logic [3:0]   nibble;
    logic [7:0]   full_type;
    logic         known;
    int           first_control;
    logic [263:0] blocks;
    if (x[0]) begin
      error = 1'b0;
      for (int j = 0; j < 4; j++) begin
        blocks[66*j +: 66] = {x[64*j+1 +: 64], SYNC_DATA};
      end
      return blocks;
    end
    mask = x[4:1];
    first_control = 0;
    for (int j = 3; j >= 0; j--) begin
      if (!mask[j]) begin
        first_control = j;
      end
    end
    nibble = x[64*first_control+5 +: 4];
    known = 1'b0;
    full_type = '0;
    for (int t = 0; t < 11; t++) begin
      if (BLOCK_TYPES[t][3:0] == nibble) begin
        known = 1'b1;
        full_type = BLOCK_TYPES[t];
      end
    end
    for (int i = 0; i < 64*first_control + 4; i++) begin
      payload[i] = x[i+5];
    end
    payload[64*first_control+4 +: 4] = full_type[7:4];
    for (int i = 64*first_control + 8; i < 256; i++) begin
      payload[i] = x[i+1];
    end
    error = (mask == 4'b1111) || !known;
    for (int j = 0; j < 4; j++) begin
      blocks[66*j+2 +: 64] = payload[64*j +: 64];
      if (error) begin
        blocks[66*j +: 2] = SYNC_ERROR;
      end else if (mask[j]) begin
        blocks[66*j +: 2] = SYNC_DATA;
      end else begin
        blocks[66*j +: 2] = SYNC_CONTROL;
      end
    end
    return blocks;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [65:0] data_block();
    return {random64(), SYNC_DATA};
  endfunction

  function automatic logic [65:0] control_block(input int type_index);
    logic [63:0] payload;
    payload = random64();
    payload[7:0] = BLOCK_TYPES[type_index];
    return {payload, SYNC_CONTROL};
  endfunction

  // legal block group with the first control block at position first_control (4 = all data)
  function automatic logic [256:0] legal_group(input int first_control, input int type_index);
    logic [263:0] blocks;
    logic [263:0] back;
    logic         error;
    logic [256:0] x;
    for (int j = 0; j < 4; j++) begin
      if (j < first_control) begin
        blocks[66*j +: 66] = data_block();
      end else if (j == first_control) begin
        blocks[66*j +: 66] = control_block(type_index);
      end else if ($urandom_range(1, 0) == 1) begin
        blocks[66*j +: 66] = data_block();
      end else begin
        blocks[66*j +: 66] = control_block($urandom_range(10, 0));
      end
    end
    x = transcode(blocks);
    back = reverse(x, error);
    if (error || back != blocks) begin
      $fatal(1, "testbench transcoding does not round trip");
    end
    return x;
  endfunction

  // unknown kept nibble at the first control block
  function automatic logic [256:0] unknown_group(input logic [3:0] nibble);
    logic [256:0] x;
    int           first_control;
    x = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 1'b0};
    x[0] = 1'b0;
    first_control = $urandom_range(3, 0);
    x[4:1] = 4'b1111;
    x[first_control+1] = 1'b0;
    for (int j = 0; j < first_control; j++) begin
      x[j+1] = 1'b1;
    end
    x[64*first_control+5 +: 4] = nibble;
    return x;
  endfunction

  function automatic logic [256:0] mask_error_group();
    logic [256:0] x;
    x = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 1'b0};
    x[0] = 1'b0;
    x[4:1] = 4'b1111;
    return x;
  endfunction

  // block list: directed cases first, then a random mix
  logic [256:0] block_list [$];

  task automatic build_block_list(input int total);
    logic [3:0] unknown_nibbles [5] = '{4'h0, 4'h3, 4'h5, 4'h6, 4'hD};
    block_list.delete();
    for (int position = 0; position < 4; position++) begin
      for (int t = 0; t < 11; t++) begin
        block_list.push_back(legal_group(position, t));
      end
    end
    for (int i = 0; i < 4; i++) begin
      block_list.push_back(legal_group(4, 0));
    end
    foreach (unknown_nibbles[i]) begin
      block_list.push_back(unknown_group(unknown_nibbles[i]));
    end
    for (int i = 0; i < 3; i++) begin
      block_list.push_back(mask_error_group());
    end
    while (block_list.size() < total) begin
      int choice;
      choice = $urandom_range(99, 0);
      if (choice < 40) begin
        block_list.push_back(legal_group(4, 0));
      end else if (choice < 90) begin
        block_list.push_back(legal_group($urandom_range(3, 0), $urandom_range(10, 0)));
      end else if (choice < 95) begin
        block_list.push_back(unknown_group(unknown_nibbles[$urandom_range(4, 0)]));
      end else begin
        block_list.push_back(mask_error_group());
      end
    end
  endtask

  // expected contents
  logic [ENTRY_BITS-1:0] bank_expect [2][$];
  logic [ENTRY_BITS-1:0] drain_expect [$];
  int                    drained_expect [$];
  logic [15:0]           sequence_base = 16'hFFF0;

  function automatic logic [ENTRY_BITS-1:0] entry_of(input logic [256:0] x, input logic [15:0] seq,
                                                     input logic [3:0] lane, input logic first);
    logic [263:0] blocks;
    logic         error;
    blocks = reverse(x, error);
    return {2'b00, first, error, lane, seq, blocks};
  endfunction

  task automatic idle_inputs();
    rx_data = '0;
    rx_valid = '0;
    dsk_release = 1'b0;
    dsk_read = 1'b0;
    bus_valid = '0;
    bus_data = '0;
    bus_bank = '0;
    bus_lane = '0;
    bus_first = '0;
    bus_seq = '0;
    handover_valid = 1'b0;
    handover_bank = 1'b0;
    handover_count = '0;
    credit_valid = 1'b0;
    credit_load = 1'b0;
    credit_count = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_tile = '0;
    reg_addr = '0;
    reg_wdata = '0;
    bist_start = 1'b0;
  endtask

  // One bus cycle. want[b] asks for a slot of local bank b; other valid slots go to other
  // banks, and invalid slots carry this tile's bank number to check the valid gating.
  task automatic bus_cycle(input logic [1:0] want, input logic token, input logic token_bank,
                           input logic [8:0] token_count);
    int           valid_count;
    int           own_position [2];
    logic [SLOTS-1:0] valid;
    logic [256:0] x;
    logic [3:0]   lane;
    logic         first;
    int           below;
    @(negedge clk);
    idle_inputs();
    valid_count = $urandom_range(SLOTS, want[0] + want[1]);
    valid = '0;
    for (int k = 0; k < valid_count; k++) begin
      valid[k] = 1'b1;
    end
    own_position[0] = -1;
    own_position[1] = -1;
    for (int b = 0; b < 2; b++) begin
      if (want[b]) begin
        do begin
          own_position[b] = $urandom_range(valid_count - 1, 0);
        end while (b == 1 && own_position[1] == own_position[0]);
      end
    end
    bus_seq = sequence_base;
    below = 0;
    for (int k = 0; k < SLOTS; k++) begin
      bus_data[257*k +: 257] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 1'b1};
      bus_lane[4*k +: 4] = 4'($urandom());
      bus_first[k] = 1'($urandom());
      if (!valid[k]) begin
        bus_bank[4*k +: 4] = {TILE, 1'($urandom())};
      end else begin
        logic [3:0] other;
        do begin
          other = 4'($urandom());
        end while (other[3:1] == TILE);
        bus_bank[4*k +: 4] = other;
      end
      for (int b = 0; b < 2; b++) begin
        if (own_position[b] == k) begin
          x = block_list.pop_front();
          lane = bus_lane[4*k +: 4];
          first = bus_first[k];
          bus_data[257*k +: 257] = x;
          bus_bank[4*k +: 4] = {TILE, b[0]};
          bank_expect[b].push_back(entry_of(x, sequence_base + 16'(below), lane, first));
        end
      end
      if (valid[k]) begin
        below++;
      end
    end
    bus_valid = valid;
    sequence_base = sequence_base + 16'(valid_count);
    if (token) begin
      handover_valid = 1'b1;
      handover_bank = token_bank;
      handover_count = token_count;
      if (int'(token_count) != bank_expect[token_bank].size()) begin
        $fatal(1, "testbench handover count mismatch");
      end
      while (bank_expect[token_bank].size() > 0) begin
        drain_expect.push_back(bank_expect[token_bank].pop_front());
      end
      drained_expect.push_back(int'(token_bank));
    end
  endtask

  task automatic quiet_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  task automatic send_credit(input logic load, input logic [15:0] count);
    @(negedge clk);
    idle_inputs();
    credit_valid = 1'b1;
    credit_load = load;
    credit_count = count;
    @(negedge clk);
    idle_inputs();
  endtask

  // register access, response expected exactly two cycles after the request cycle
  task automatic register_access(input logic write, input logic [2:0] tile, input logic [7:0] addr,
                                 input logic answer, input logic error, input logic [31:0] data);
    @(negedge clk);
    idle_inputs();
    reg_valid = 1'b1;
    reg_write = write;
    reg_tile = tile;
    reg_addr = addr;
    reg_wdata = 32'hA5A5_0000 | 32'(addr);
    @(negedge clk);
    idle_inputs();
    if (reg_rsp_valid || reg_rsp_error || reg_rsp_rdata != '0) begin
      fail_check("register response one cycle early");
    end
    @(negedge clk);
    if (reg_rsp_valid != answer || reg_rsp_error != (answer && error) || reg_rsp_rdata != (answer ? data : 32'd0)) begin
      fail_check($sformatf("register %0s tile %0d addr %02h: got valid %b error %b data %08h, want %b %b %08h",
                           write ? "write" : "read", tile, addr, reg_rsp_valid, reg_rsp_error, reg_rsp_rdata,
                           answer, answer && error, answer ? data : 32'd0));
    end
    @(negedge clk);
    if (reg_rsp_valid || reg_rsp_error || reg_rsp_rdata != '0) begin
      fail_check("register response longer than one cycle");
    end
  endtask

  task automatic read_register(input logic [7:0] addr, input logic [31:0] data);
    register_access(1'b0, TILE, addr, 1'b1, 1'b0, data);
  endtask

  // monitors: macro read and write edges, drain output, drained reports
  int  read_edges [$];
  int  last_write_edge [2] = '{-1, -1};
  int  last_read_edge [2] = '{-1, -1};
  int  first_read_gap = -1;
  int  drained_count = 0;
  int  drain_outputs = 0;
  bit  expect_no_reads = 1'b0;
  bit  bank_reading [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    logic write_now [2];
    logic read_now [2];
    write_now[0] = dut.u_capture_bank_0.u_ram_low.wr_en && !dut.u_capture_bank_0.u_ram_low.bist_sel;
    write_now[1] = dut.u_capture_bank_1.u_ram_low.wr_en && !dut.u_capture_bank_1.u_ram_low.bist_sel;
    read_now[0] = dut.u_capture_bank_0.u_ram_low.rd_en && !dut.u_capture_bank_0.u_ram_low.bist_sel;
    read_now[1] = dut.u_capture_bank_1.u_ram_low.rd_en && !dut.u_capture_bank_1.u_ram_low.bist_sel;
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if ((b == 0 ? dut.u_capture_bank_0.u_ram_low.rd_en : dut.u_capture_bank_1.u_ram_low.rd_en) &&
            (b == 0 ? dut.u_capture_bank_0.u_ram_low.bist_sel : dut.u_capture_bank_1.u_ram_low.bist_sel)) begin
          fail_check($sformatf("drain read of bank %0d while the bist owns it", b));
        end
        if (write_now[b]) begin
          last_write_edge[b] = cycle;
          if (bank_reading[b]) begin
            fail_check($sformatf("write to bank %0d while it is being drained", b));
          end
        end
        if (read_now[b]) begin
          if (expect_no_reads) begin
            fail_check("read issued without credit");
          end
          if (!bank_reading[b]) begin
            bank_reading[b] = 1'b1;
            if (cycle <= last_write_edge[b]) begin
              fail_check($sformatf("first read of bank %0d at edge %0d not after last write at %0d",
                                   b, cycle, last_write_edge[b]));
            end
            if (first_read_gap < 0 || cycle - last_write_edge[b] < first_read_gap) begin
              first_read_gap = cycle - last_write_edge[b];
            end
          end
          last_read_edge[b] = cycle;
          read_edges.push_back(cycle);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      int edge_of_read;
      drain_outputs++;
      if (read_edges.size() == 0) begin
        fail_check("drain output without a read");
      end else begin
        edge_of_read = read_edges.pop_front();
        // the output register loaded at the edge before this one
        if (cycle - 1 != edge_of_read + 2) begin
          fail_check($sformatf("drain output register loaded %0d edges after the read edge", cycle - 1 - edge_of_read));
        end
      end
      if (drain_expect.size() == 0) begin
        fail_check("unexpected drain output");
      end else begin
        logic [ENTRY_BITS-1:0] want;
        want = drain_expect.pop_front();
        if (drain_data !== want) begin
          fail_check($sformatf("drain entry %0d mismatch\n  got  %072h\n  want %072h", drain_outputs - 1, drain_data, want));
        end
      end
    end
    if (rst_n && drained_valid) begin
      drained_count++;
      if (drained_expect.size() == 0) begin
        fail_check("unexpected drained report");
      end else begin
        int want_bank;
        want_bank = drained_expect.pop_front();
        if (int'(drained_bank) != want_bank) begin
          fail_check($sformatf("drained bank %0d, want %0d", drained_bank, want_bank));
        end
        if (cycle - 1 != last_read_edge[drained_bank]) begin
          fail_check($sformatf("drained register loaded at edge %0d, last read edge %0d", cycle - 1,
                               last_read_edge[drained_bank]));
        end
        bank_reading[drained_bank] = 1'b0;
      end
    end
  end

  // fill one bank with count entries, the handover with the last write or later
  task automatic fill_bank(input int bank, input int count, input bit token_later);
    int sent;
    sent = 0;
    while (sent < count) begin
      logic [1:0] want;
      bit         last;
      want = '0;
      if ($urandom_range(3, 0) != 0) begin
        want[bank] = 1'b1;
      end
      last = want[bank] && (sent + 1 == count);
      bus_cycle(want, last && !token_later, bank[0], 9'(count));
      if (want[bank]) begin
        sent++;
      end
    end
    if (token_later) begin
      quiet_cycles($urandom_range(5, 0));
      bus_cycle(2'b00, 1'b1, bank[0], 9'(count));
    end
    quiet_cycles(1);
  endtask

  task automatic wait_drained(input int reports, input int limit);
    int waited;
    waited = 0;
    while (drained_count < reports && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (drained_count < reports) begin
      fail_check($sformatf("drained report %0d missing", reports));
    end
    quiet_cycles(6);
  endtask

  task automatic run_bist(input logic [9:0] want_fail, output int cycles);
    int start_cycle;
    @(negedge clk);
    idle_inputs();
    bist_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    idle_inputs();
    repeat (3) @(negedge clk);
    if (bist_done) begin
      fail_check("bist done not cleared by the run");
    end
    // a second start during the run is ignored
    bist_start = 1'b1;
    @(negedge clk);
    idle_inputs();
    while (!bist_done && cycle - start_cycle < 4000) begin
      @(negedge clk);
    end
    cycles = cycle - start_cycle;
    if (!bist_done) begin
      fail_check("bist did not finish");
    end
    if (bist_fail != want_fail) begin
      fail_check($sformatf("bist fail %010b, want %010b", bist_fail, want_fail));
    end
    $display("bist run: %0d cycles, fail %010b", cycles, bist_fail);
    repeat (20) @(negedge clk);
    if (!bist_done || bist_fail != want_fail) begin
      fail_check("bist result not held");
    end
    read_register(REG_TILE_BIST, {21'd0, want_fail, 1'b1});
  endtask

  // drop what a bist start discarded
  task automatic forget_pending();
    drain_expect.delete();
    drained_expect.delete();
    drained_count = 0;
    bank_reading[0] = 1'b0;
    bank_reading[1] = 1'b0;
  endtask

  // flows
  int         outputs_before;
  string      test_name;
  logic [9:0] want_fail;
  int         bist_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "capture";
    end
    if (!$value$plusargs("expect_fail=%h", want_fail)) begin
      want_fail = '0;
    end
    idle_inputs();
    tile_id = TILE;
    marker_period = 16'd16;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if ($isunknown({lane_locked, word_written, marker_beat, dsk_valid, drained_valid, drain_valid,
                    reg_rsp_valid, reg_rsp_error, reg_rsp_rdata, bist_done, bist_fail, scan_out})) begin
      fail_check("control output unknown after reset");
    end

    // registers after reset
    read_register(REG_TILE_ID, 32'(TILE));
    read_register(REG_TILE_CREDIT, 32'd0);
    read_register(REG_TILE_DRAINED, 32'd0);
    read_register(REG_TILE_BIST, 32'd0);
    register_access(1'b0, TILE, 8'h05, 1'b1, 1'b1, 32'd0);
    register_access(1'b0, TILE, 8'hFF, 1'b1, 1'b1, 32'd0);
    register_access(1'b1, TILE, REG_TILE_ID, 1'b1, 1'b1, 32'd0);
    register_access(1'b1, TILE, REG_TILE_CREDIT, 1'b1, 1'b1, 32'd0);
    register_access(1'b0, TILE - 3'd1, REG_TILE_ID, 1'b0, 1'b0, 32'd0);
    register_access(1'b1, TILE + 3'd1, 8'h07, 1'b0, 1'b0, 32'd0);

    if (test_name == "collision") begin
      // breaks the scheduler's rule on purpose: bank 0 written while it is read
      build_block_list(400);
      send_credit(1'b1, 16'd1000);
      fill_bank(0, 256, 1'b0);
      fill_bank(0, 40, 1'b0);
    end else if (test_name == "bist") begin
      run_bist(want_fail, bist_cycles);
      run_bist(want_fail, bist_cycles);
    end else begin
      build_block_list(2200);

      // initial credit of zero: nothing may be read
      send_credit(1'b1, 16'd0);
      read_register(REG_TILE_CREDIT, 32'h0001_0000);
      expect_no_reads = 1'b1;

      // full bank 0, handover with the last write
      fill_bank(0, 256, 1'b0);
      quiet_cycles(20);
      if (drain_outputs != 0) begin
        fail_check("drain output without credit");
      end
      expect_no_reads = 1'b0;

      // a small credit return drains bank 0 while bank 1 fills, then a stall at zero credit
      send_credit(1'b0, 16'd30);
      fill_bank(1, 100, 1'b1);
      quiet_cycles(20);
      if (drain_outputs != 30) begin
        fail_check($sformatf("%0d entries drained on 30 credits", drain_outputs));
      end
      read_register(REG_TILE_CREDIT, 32'h0001_0000);
      read_register(REG_TILE_DRAINED, 32'd30);

      // a load releases the rest of both banks
      send_credit(1'b1, 16'd1000);
      wait_drained(2, 2000);
      if (drain_expect.size() != 0) begin
        fail_check($sformatf("%0d entries not drained", drain_expect.size()));
      end
      read_register(REG_TILE_DRAINED, 32'd356);
      read_register(REG_TILE_CREDIT, 32'h0001_0000 | 32'(1000 - 326));

      // saturation, then a load
      send_credit(1'b0, 16'hFFFF);
      read_register(REG_TILE_CREDIT, 32'h0001_FFFF);
      send_credit(1'b1, 16'd5000);

      // full bank with credit at hand: the first read follows the token
      first_read_gap = -1;
      fill_bank(0, 256, 1'b0);
      fill_bank(1, 1, 1'b0);
      wait_drained(4, 1000);
      $display("first read after the last write: %0d edges", first_read_gap);
      read_register(REG_TILE_CREDIT, 32'h0001_0000 | 32'(5000 - 257));

      // bist start with a bank waiting for credit: the queue is cleared, credits are kept
      send_credit(1'b1, 16'd40);
      fill_bank(0, 200, 1'b0);
      quiet_cycles(60);
      if (drain_outputs != 653) begin
        fail_check($sformatf("%0d entries drained before bist, want 653", drain_outputs));
      end
      run_bist(want_fail, bist_cycles);
      forget_pending();
      send_credit(1'b0, 16'd300);
      quiet_cycles(30);
      if (drain_outputs != 653) begin
        fail_check("cancelled bank read after bist");
      end
      read_register(REG_TILE_CREDIT, 32'h0001_0000 | 32'd300);

      // bist start while a bank is being read: reads already issued complete
      fill_bank(1, 256, 1'b0);
      quiet_cycles(12);
      outputs_before = drain_outputs;
      run_bist(want_fail, bist_cycles);
      $display("bist start during a drain: %0d entries drained before it", drain_outputs - outputs_before);
      if (read_edges.size() != 0) begin
        fail_check("reads without output after bist");
      end
      forget_pending();
      read_register(REG_TILE_CREDIT, 32'h0001_0000 | 32'(300 - (drain_outputs - 653)));
      outputs_before = drain_outputs;

      // capture after bist: pointers and queue start over
      send_credit(1'b1, 16'd400);
      fill_bank(0, 20, 1'b1);
      fill_bank(1, 256, 1'b0);
      wait_drained(2, 1000);
      if (drain_expect.size() != 0 || drain_outputs != outputs_before + 276) begin
        fail_check($sformatf("%0d entries not drained after bist", drain_expect.size()));
      end
      read_register(REG_TILE_CREDIT, 32'h0001_0000 | 32'(400 - 276));
      read_register(REG_TILE_DRAINED, 32'(drain_outputs));
    end

    quiet_cycles(10);
    if (errors != 0) begin
      $fatal(1, "capture_tb %s: %0d errors", test_name, errors);
    end
    $display("PASS capture_tb %s: %0d entries drained, %0d cycles", test_name, drain_outputs, cycle);
    $finish;
  end

endmodule

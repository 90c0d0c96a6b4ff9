module control_tb;
  import quenda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // pins
  logic [TILES-1:0]             credit_valid = '0;
  logic [TILES*64-1:0]          credit_data = '0;
  logic [TILES-1:0]             status_valid;
  logic [TILES*64-1:0]          status_data;
  logic [TILES*ENTRY_BITS-1:0]  drain_data;
  logic [TILES-1:0]             drain_valid;
  logic                         bist_start = 1'b0;
  logic                         bist_done;
  logic                         bist_fail;

  // tile side
  logic [TILES*ENTRY_BITS-1:0]  tile_drain_data = '0;
  logic [TILES-1:0]             tile_drain_valid = '0;
  logic [TILES-1:0]             tile_credit_valid;
  logic [TILES-1:0]             tile_credit_load;
  logic [TILES*CREDIT_BITS-1:0] tile_credit_count;
  logic [TILES-1:0]             initial_credit_received;
  logic [TILES-1:0]             request_valid;
  logic [TILES*64-1:0]          request_word;
  logic                         response_valid;
  logic [2:0]                   response_port;
  logic [63:0]                  response_word;
  logic                         reg_valid;
  logic                         reg_write;
  logic [2:0]                   reg_tile;
  logic [7:0]                   reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_rsp_valid;
  logic                         reg_rsp_error;
  logic [31:0]                  reg_rsp_rdata;
  logic                         capture_enable;
  logic [15:0]                  marker_period;
  logic [15:0]                  idle_timeout;
  logic [LANES-1:0]             lane_locked = 16'hA5C3;
  logic                         released = 1'b1;
  logic                         capture_idle = 1'b0;
  logic [LANES*4-1:0]           lane_map = 64'hFEDC_BA98_7654_3210;
  logic [31:0]                  block_count = 32'd1234;
  logic [31:0]                  drop_count = 32'd77;
  logic                         restart = 1'b0;
  logic                         drop_count_clear;
  logic                         bist_running;
  logic                         bist_done_all;
  logic                         bist_any_fail;
  logic [TILES-1:0]             bist_fail_summary;
  logic                         bist_request;
  logic                         tile_bist_start;
  logic                         scheduler_clear;
  logic                         capture_run;
  logic [TILES-1:0]             tile_bist_done;
  logic [TILES*10-1:0]          tile_bist_fail;

  north_io u_north_io (.rst_n({TILES{rst_n}}), .*);

  config_decoder u_config_decoder (.*);

  bist_control u_bist_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_start        (bist_start),
    .capture_enable    (capture_enable),
    .bist_request      (bist_request),
    .tile_bist_done    (tile_bist_done),
    .tile_bist_fail    (tile_bist_fail),
    .tile_bist_start   (tile_bist_start),
    .scheduler_clear   (scheduler_clear),
    .capture_run       (capture_run),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_done_all     (bist_done_all),
    .bist_any_fail     (bist_any_fail),
    .bist_fail_summary (bist_fail_summary)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // tile register model: read of address a on tile t answers {t, a}; writes are refused;
  // four cycles as through the top registers and the tile's own two
  logic [3:0]  tile_pipe_valid;
  logic [3:0]  tile_pipe_error;
  logic [31:0] tile_pipe_rdata [4];
  int          tile_requests = 0;

  always_ff @(posedge clk) begin
    tile_pipe_valid <= {tile_pipe_valid[2:0], reg_valid};
    tile_pipe_error <= {tile_pipe_error[2:0], reg_valid && (reg_write || reg_addr > 8'h04)};
    tile_pipe_rdata[0] <= (reg_valid && !reg_write && reg_addr <= 8'h04) ? {21'd0, reg_tile, reg_addr} : 32'd0;
    for (int i = 1; i < 4; i++) begin
      tile_pipe_rdata[i] <= tile_pipe_rdata[i - 1];
    end
    if (reg_valid) begin
      tile_requests++;
    end
  end

  assign reg_rsp_valid = tile_pipe_valid[3];
  assign reg_rsp_error = tile_pipe_error[3];
  assign reg_rsp_rdata = tile_pipe_rdata[3];

  // tile BIST model: done 200 cycles after the start pulse, fail bits as set by the test
  int          bist_countdown = -1;
  logic [TILES*10-1:0] bist_fail_inject = '0;
  int          tile_bist_starts = 0;
  int          clears = 0;
  logic        clear_delayed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_bist_done <= '0;
      tile_bist_fail <= '0;
    end else if (tile_bist_start) begin
      tile_bist_done <= '0;
      tile_bist_fail <= '0;
      bist_countdown <= 200;
      tile_bist_starts++;
    end else if (bist_countdown == 0) begin
      tile_bist_done <= '1;
      tile_bist_fail <= bist_fail_inject;
      bist_countdown <= -1;
    end else if (bist_countdown > 0) begin
      bist_countdown <= bist_countdown - 1;
    end
    clear_delayed <= scheduler_clear;
    if (scheduler_clear && !clear_delayed) begin
      clears++;
    end
  end

  // status packets and credits seen per port
  logic [63:0] status_seen [TILES][$];
  int          credit_loads [TILES];
  int          credit_adds [TILES];
  logic [15:0] credit_last [TILES];
  int          drop_clears = 0;
  int          status_order [$];

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (status_valid[t]) begin
        status_seen[t].push_back(status_data[64*t +: 64]);
        status_order.push_back(t);
      end
      if (tile_credit_valid[t]) begin
        if (tile_credit_load[t]) begin
          credit_loads[t]++;
        end else begin
          credit_adds[t]++;
        end
        credit_last[t] = tile_credit_count[16*t +: 16];
      end
    end
    if (drop_count_clear) begin
      drop_clears++;
    end
    cycle++;
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] request(input logic [3:0] opcode, input logic [3:0] target,
                                           input logic [7:0] address, input logic [31:0] data);
    return {WORD_REQUEST, opcode, target, 4'd0, address, 8'd0, data};
  endfunction

  // drive one word on each port set in mask for one cycle
  task automatic drive(input logic [TILES-1:0] mask, input logic [63:0] word [TILES]);
    credit_valid = mask;
    for (int t = 0; t < TILES; t++) begin
      credit_data[64*t +: 64] = word[t];
    end
    step(1);
    credit_valid = '0;
  endtask

  task automatic send(input int port, input logic [63:0] word);
    logic [63:0] words [TILES];
    for (int t = 0; t < TILES; t++) begin
      words[t] = '0;
    end
    words[port] = word;
    drive(TILES'(1) << port, words);
  endtask

  // waits for one status packet on port and checks it
  task automatic expect_status(input int port, input logic [63:0] expected, input string name);
    int waited;
    waited = 0;
    while (status_seen[port].size() == 0 && waited < 200) begin
      step(1);
      waited++;
    end
    if (status_seen[port].size() == 0) begin
      fail($sformatf("%s: no status on port %0d", name, port));
    end else begin
      logic [63:0] seen;
      seen = status_seen[port].pop_front();
      if (seen !== expected) begin
        fail($sformatf("%s: port %0d status %h, expected %h", name, port, seen, expected));
      end
    end
  endtask

  function automatic logic [63:0] response(input logic [3:0] opcode, input logic [3:0] target,
                                            input logic error, input logic [7:0] address,
                                            input logic [31:0] data);
    return {STATUS_RESPONSE, opcode, target, 3'd0, error, address, 8'd0, data};
  endfunction

  task automatic top_access(input int port, input logic [3:0] opcode, input logic [7:0] address,
                            input logic [31:0] data, input logic error, input logic [31:0] result,
                            input string name);
    send(port, request(opcode, TARGET_TOP, address, data));
    expect_status(port, response(opcode, TARGET_TOP, error, address, error ? 32'd0 : result), name);
  endtask

  task automatic check_quiet(input string name);
    step(20);
    for (int t = 0; t < TILES; t++) begin
      if (status_seen[t].size() != 0) begin
        fail($sformatf("%s: unexpected status on port %0d: %h", name, t, status_seen[t][0]));
        status_seen[t].delete();
      end
    end
  endtask

  initial begin
    logic [63:0] words [TILES];

    // a credit and a request during reset are not taken
    credit_valid = '1;
    for (int t = 0; t < TILES; t++) begin
      credit_data[64*t +: 64] = {WORD_INITIAL_CREDIT, 44'd0, 16'd999};
    end
    step(8);
    credit_valid = '0;
    step(2);
    rst_n = 1'b1;

    // one reset status packet per port
    step(6);
    for (int t = 0; t < TILES; t++) begin
      if (status_seen[t].size() != 1 || status_seen[t][0] !== {STATUS_RESET, 60'd0}) begin
        fail($sformatf("reset status on port %0d: %0d packets", t, status_seen[t].size()));
      end
      status_seen[t].delete();
      if (credit_loads[t] != 0 || initial_credit_received[t]) begin
        fail("credit taken during reset");
      end
    end

    // before the initial credit, returns and requests are ignored
    for (int t = 0; t < TILES; t++) begin
      words[t] = {WORD_CREDIT_RETURN, 44'd0, 16'd5};
    end
    drive('1, words);
    for (int t = 0; t < TILES; t++) begin
      words[t] = request(OPCODE_READ, TARGET_TOP, REG_ID, 32'd0);
    end
    drive('1, words);
    check_quiet("before initial credit");
    for (int t = 0; t < TILES; t++) begin
      if (credit_adds[t] != 0 || credit_loads[t] != 0) begin
        fail($sformatf("port %0d passed a credit before its initial credit", t));
      end
    end

    // initial credit loads, returns add, other types are ignored
    for (int t = 0; t < TILES; t++) begin
      send(t, {WORD_INITIAL_CREDIT, 44'd0, 16'(100 + t)});
    end
    step(3);
    for (int t = 0; t < TILES; t++) begin
      if (credit_loads[t] != 1 || credit_last[t] != 16'(100 + t) || !initial_credit_received[t]) begin
        fail($sformatf("initial credit on port %0d not loaded", t));
      end
    end
    send(2, {WORD_CREDIT_RETURN, 44'd0, 16'd7});
    send(2, {4'h5, 44'd0, 16'd9});
    send(2, {WORD_INITIAL_CREDIT, 44'd0, 16'd300});
    step(3);
    if (credit_adds[2] != 1 || credit_loads[2] != 2 || credit_last[2] != 16'd300) begin
      fail("credit return or second initial credit on port 2");
    end
    check_quiet("credits");

    // top register reads
    top_access(3, OPCODE_READ, REG_ID, 32'd0, 1'b0, DESIGN_ID, "read ID");
    top_access(0, OPCODE_READ, REG_CONTROL, 32'd0, 1'b0, 32'd1, "read CONTROL");
    top_access(1, OPCODE_READ, REG_MARKER_PERIOD, 32'd0, 1'b0, 32'd4096, "read MARKER_PERIOD");
    top_access(4, OPCODE_READ, REG_IDLE_TIMEOUT, 32'd0, 1'b0, 32'd64, "read IDLE_TIMEOUT");
    top_access(5, OPCODE_READ, REG_LOCK_STATUS, 32'd0, 1'b0, 32'h0001_A5C3, "read LOCK_STATUS");
    top_access(6, OPCODE_READ, REG_LANE_MAP_LOW, 32'd0, 1'b0, 32'h7654_3210, "read LANE_MAP_LOW");
    top_access(7, OPCODE_READ, REG_LANE_MAP_HIGH, 32'd0, 1'b0, 32'hFEDC_BA98, "read LANE_MAP_HIGH");
    top_access(0, OPCODE_READ, REG_BLOCK_COUNT, 32'd0, 1'b0, 32'd1234, "read BLOCK_COUNT");
    top_access(0, OPCODE_READ, REG_DROP_COUNT, 32'd0, 1'b0, 32'd77, "read DROP_COUNT");
    restart = 1'b1;
    step(3);
    restart = 1'b0;
    top_access(0, OPCODE_READ, REG_RESTART_COUNT, 32'd0, 1'b0, 32'd3, "read RESTART_COUNT");

    // writes
    top_access(1, OPCODE_WRITE, REG_IDLE_TIMEOUT, 32'd33, 1'b0, 32'd33, "write IDLE_TIMEOUT");
    if (idle_timeout != 16'd33) begin
      fail("IDLE_TIMEOUT not written");
    end
    top_access(1, OPCODE_WRITE, REG_DROP_COUNT, 32'd0, 1'b0, 32'd0, "write DROP_COUNT");
    if (drop_clears != 1) begin
      fail("DROP_COUNT write did not clear");
    end

    // error cases
    top_access(2, 4'h3, REG_ID, 32'd0, 1'b1, 32'd0, "unknown opcode");
    send(2, request(OPCODE_READ, 4'h9, REG_ID, 32'd0));
    expect_status(2, response(OPCODE_READ, 4'h9, 1'b1, REG_ID, 32'd0), "unknown target");
    top_access(2, OPCODE_READ, 8'h0B, 32'd0, 1'b1, 32'd0, "unknown address");
    top_access(2, OPCODE_WRITE, REG_ID, 32'd5, 1'b1, 32'd0, "write ID");
    top_access(2, OPCODE_WRITE, REG_LOCK_STATUS, 32'd5, 1'b1, 32'd0, "write LOCK_STATUS");
    top_access(2, OPCODE_WRITE, REG_BLOCK_COUNT, 32'd5, 1'b1, 32'd0, "write BLOCK_COUNT");
    top_access(2, OPCODE_WRITE, REG_MARKER_PERIOD, 32'd15, 1'b1, 32'd0, "MARKER_PERIOD below 16");
    top_access(2, OPCODE_WRITE, REG_IDLE_TIMEOUT, 32'd0, 1'b1, 32'd0, "IDLE_TIMEOUT zero");
    if (marker_period != 16'd4096 || idle_timeout != 16'd33) begin
      fail("refused write changed a register");
    end

    // tile targets
    send(4, request(OPCODE_READ, 4'd6, REG_TILE_CREDIT, 32'd0));
    expect_status(4, response(OPCODE_READ, 4'd6, 1'b0, REG_TILE_CREDIT, 32'h0000_0603), "tile read");
    send(4, request(OPCODE_WRITE, 4'd6, REG_TILE_ID, 32'd1));
    expect_status(4, response(OPCODE_WRITE, 4'd6, 1'b1, REG_TILE_ID, 32'd0), "tile write");

    // two ports write one register in one cycle: both served in round-robin order; the last
    // port served was 4, so port 5 comes before port 2
    for (int t = 0; t < TILES; t++) begin
      words[t] = '0;
    end
    step(5);
    words[2] = request(OPCODE_WRITE, TARGET_TOP, REG_MARKER_PERIOD, 32'd100);
    words[5] = request(OPCODE_WRITE, TARGET_TOP, REG_MARKER_PERIOD, 32'd200);
    status_order.delete();
    drive(8'b0010_0100, words);
    expect_status(2, response(OPCODE_WRITE, TARGET_TOP, 1'b0, REG_MARKER_PERIOD, 32'd100), "collision port 2");
    expect_status(5, response(OPCODE_WRITE, TARGET_TOP, 1'b0, REG_MARKER_PERIOD, 32'd200), "collision port 5");
    step(2);
    if (marker_period != 16'd100 || status_order.size() != 2 || status_order[0] != 5) begin
      fail($sformatf("collision: marker period %0d, expected 100 (port 2 served after port 5)", marker_period));
    end

    // the last port served was 2, so port 6 comes before port 1
    words[2] = '0;
    words[5] = '0;
    words[1] = request(OPCODE_WRITE, TARGET_TOP, REG_MARKER_PERIOD, 32'd16);
    words[6] = request(OPCODE_WRITE, TARGET_TOP, REG_MARKER_PERIOD, 32'd300);
    status_order.delete();
    drive(8'b0100_0010, words);
    expect_status(1, response(OPCODE_WRITE, TARGET_TOP, 1'b0, REG_MARKER_PERIOD, 32'd16), "collision port 1");
    expect_status(6, response(OPCODE_WRITE, TARGET_TOP, 1'b0, REG_MARKER_PERIOD, 32'd300), "collision port 6");
    step(2);
    if (marker_period != 16'd16 || status_order.size() != 2 || status_order[0] != 6) begin
      fail($sformatf("collision: marker period %0d, expected 16 (port 1 served after port 6)", marker_period));
    end

    // every port at once: one status each
    for (int t = 0; t < TILES; t++) begin
      words[t] = request(OPCODE_READ, TARGET_TOP, REG_ID, 32'd0);
    end
    drive('1, words);
    for (int t = 0; t < TILES; t++) begin
      expect_status(t, response(OPCODE_READ, TARGET_TOP, 1'b0, REG_ID, DESIGN_ID), "all ports");
    end

    // a second request while one is outstanding is ignored
    send(3, request(OPCODE_READ, TARGET_TOP, REG_ID, 32'd0));
    send(3, request(OPCODE_READ, TARGET_TOP, REG_CONTROL, 32'd0));
    expect_status(3, response(OPCODE_READ, TARGET_TOP, 1'b0, REG_ID, DESIGN_ID), "outstanding");
    check_quiet("outstanding");

    // BIST start refused while capture is not idle
    top_access(0, OPCODE_WRITE, REG_BIST, 32'd1, 1'b1, 32'd0, "BIST refused");
    step(50);
    if (tile_bist_starts != 0 || bist_running) begin
      fail("refused BIST start ran");
    end

    // stop capture; once idle the packet start is taken
    top_access(0, OPCODE_WRITE, REG_CONTROL, 32'd0, 1'b0, 32'd0, "capture off");
    step(3);
    if (capture_run) begin
      fail("capture_run with capture disabled");
    end
    capture_idle = 1'b1;
    bist_fail_inject = '0;
    bist_fail_inject[79] = 1'b1;
    top_access(0, OPCODE_WRITE, REG_BIST, 32'd1, 1'b0, 32'd1, "BIST start");
    step(2);
    if (!bist_running || bist_done || !scheduler_clear || capture_run) begin
      fail("BIST not running after the packet start");
    end
    top_access(1, OPCODE_READ, REG_LOCK_STATUS, 32'd0, 1'b0, 32'h0007_A5C3, "LOCK_STATUS while running");

    // a start during the run is ignored
    top_access(2, OPCODE_WRITE, REG_BIST, 32'd1, 1'b0, 32'd1, "BIST start during run");
    step(300);
    if (tile_bist_starts != 1 || clears != 1) begin
      fail($sformatf("BIST: %0d tile starts, %0d clears", tile_bist_starts, clears));
    end
    if (!bist_done || !bist_fail || bist_running || scheduler_clear) begin
      fail("BIST: done or fail pin wrong after the run");
    end
    top_access(3, OPCODE_READ, REG_BIST, 32'd0, 1'b0, 32'h0000_8005, "BIST result");

    // pin start: capture stays stopped while the pin is high
    top_access(0, OPCODE_WRITE, REG_CONTROL, 32'd1, 1'b0, 32'd1, "capture on");
    step(3);
    if (!capture_run) begin
      fail("capture_run not back after the run");
    end
    bist_fail_inject = '0;
    bist_start = 1'b1;
    step(4);
    if (capture_run || !bist_running || bist_done) begin
      fail("pin start did not stop capture and start a run");
    end
    step(300);
    if (tile_bist_starts != 2 || !bist_done || bist_fail) begin
      fail("pin run result");
    end
    if (capture_run) begin
      fail("capture runs while the pin is high");
    end
    bist_start = 1'b0;
    step(4);
    if (!capture_run) begin
      fail("capture did not restart after the pin fell");
    end

    // a reset cancels an outstanding request and sends the reset status again
    send(4, request(OPCODE_READ, 4'd1, REG_TILE_ID, 32'd0));
    step(2);
    rst_n = 1'b0;
    step(40);
    rst_n = 1'b1;
    step(6);
    for (int t = 0; t < TILES; t++) begin
      if (status_seen[t].size() != 1 || status_seen[t][0] !== {STATUS_RESET, 60'd0}) begin
        fail($sformatf("second reset: port %0d sent %0d packets", t, status_seen[t].size()));
      end
      status_seen[t].delete();
    end
    check_quiet("after second reset");

    if (errors == 0) begin
      $display("PASS control_tb");
    end else begin
      $display("FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

module control_top_tb;
  import quenda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [LANES*WORD_BITS-1:0]  rx_data = '0;
  logic [LANES-1:0]            rx_valid = '0;
  logic [TILES*ENTRY_BITS-1:0] drain_data;
  logic [TILES-1:0]            drain_valid;
  logic [TILES-1:0]            credit_valid = '0;
  logic [TILES*64-1:0]         credit_data = '0;
  logic [TILES-1:0]            status_valid;
  logic [TILES*64-1:0]         status_data;
  logic [CHAINS-1:0]           scan_in = '0;
  logic [CHAINS-1:0]           scan_out;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        bist_start = 1'b0;
  logic                        bist_done;
  logic                        bist_fail;

  quenda_pcs dut (.*);

  int errors = 0;
  int cycle = 0;
  int drains = 0;
  logic [63:0] status_seen [TILES][$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (status_valid[t]) begin
        status_seen[t].push_back(status_data[64*t +: 64]);
      end
    end
    if (|drain_valid) begin
      drains++;
    end
    cycle++;
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(input int port, input logic [63:0] word);
    credit_valid = TILES'(1) << port;
    credit_data[64*port +: 64] = word;
    step(1);
    credit_valid = '0;
  endtask

  task automatic access(input int port, input logic [3:0] opcode, input logic [3:0] target,
                        input logic [7:0] address, input logic [31:0] data,
                        input logic error, input logic [31:0] result, input string name);
    int waited;
    logic [63:0] expected;
    send(port, {WORD_REQUEST, opcode, target, 4'd0, address, 8'd0, data});
    expected = {STATUS_RESPONSE, opcode, target, 3'd0, error, address, 8'd0, result};
    waited = 0;
    while (status_seen[port].size() == 0 && waited < 300) begin
      step(1);
      waited++;
    end
    if (status_seen[port].size() == 0) begin
      fail($sformatf("%s: no status", name));
    end else if (status_seen[port][0] !== expected) begin
      fail($sformatf("%s: status %h, expected %h", name, status_seen[port][0], expected));
      void'(status_seen[port].pop_front());
    end else begin
      void'(status_seen[port].pop_front());
    end
  endtask

  initial begin
    step(40);
    rst_n = 1'b1;
    step(20);

    // reset status on every port
    for (int t = 0; t < TILES; t++) begin
      if (status_seen[t].size() != 1 || status_seen[t][0] !== {STATUS_RESET, 60'd0}) begin
        fail($sformatf("port %0d: %0d reset status packets", t, status_seen[t].size()));
      end
      status_seen[t].delete();
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || scan_out !== '0) begin
      fail("east outputs after reset");
    end

    for (int t = 0; t < TILES; t++) begin
      send(t, {WORD_INITIAL_CREDIT, 44'd0, 16'(100 + t)});
    end
    step(10);

    // top and tile registers through the real tiles
    access(0, OPCODE_READ, TARGET_TOP, REG_ID, 32'd0, 1'b0, DESIGN_ID, "top ID");
    for (int t = 0; t < TILES; t++) begin
      access(t, OPCODE_READ, 4'(t), REG_TILE_ID, 32'd0, 1'b0, 32'(t), "tile ID");
      access((t + 3) % TILES, OPCODE_READ, 4'(t), REG_TILE_CREDIT, 32'd0, 1'b0, 32'h0001_0000 | 32'(100 + t), "tile credit");
    end
    access(1, OPCODE_WRITE, 4'd4, REG_TILE_ID, 32'd9, 1'b1, 32'd0, "tile write");

    // BIST through a packet once capture is stopped and idle
    access(2, OPCODE_WRITE, TARGET_TOP, REG_BIST, 32'd1, 1'b1, 32'd0, "BIST while capturing");
    access(2, OPCODE_WRITE, TARGET_TOP, REG_CONTROL, 32'd0, 1'b0, 32'd0, "capture off");
    step(60);
    access(3, OPCODE_READ, TARGET_TOP, REG_LOCK_STATUS, 32'd0, 1'b0, 32'h0002_0000, "capture idle");
    access(3, OPCODE_WRITE, TARGET_TOP, REG_BIST, 32'd1, 1'b0, 32'd1, "BIST start");
    begin
      int waited;
      waited = 0;
      while (!bist_done && waited < 8000) begin
        step(1);
        waited++;
      end
      $display("BIST done after %0d cycles, fail %0b", waited, bist_fail);
    end
    if (!bist_done || bist_fail) begin
      fail("BIST did not pass");
    end
    access(3, OPCODE_READ, TARGET_TOP, REG_BIST, 32'd0, 1'b0, 32'd1, "BIST register");
    access(3, OPCODE_READ, 4'd7, REG_TILE_BIST, 32'd0, 1'b0, 32'd1, "tile BIST register");
    if (drains != 0) begin
      fail("drain valid without capture");
    end

    if (errors == 0) begin
      $display("PASS control_top_tb");
    end else begin
      $display("FAIL control_top_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

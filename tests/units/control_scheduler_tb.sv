module control_scheduler_tb;
  import quenda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [SLOTS-1:0]            block_valid = '0;
  logic [SLOTS*BLOCK_BITS-1:0] block_data = '0;
  logic [SLOTS*4-1:0]          block_lane = '0;
  logic [SLOTS-1:0]            block_first = '0;
  logic                        capture_run = 1'b1;
  logic                        clear = 1'b0;
  logic [15:0]                 idle_timeout = 16'd64;
  logic [TILES-1:0]            drained_valid = '0;
  logic [TILES-1:0]            drained_bank = '0;
  logic                        drop_count_clear = 1'b0;

  logic [SLOTS-1:0]            bus_valid;
  logic [SLOTS*BLOCK_BITS-1:0] bus_data;
  logic [SLOTS*4-1:0]          bus_bank;
  logic [SLOTS*4-1:0]          bus_lane;
  logic [SLOTS-1:0]            bus_first;
  logic [SEQ_BITS-1:0]         bus_seq;
  logic [TILES-1:0]            handover_valid;
  logic [TILES-1:0]            handover_bank;
  logic [TILES*9-1:0]          handover_count;
  logic [31:0]                 block_count;
  logic [31:0]                 drop_count;
  logic                        capture_idle;
  logic                        banks_free;

  bank_scheduler dut (.*);

  int errors = 0;
  int cycle = 0;

  // model of the banks as the tiles see them
  int  bank_fill [BANKS];
  bit  bank_draining [BANKS];
  int  drain_due [BANKS];
  int  drain_delay = 20;
  bit  drain_enable = 1'b1;
  int  handover_cycle [BANKS];
  int  handover_total = 0;
  int  full_handovers = 0;
  int  last_write_cycle [TILES];
  int  sent = 0;
  int  captured = 0;
  int  idle_handovers = 0;
  int  tile_blocks [TILES];
  logic [15:0] sequence_sent = '0;
  int  tile_order [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // one block per cycle in every slot set by mask; data carries the expected sequence number
  task automatic send(input logic [SLOTS-1:0] mask, input logic first);
    logic first_done;
    first_done = 1'b0;
    block_valid = mask;
    block_first = '0;
    for (int k = 0; k < SLOTS; k++) begin
      block_data[BLOCK_BITS*k +: BLOCK_BITS] = '0;
      block_lane[4*k +: 4] = 4'(k + 3);
      if (mask[k]) begin
        if (first && !first_done) begin
          sequence_sent = '0;
          block_first[k] = 1'b1;
          first_done = 1'b1;
        end
        block_data[BLOCK_BITS*k +: 16] = sequence_sent;
        block_data[BLOCK_BITS*k + 16 +: 32] = 32'(sent);
        sequence_sent = sequence_sent + 16'd1;
        sent++;
      end
    end
  endtask

  task automatic idle_input();
    block_valid = '0;
    block_first = '0;
  endtask

  // checks on every cycle's outputs, then the tile drain model
  always @(negedge clk) begin
    if (rst_n) begin
      int placed;
      logic [15:0] banks_seen;
      placed = 0;
      banks_seen = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (bus_valid[k]) begin
          int bank;
          int tile;
          bank = int'(bus_bank[4*k +: 4]);
          tile = bank / 2;
          if (bus_data[BLOCK_BITS*k +: 16] != 16'(bus_seq + 16'(placed))) begin
            fail($sformatf("slot %0d sequence %0d, expected %0d", k, bus_seq + 16'(placed), bus_data[BLOCK_BITS*k +: 16]));
          end
          if (bus_lane[4*k +: 4] != 4'(k + 3)) begin
            fail("lane tag not carried");
          end
          if (banks_seen[bank]) begin
            fail($sformatf("two blocks to bank %0d in one cycle", bank));
          end
          banks_seen[bank] = 1'b1;
          if (bank_draining[bank]) begin
            fail($sformatf("block to bank %0d before it was reported drained", bank));
          end
          if (bank_fill[bank ^ 1] != 0) begin
            fail($sformatf("tile %0d fills both banks", tile));
          end
          if (bank_fill[bank] >= BANK_DEPTH) begin
            fail($sformatf("block to full bank %0d", bank));
          end
          bank_fill[bank]++;
          last_write_cycle[tile] = cycle;
          tile_blocks[tile]++;
          tile_order.push_back(tile);
          placed++;
          captured++;
        end
      end

      for (int t = 0; t < TILES; t++) begin
        if (handover_valid[t]) begin
          int bank;
          bank = 2 * t + int'(handover_bank[t]);
          if (int'(handover_count[9*t +: 9]) != bank_fill[bank] || bank_fill[bank] == 0) begin
            fail($sformatf("handover of bank %0d with count %0d, model %0d", bank, handover_count[9*t +: 9], bank_fill[bank]));
          end
          if (bank_fill[bank] == BANK_DEPTH) begin
            full_handovers++;
          end else begin
            idle_handovers++;
          end
          bank_fill[bank] = 0;
          bank_draining[bank] = 1'b1;
          drain_due[bank] = cycle + drain_delay;
          handover_cycle[bank] = cycle;
          handover_total++;
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (bank_fill[b] == BANK_DEPTH) begin
          fail($sformatf("bank %0d full without a handover in the cycle of its last write", b));
        end
        if (banks_free && bank_draining[b] && handover_cycle[b] < cycle - 1) begin
          fail($sformatf("banks free while bank %0d drains", b));
        end
      end

      // drained reports, one per tile per cycle
      drained_valid = '0;
      drained_bank = '0;
      if (drain_enable) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_draining[b] && drain_due[b] <= cycle && !drained_valid[b / 2]) begin
            drained_valid[b / 2] = 1'b1;
            drained_bank[b / 2] = b[0];
            bank_draining[b] = 1'b0;
          end
        end
      end
    end
    cycle++;
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    idle_input();
    for (int b = 0; b < BANKS; b++) begin
      bank_fill[b] = 0;
      bank_draining[b] = 1'b0;
    end
    step(4);
    rst_n = 1'b1;
  endtask

  // counts checked after the pipeline has settled
  task automatic check_totals(input string name);
    step(4);
    if (int'(block_count) != captured) begin
      fail($sformatf("%s: block_count %0d, captured %0d", name, block_count, captured));
    end
    if (int'(drop_count) != sent - captured) begin
      fail($sformatf("%s: drop_count %0d, dropped %0d", name, drop_count, sent - captured));
    end
  endtask

  initial begin
    reset_all();
    step(1);

    // round robin spread: five a cycle start at tile 0 and the pointer moves past the last tile used
    tile_order.delete();
    for (int c = 0; c < 8; c++) begin
      send(5'b11111, c == 0);
      step(1);
    end
    idle_input();
    step(4);
    if (tile_order.size() != 40) begin
      fail($sformatf("round robin: %0d blocks seen", tile_order.size()));
    end
    for (int i = 0; i < tile_order.size(); i++) begin
      if (tile_order[i] != i % TILES) begin
        fail($sformatf("round robin: block %0d went to tile %0d, expected %0d", i, tile_order[i], i % TILES));
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (tile_blocks[t] != 5) begin
        fail($sformatf("round robin: tile %0d got %0d of 40", t, tile_blocks[t]));
      end
    end

    // first banks are 2t
    for (int t = 0; t < TILES; t++) begin
      if (bank_fill[2 * t] != 5 || bank_fill[2 * t + 1] != 0) begin
        fail($sformatf("tile %0d did not fill bank %0d first", t, 2 * t));
      end
    end

    // line rate with prompt drains: full handovers, bank switch only after drained, no drop
    drain_delay = 280;
    for (int c = 0; c < 3000; c++) begin
      send((c % 17 == 16) ? 5'b01111 : 5'b11111, 1'b0);
      step(1);
    end
    idle_input();
    check_totals("line rate");
    if (full_handovers < 40) begin
      fail($sformatf("line rate: only %0d full handovers", full_handovers));
    end
    if (sent != captured) begin
      fail($sformatf("line rate: %0d blocks dropped", sent - captured));
    end
    $display("line rate: %0d blocks, %0d full handovers", captured, full_handovers);

    // drop when every filling bank is full: no drain reports
    drain_enable = 1'b0;
    for (int c = 0; c < 1200; c++) begin
      send(5'b11111, 1'b0);
      step(1);
    end
    idle_input();
    check_totals("all full");
    if (drop_count == 0) begin
      fail("all full: nothing dropped");
    end
    $display("all full: %0d dropped", drop_count);

    // capture resumes once the drains report
    drain_enable = 1'b1;
    drain_delay = 0;
    step(40);
    begin
      int captured_before;
      captured_before = captured;
      for (int c = 0; c < 20; c++) begin
        send(5'b11111, 1'b0);
        step(1);
      end
      idle_input();
      check_totals("resume");
      if (captured - captured_before != 100) begin
        fail($sformatf("resume: %0d of 100 captured", captured - captured_before));
      end
    end

    // a write clears the drop count
    drop_count_clear = 1'b1;
    step(1);
    drop_count_clear = 1'b0;
    step(2);
    if (drop_count != 0) begin
      fail("drop count not cleared");
    end

    // idle handover after the timeout
    reset_all();
    sent = 0;
    captured = 0;
    idle_handovers = 0;
    idle_timeout = 16'd20;
    step(2);
    send(5'b00111, 1'b1);
    step(1);
    idle_input();
    begin
      int write_cycle;
      step(2);
      write_cycle = cycle - 1;
      step(60);
      if (idle_handovers != 3) begin
        fail($sformatf("idle: %0d handovers, expected 3", idle_handovers));
      end
      for (int t = 0; t < 3; t++) begin
        int waited;
        waited = handover_cycle[2 * t] - last_write_cycle[t];
        if (waited < 20 || waited > 23) begin
          fail($sformatf("idle: tile %0d handed over %0d cycles after its last write", t, waited));
        end
      end
      $display("idle: handover %0d cycles after the last write (timeout 20)", handover_cycle[0] - last_write_cycle[0]);
    end
    if (capture_idle) begin
      fail("capture idle while capture runs");
    end

    // flush when capture stops and the pipeline is empty
    idle_timeout = 16'd1000;
    idle_handovers = 0;
    drain_delay = 50;
    send(5'b11111, 1'b0);
    step(1);
    send(5'b00011, 1'b0);
    step(1);
    idle_input();
    step(10);
    capture_run = 1'b0;
    step(20);
    if (idle_handovers != 0) begin
      fail("flush before the pipeline counted as empty");
    end
    step(30);
    if (idle_handovers != 7) begin
      fail($sformatf("flush: %0d handovers, expected 7", idle_handovers));
    end
    if (capture_idle) begin
      fail("capture idle before the banks were drained");
    end
    step(60);
    if (!capture_idle) begin
      fail("capture not idle after flush and drain");
    end
    check_totals("flush");

    // random slot patterns and drain delays, checked throughout
    capture_run = 1'b1;
    idle_timeout = 16'd40;
    for (int c = 0; c < 20000; c++) begin
      if (c % 500 == 0) begin
        drain_delay = $urandom_range(600, 0);
      end
      if ($urandom_range(9, 0) == 0) begin
        idle_input();
      end else begin
        int low;
        int high;
        logic [SLOTS-1:0] mask;
        low = $urandom_range(4, 0);
        high = $urandom_range(4, low);
        mask = '0;
        for (int k = low; k <= high; k++) begin
          mask[k] = 1'b1;
        end
        send(mask, $urandom_range(999, 0) == 0);
      end
      step(1);
    end
    idle_input();
    check_totals("random");
    $display("random: %0d sent, %0d captured, %0d handovers", sent, captured, handover_total);

    // clear discards every bank
    clear = 1'b1;
    step(1);
    clear = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_fill[b] = 0;
      bank_draining[b] = 1'b0;
    end
    step(2);
    send(5'b11111, 1'b1);
    step(1);
    idle_input();
    step(2);
    for (int t = 0; t < SLOTS; t++) begin
      if (bank_fill[2 * t] != 1) begin
        fail("clear: filling did not restart at bank 2t, tile 0");
      end
    end

    if (errors == 0) begin
      $display("PASS control_scheduler_tb");
    end else begin
      $display("FAIL control_scheduler_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

module drain_latency_tb;

  import quenda_pkg::*;
  import bench_report_pkg::*;
  import line_generator_pkg::*;
  import capture_writer_pkg::*;

  logic clk;
  logic rst_n;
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

  // functional reads at the pins of each bank's low macro (entry bits 127:0), and its read data
  logic [TILES-1:0][1:0] bank_read;
  logic [TILES-1:0][1:0][127:0] bank_data;

`define BANK_PINS(tile, bank) \
  assign bank_read[tile][bank] = dut.u_tile_``tile.u_capture_bank_``bank.u_ram_low.u_macro.ce_in === 1'b1 \
    && dut.u_tile_``tile.u_capture_bank_``bank.u_ram_low.u_macro.we_in === 1'b0 \
    && dut.u_tile_``tile.u_capture_bank_``bank.u_ram_low.bist_sel === 1'b0; \
  assign bank_data[tile][bank] = dut.u_tile_``tile.u_capture_bank_``bank.u_ram_low.u_macro.rd_out;

  `BANK_PINS(0, 0)
  `BANK_PINS(0, 1)
  `BANK_PINS(1, 0)
  `BANK_PINS(1, 1)
  `BANK_PINS(2, 0)
  `BANK_PINS(2, 1)
  `BANK_PINS(3, 0)
  `BANK_PINS(3, 1)
  `BANK_PINS(4, 0)
  `BANK_PINS(4, 1)
  `BANK_PINS(5, 0)
  `BANK_PINS(5, 1)
  `BANK_PINS(6, 0)
  `BANK_PINS(6, 1)
  `BANK_PINS(7, 0)
  `BANK_PINS(7, 1)
`undef BANK_PINS

  localparam int LIMIT = 4;
  localparam int HISTORY = 8;

  line_generator line;
  capture_writer writer [TILES];
  longint cycle;
  int port_delay;
  bit line_enabled;
  event tick;

  // reads waiting for their entry at the port: read cycle, and the data once the macro gives it
  longint read_cycle [TILES][$];
  logic [127:0] read_data [TILES][$];
  bit pending [TILES];
  longint pending_cycle [TILES];
  int pending_bank [TILES];

  // the port as this bench sees it, +port_delay cycles late
  logic [TILES-1:0] valid_history [HISTORY];
  logic [TILES*ENTRY_BITS-1:0] data_history [HISTORY];

  int entries [TILES];
  int latency_count [LIMIT+4];
  int worst;
  int mismatches;
  int orphans;

  initial begin
    clk = 1'b0;
    forever begin
      #0.339;
      clk = ~clk;
    end
  end

  // drive at the falling edge and watch what the rising edge produced
  initial begin
    logic [LANES*WORD_BITS-1:0] lane_data;
    logic [LANES-1:0] lane_valid;
    bit word_valid;
    logic [63:0] word;
    logic [TILES-1:0] seen_valid;
    logic [TILES*ENTRY_BITS-1:0] seen_data;

    forever begin
      @(negedge clk);
      cycle++;
      current_cycle = cycle;

      for (int index = HISTORY - 1; index > 0; index--) begin
        valid_history[index] = valid_history[index-1];
        data_history[index] = data_history[index-1];
      end
      valid_history[0] = drain_valid;
      data_history[0] = drain_data;
      seen_valid = valid_history[port_delay];
      seen_data = data_history[port_delay];

      for (int tile = 0; tile < TILES; tile++) begin
        if (pending[tile]) begin
          read_cycle[tile].push_back(pending_cycle[tile]);
          read_data[tile].push_back(bank_data[tile][pending_bank[tile]]);
          pending[tile] = 0;
        end
        if (bank_read[tile] != 2'b00) begin
          pending[tile] = 1;
          pending_cycle[tile] = cycle;
          pending_bank[tile] = bank_read[tile][1];
        end
        if (seen_valid[tile] === 1'b1) begin
          if (read_cycle[tile].size() == 0) begin
            orphans++;
            report_error($sformatf("tile %0d: an entry at the port with no read before it", tile));
          end else begin
            longint latency;
            logic [127:0] expected;
            latency = cycle - read_cycle[tile].pop_front() - 1;
            expected = read_data[tile].pop_front();
            latency_count[latency > LIMIT + 3 ? LIMIT + 3 : latency]++;
            worst = latency > worst ? int'(latency) : worst;
            if (seen_data[ENTRY_BITS*tile +: 128] !== expected) begin
              mismatches++;
              report_error($sformatf("tile %0d: entry at the port is not the one read %0d cycles before", tile,
                                     latency + 1));
            end
            entries[tile]++;
          end
        end
      end

      for (int port = 0; port < TILES; port++) begin
        if (status_valid[port] === 1'b1)
          writer[port].status_packet(status_data[64*port +: 64]);
        if (drain_valid[port] === 1'b1)
          void'(writer[port].drain_entry());
        writer[port].cycle(word_valid, word);
        credit_valid[port] = word_valid;
        credit_data[64*port +: 64] = word;
      end

      if (line_enabled) begin
        line.step(lane_data, lane_valid);
        rx_data = lane_data;
        rx_valid = lane_valid;
      end else begin
        rx_valid = '0;
      end
      -> tick;
    end
  end

  task automatic register_access(logic [3:0] opcode, logic [7:0] address, logic [31:0] data,
                                 output logic [31:0] value);
    longint limit;
    writer[0].send_request(opcode, TARGET_TOP, address, data);
    limit = cycle + 400;
    while (!writer[0].response_ready && cycle < limit)
      @(tick);
    if (!writer[0].response_ready || writer[0].response[51:48] != 4'h0)
      report_error($sformatf("register %h: no good status", address));
    writer[0].response_ready = 0;
    value = writer[0].response[31:0];
  endtask

  initial begin
    logic [31:0] value;
    longint limit;
    longint quiet_since;
    int total;

    if (!$value$plusargs("port_delay=%d", port_delay))
      port_delay = 0;
    rst_n = 1'b0;
    rx_data = '0;
    rx_valid = '0;
    credit_valid = '0;
    credit_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    line_enabled = 0;
    cycle = 0;
    worst = 0;
    line = new(64'h5EED_0001);
    line.randomize_lanes(30);
    for (int tile = 0; tile < TILES; tile++) begin
      writer[tile] = new(tile);
      pending[tile] = 0;
      entries[tile] = 0;
    end

    // reset, initial credits, marker period
    repeat (40) @(tick);
    #0.2;
    rst_n = 1'b1;
    for (int port = 0; port < TILES; port++)
      writer[port].reset_released();
    repeat (40) @(tick);
    register_access(OPCODE_WRITE, REG_MARKER_PERIOD, 32'(line.marker_period), value);

    // line rate until release, then long enough to fill and drain banks on every tile
    line_enabled = 1;
    limit = cycle + 2000;
    value = '0;
    while (!value[16] && cycle < limit) begin
      repeat (24) @(tick);
      register_access(OPCODE_READ, REG_LOCK_STATUS, 32'h0, value);
    end
    if (!value[16])
      report_error("no deskew release");
    repeat (700) @(tick);

    // stop capture, flush the partial banks and wait for the ports to fall quiet
    register_access(OPCODE_WRITE, REG_CONTROL, 32'h0, value);
    line_enabled = 0;
    quiet_since = cycle;
    limit = cycle + 3000;
    while (cycle - quiet_since < 200 && cycle < limit) begin
      @(tick);
      if (drain_valid != '0 || bank_read != '0)
        quiet_since = cycle;
    end

    total = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      $display("figure: tile %0d entries %0d", tile, entries[tile]);
      total += entries[tile];
      if (entries[tile] == 0)
        report_error($sformatf("tile %0d: no entry measured", tile));
      if (read_cycle[tile].size() != 0 || pending[tile])
        report_error($sformatf("tile %0d: %0d reads never reached the port", tile,
                               read_cycle[tile].size() + pending[tile]));
    end
    for (int latency = 0; latency < LIMIT + 4; latency++)
      if (latency_count[latency] != 0)
        $display("figure: latency %0d%s cycles: %0d entries", latency, latency == LIMIT + 3 ? " or more" : "",
                 latency_count[latency]);
    $display("figure: %0d entries, worst drain latency %0d cycles (read edge to north port register), limit %0d, port view %0d cycles late",
             total, worst, LIMIT, port_delay);
    if (worst > LIMIT)
      report_error($sformatf("drain latency %0d cycles, above %0d", worst, LIMIT));
    if (error_count == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
    $finish;
  end

  initial begin
    #(0.678 * 12000.0);
    $display("drain latency bench still running after 12,000 cycles");
    $display("CHECK FAIL");
    $finish;
  end

endmodule

`timescale 1ns/1ps

// The macro instances are named as the routed tile netlist flattens them, so this bench runs on
// the netlists only. A change of the hierarchy separator shows up as an elaboration error.
`define TILE_MONITORS(t) \
  always @(posedge dut.u_tile_``t.\u_deskew_lane_0.u_regfile_low.u_macro .wclk) \
    note_regfile(t, 0, dut.u_tile_``t.\u_deskew_lane_0.u_regfile_low.u_macro .wen_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_low.u_macro .waddr_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_low.u_macro .ren_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_low.u_macro .raddr_in); \
  always @(posedge dut.u_tile_``t.\u_deskew_lane_0.u_regfile_high.u_macro .wclk) \
    note_regfile(t, 1, dut.u_tile_``t.\u_deskew_lane_0.u_regfile_high.u_macro .wen_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_high.u_macro .waddr_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_high.u_macro .ren_in, \
                 dut.u_tile_``t.\u_deskew_lane_0.u_regfile_high.u_macro .raddr_in); \
  always @(posedge dut.u_tile_``t.\u_deskew_lane_1.u_regfile_low.u_macro .wclk) \
    note_regfile(t, 2, dut.u_tile_``t.\u_deskew_lane_1.u_regfile_low.u_macro .wen_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_low.u_macro .waddr_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_low.u_macro .ren_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_low.u_macro .raddr_in); \
  always @(posedge dut.u_tile_``t.\u_deskew_lane_1.u_regfile_high.u_macro .wclk) \
    note_regfile(t, 3, dut.u_tile_``t.\u_deskew_lane_1.u_regfile_high.u_macro .wen_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_high.u_macro .waddr_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_high.u_macro .ren_in, \
                 dut.u_tile_``t.\u_deskew_lane_1.u_regfile_high.u_macro .raddr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_0.u_ram_low.u_macro .clk) \
    note_ram(t, 4, dut.u_tile_``t.\u_capture_bank_0.u_ram_low.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_low.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_low.u_macro .addr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_0.u_ram_high.u_macro .clk) \
    note_ram(t, 5, dut.u_tile_``t.\u_capture_bank_0.u_ram_high.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_high.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_high.u_macro .addr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_1.u_ram_low.u_macro .clk) \
    note_ram(t, 6, dut.u_tile_``t.\u_capture_bank_1.u_ram_low.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_low.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_low.u_macro .addr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_1.u_ram_high.u_macro .clk) \
    note_ram(t, 7, dut.u_tile_``t.\u_capture_bank_1.u_ram_high.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_high.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_high.u_macro .addr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_0.u_ram_tag.u_macro .clk) \
    note_ram(t, 8, dut.u_tile_``t.\u_capture_bank_0.u_ram_tag.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_tag.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_0.u_ram_tag.u_macro .addr_in); \
  always @(posedge dut.u_tile_``t.\u_capture_bank_1.u_ram_tag.u_macro .clk) \
    note_ram(t, 9, dut.u_tile_``t.\u_capture_bank_1.u_ram_tag.u_macro .ce_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_tag.u_macro .we_in, \
             dut.u_tile_``t.\u_capture_bank_1.u_ram_tag.u_macro .addr_in);

module bist_netlist_tb;

  import quenda_pkg::*;

  localparam int MACROS = 10;
  localparam int REGFILES = 4;
  localparam int CYCLE_LIMIT = 50000;
  // the specification's minimum reset length
  localparam int RESET_CYCLES = 32;
  localparam int INITIAL_CREDIT = 64;
  localparam int RESPONSE_LIMIT = 400;
  localparam int IDLE_LIMIT = 3000;
  localparam int BIST_LIMIT = 10000;
  localparam int POLL_INTERVAL = 100;

  // March C- has five elements that write and five that read
  localparam int MARCH_PASSES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES*WORD_BITS-1:0] rx_data = '0;
  logic [LANES-1:0] rx_valid = '0;
  wire  [TILES*ENTRY_BITS-1:0] drain_data;
  wire  [TILES-1:0] drain_valid;
  logic [TILES-1:0] credit_valid = '0;
  logic [TILES*64-1:0] credit_data = '0;
  wire  [TILES-1:0] status_valid;
  wire  [TILES*64-1:0] status_data;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic bist_start = 1'b0;
  wire  bist_done;
  wire  bist_fail;

  quenda_pcs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .drain_data  (drain_data),
    .drain_valid (drain_valid),
    .credit_valid(credit_valid),
    .credit_data (credit_data),
    .status_valid(status_valid),
    .status_data (status_data),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // 677.9 ps, rounded to the bench's precision
  always #0.339 clk = ~clk;

  int cycle = 0;
  bit watch_outputs = 0;
  string errors [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(string text);
    $display("error at cycle %0d: %s", cycle, text);
    errors.push_back(text);
  endtask

  task automatic finish_run();
    string reason;
    if (errors.size() == 0) begin
      $display("bist netlist: PASS %0d cycles", cycle);
      $finish;
    end
    reason = errors[0];
    for (int i = 1; i < errors.size() && i < 4; i++) begin
      reason = {reason, "; ", errors[i]};
    end
    if (errors.size() > 4) begin
      reason = {reason, $sformatf("; and %0d more", errors.size() - 4)};
    end
    $display("bist netlist: FAIL %s", reason);
    $fatal(1, "bist netlist failed");
  endtask

  // a run that hangs ends with a verdict too
  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      report_error($sformatf("no result within %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // control outputs known from the reset release on
  always @(negedge clk) begin
    if (watch_outputs && $isunknown({status_valid, drain_valid, bist_done, bist_fail})) begin
      report_error($sformatf("control output unknown: status %b drain %b done %b fail %b",
                             status_valid, drain_valid, bist_done, bist_fail));
      finish_run();
    end
  end

  // macro accesses while the run is counted
  bit counting = 0;
  int writes [TILES][MACROS];
  int reads [TILES][MACROS];
  int unknown_accesses [TILES][MACROS];
  bit [BANK_DEPTH-1:0] written [TILES][MACROS];
  bit [BANK_DEPTH-1:0] read_back [TILES][MACROS];

  initial begin
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < MACROS; p++) begin
        writes[t][p] = 0;
        reads[t][p] = 0;
        unknown_accesses[t][p] = 0;
        written[t][p] = '0;
        read_back[t][p] = '0;
      end
    end
  end

  function automatic void note_regfile(int t, int p, logic write, logic [6:0] write_address,
                                       logic read, logic [6:0] read_address);
    if (!counting) begin
      return;
    end
    if ($isunknown(write) || (write === 1'b1 && $isunknown(write_address))) begin
      unknown_accesses[t][p]++;
    end else if (write === 1'b1) begin
      writes[t][p]++;
      written[t][p][write_address] = 1'b1;
    end
    if ($isunknown(read) || (read === 1'b1 && $isunknown(read_address))) begin
      unknown_accesses[t][p]++;
    end else if (read === 1'b1) begin
      reads[t][p]++;
      read_back[t][p][read_address] = 1'b1;
    end
  endfunction

  function automatic void note_ram(int t, int p, logic enable, logic write, logic [7:0] address);
    if (!counting || enable === 1'b0) begin
      return;
    end
    if ($isunknown({enable, write, address})) begin
      unknown_accesses[t][p]++;
    end else if (write) begin
      writes[t][p]++;
      written[t][p][address] = 1'b1;
    end else begin
      reads[t][p]++;
      read_back[t][p][address] = 1'b1;
    end
  endfunction

  `TILE_MONITORS(0)
  `TILE_MONITORS(1)
  `TILE_MONITORS(2)
  `TILE_MONITORS(3)
  `TILE_MONITORS(4)
  `TILE_MONITORS(5)
  `TILE_MONITORS(6)
  `TILE_MONITORS(7)

  // configuration packets on port 0

  task automatic send_word(int port, logic [63:0] word);
    @(negedge clk);
    credit_valid[port] = 1'b1;
    credit_data[64*port +: 64] = word;
    @(negedge clk);
    credit_valid[port] = 1'b0;
    credit_data[64*port +: 64] = '0;
  endtask

  task automatic access(logic [3:0] opcode, logic [3:0] target, logic [7:0] address,
                        logic [31:0] data, output logic [63:0] status);
    logic [63:0] request;
    int waited;
    request = {WORD_REQUEST, opcode, target, 4'h0, address, 8'h00, data};
    send_word(0, request);
    waited = 0;
    while (status_valid[0] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        report_error($sformatf("no status for request %h within %0d cycles", request,
                               RESPONSE_LIMIT));
        finish_run();
      end
    end
    status = status_data[63:0];
    if ($isunknown(status) || status[63:60] != STATUS_RESPONSE || status[59:56] != opcode
        || status[55:52] != target || status[47:40] != address || status[39:32] != 8'h00) begin
      report_error($sformatf("status %h does not answer request %h", status, request));
      finish_run();
    end
  endtask

  task automatic read_register(logic [3:0] target, logic [7:0] address, output logic [31:0] value);
    logic [63:0] status;
    access(OPCODE_READ, target, address, 32'h0, status);
    if (status[51:48] != 4'h0) begin
      report_error($sformatf("read of register %h/%h: error status", target, address));
    end
    value = status[31:0];
  endtask

  task automatic write_register(logic [3:0] target, logic [7:0] address, logic [31:0] value);
    logic [63:0] status;
    access(OPCODE_WRITE, target, address, value, status);
    if (status[51:48] != 4'h0 || status[31:0] != value) begin
      report_error($sformatf("write of %h to register %h/%h: status %h", value, target, address,
                             status));
    end
  endtask

  // reset and the north ports' handshake

  task automatic start_up();
    bit [TILES-1:0] reset_status_seen;
    repeat (RESET_CYCLES) @(negedge clk);
    #0.2 rst_n = 1'b1;
    watch_outputs = 1;

    reset_status_seen = '0;
    for (int waited = 0; waited < 80 && reset_status_seen != '1; waited++) begin
      @(negedge clk);
      for (int port = 0; port < TILES; port++) begin
        if (status_valid[port] === 1'b1) begin
          if (status_data[64*port +: 64] !== {STATUS_RESET, 60'd0}) begin
            report_error($sformatf("port %0d reset status packet %h", port,
                                   status_data[64*port +: 64]));
          end
          reset_status_seen[port] = 1'b1;
        end
      end
    end
    if (reset_status_seen != '1) begin
      report_error($sformatf("reset status packets within 80 cycles on ports %b only",
                             reset_status_seen));
      finish_run();
    end

    @(negedge clk);
    for (int port = 0; port < TILES; port++) begin
      credit_valid[port] = 1'b1;
      credit_data[64*port +: 64] = {WORD_INITIAL_CREDIT, 44'h0, 16'(INITIAL_CREDIT)};
    end
    @(negedge clk);
    credit_valid = '0;
    credit_data = '0;
  endtask

  // run

  initial begin
    logic [31:0] value;
    int start_cycle;
    int done_cycle;
    int waited;
    int expected;
    string failing;

    $display("bist netlist: reset for %0d cycles", RESET_CYCLES);
    start_up();

    read_register(TARGET_TOP, REG_ID, value);
    if (value !== DESIGN_ID) begin
      report_error($sformatf("ID register reads %h", value));
    end
    read_register(TARGET_TOP, REG_BIST, value);
    if (value[15:0] !== 16'h0 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report_error($sformatf("BIST register %h, pins done %b fail %b before any run", value,
                             bist_done, bist_fail));
    end

    // stop capture and wait until it is idle
    write_register(TARGET_TOP, REG_CONTROL, 32'h0);
    waited = 0;
    value = '0;
    while (!value[17]) begin
      read_register(TARGET_TOP, REG_LOCK_STATUS, value);
      waited += 16;
      if (waited > IDLE_LIMIT) begin
        report_error($sformatf("capture not idle within %0d cycles, lock status %h", IDLE_LIMIT,
                               value));
        finish_run();
      end
      repeat (16) @(negedge clk);
    end
    $display("bist netlist: capture idle at cycle %0d, lock status %h", cycle, value);

    // start by packet
    counting = 1;
    start_cycle = cycle;
    write_register(TARGET_TOP, REG_BIST, 32'h1);
    read_register(TARGET_TOP, REG_BIST, value);
    if (value[1] !== 1'b1) begin
      report_error($sformatf("BIST not running after the start, register %h", value));
    end
    $display("bist netlist: BIST started at cycle %0d", start_cycle);

    // poll until done
    done_cycle = -1;
    fork
      begin
        @(posedge bist_done);
        done_cycle = cycle;
      end
    join_none
    waited = 0;
    while (!(value[0] === 1'b1 && value[1] === 1'b0)) begin
      repeat (POLL_INTERVAL) @(negedge clk);
      waited += POLL_INTERVAL;
      if (waited > BIST_LIMIT) begin
        report_error($sformatf("BIST not done within %0d cycles, register %h", BIST_LIMIT,
                               value));
        finish_run();
      end
      read_register(TARGET_TOP, REG_BIST, value);
    end
    repeat (8) @(negedge clk);
    counting = 0;
    $display("bist netlist: done pin at cycle %0d, %0d cycles after the start, BIST register %h",
             done_cycle, done_cycle - start_cycle, value);

    // results: register, tiles, pins
    failing = "";
    for (int t = 0; t < TILES; t++) begin
      logic [31:0] tile_value;
      read_register(4'(t), REG_TILE_BIST, tile_value);
      if (tile_value[0] !== 1'b1) begin
        report_error($sformatf("tile %0d BIST register %h without done", t, tile_value));
      end
      for (int p = 0; p < MACROS; p++) begin
        if (tile_value[1 + p] !== 1'b0) begin
          failing = {failing, failing == "" ? "" : ", ",
                     $sformatf("tile %0d position %0d", t, p)};
        end
      end
      if (tile_value[10:1] != 10'd0 && value[8 + t] !== 1'b1) begin
        report_error($sformatf("tile %0d fails but the summary is %h", t, value[15:8]));
      end
      if (tile_value[10:1] == 10'd0 && value[8 + t] !== 1'b0) begin
        report_error($sformatf("tile %0d passes but the summary is %h", t, value[15:8]));
      end
    end
    if (failing != "") begin
      errors.push_front({"BIST reports faults at ", failing});
      $display("error: BIST reports faults at %s", failing);
    end
    if (value[2] !== (failing != "") || bist_fail !== (failing != "")) begin
      report_error($sformatf("fail bit %b and fail pin %b disagree with the tiles", value[2],
                             bist_fail));
    end
    if (bist_done !== 1'b1 || done_cycle < 0) begin
      report_error($sformatf("done pin %b after the run", bist_done));
    end

    // every macro went through every March element at every address
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < MACROS; p++) begin
        int words;
        words = p < REGFILES ? DESKEW_DEPTH : BANK_DEPTH;
        expected = MARCH_PASSES * words;
        if (writes[t][p] != expected || reads[t][p] != expected || unknown_accesses[t][p] != 0
            || $countones(written[t][p]) != words || $countones(read_back[t][p]) != words) begin
          report_error($sformatf({"tile %0d position %0d: %0d writes, %0d reads, %0d unknown, ",
                                  "%0d words written, %0d read, expected %0d each over %0d words"},
                                 t, p, writes[t][p], reads[t][p], unknown_accesses[t][p],
                                 $countones(written[t][p]), $countones(read_back[t][p]), expected,
                                 words));
        end
      end
    end
    $display("bist netlist: macro accesses checked on %0d macros", TILES * MACROS);
    finish_run();
  end

endmodule

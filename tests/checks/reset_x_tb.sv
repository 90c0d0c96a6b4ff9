module reset_x_tb;

  import quenda_pkg::*;

  localparam int TILE_CONTROL_BITS = 58;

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

  // tile outputs that qualify or carry control, read through the hierarchy
  logic [TILES-1:0][TILE_CONTROL_BITS-1:0] tile_controls;
  assign tile_controls[0] = {dut.u_tile_0.lane_locked, dut.u_tile_0.word_written, dut.u_tile_0.marker_beat,
                              dut.u_tile_0.dsk_valid, dut.u_tile_0.drained_valid, dut.u_tile_0.drain_valid,
                              dut.u_tile_0.reg_rsp_valid, dut.u_tile_0.reg_rsp_error, dut.u_tile_0.reg_rsp_rdata,
                              dut.u_tile_0.bist_done, dut.u_tile_0.bist_fail, dut.u_tile_0.scan_out};
  assign tile_controls[1] = {dut.u_tile_1.lane_locked, dut.u_tile_1.word_written, dut.u_tile_1.marker_beat,
                              dut.u_tile_1.dsk_valid, dut.u_tile_1.drained_valid, dut.u_tile_1.drain_valid,
                              dut.u_tile_1.reg_rsp_valid, dut.u_tile_1.reg_rsp_error, dut.u_tile_1.reg_rsp_rdata,
                              dut.u_tile_1.bist_done, dut.u_tile_1.bist_fail, dut.u_tile_1.scan_out};
  assign tile_controls[2] = {dut.u_tile_2.lane_locked, dut.u_tile_2.word_written, dut.u_tile_2.marker_beat,
                              dut.u_tile_2.dsk_valid, dut.u_tile_2.drained_valid, dut.u_tile_2.drain_valid,
                              dut.u_tile_2.reg_rsp_valid, dut.u_tile_2.reg_rsp_error, dut.u_tile_2.reg_rsp_rdata,
                              dut.u_tile_2.bist_done, dut.u_tile_2.bist_fail, dut.u_tile_2.scan_out};
  assign tile_controls[3] = {dut.u_tile_3.lane_locked, dut.u_tile_3.word_written, dut.u_tile_3.marker_beat,
                              dut.u_tile_3.dsk_valid, dut.u_tile_3.drained_valid, dut.u_tile_3.drain_valid,
                              dut.u_tile_3.reg_rsp_valid, dut.u_tile_3.reg_rsp_error, dut.u_tile_3.reg_rsp_rdata,
                              dut.u_tile_3.bist_done, dut.u_tile_3.bist_fail, dut.u_tile_3.scan_out};
  assign tile_controls[4] = {dut.u_tile_4.lane_locked, dut.u_tile_4.word_written, dut.u_tile_4.marker_beat,
                              dut.u_tile_4.dsk_valid, dut.u_tile_4.drained_valid, dut.u_tile_4.drain_valid,
                              dut.u_tile_4.reg_rsp_valid, dut.u_tile_4.reg_rsp_error, dut.u_tile_4.reg_rsp_rdata,
                              dut.u_tile_4.bist_done, dut.u_tile_4.bist_fail, dut.u_tile_4.scan_out};
  assign tile_controls[5] = {dut.u_tile_5.lane_locked, dut.u_tile_5.word_written, dut.u_tile_5.marker_beat,
                              dut.u_tile_5.dsk_valid, dut.u_tile_5.drained_valid, dut.u_tile_5.drain_valid,
                              dut.u_tile_5.reg_rsp_valid, dut.u_tile_5.reg_rsp_error, dut.u_tile_5.reg_rsp_rdata,
                              dut.u_tile_5.bist_done, dut.u_tile_5.bist_fail, dut.u_tile_5.scan_out};
  assign tile_controls[6] = {dut.u_tile_6.lane_locked, dut.u_tile_6.word_written, dut.u_tile_6.marker_beat,
                              dut.u_tile_6.dsk_valid, dut.u_tile_6.drained_valid, dut.u_tile_6.drain_valid,
                              dut.u_tile_6.reg_rsp_valid, dut.u_tile_6.reg_rsp_error, dut.u_tile_6.reg_rsp_rdata,
                              dut.u_tile_6.bist_done, dut.u_tile_6.bist_fail, dut.u_tile_6.scan_out};
  assign tile_controls[7] = {dut.u_tile_7.lane_locked, dut.u_tile_7.word_written, dut.u_tile_7.marker_beat,
                              dut.u_tile_7.dsk_valid, dut.u_tile_7.drained_valid, dut.u_tile_7.drain_valid,
                              dut.u_tile_7.reg_rsp_valid, dut.u_tile_7.reg_rsp_error, dut.u_tile_7.reg_rsp_rdata,
                              dut.u_tile_7.bist_done, dut.u_tile_7.bist_fail, dut.u_tile_7.scan_out};

  string tile_field_names [12] = '{"lane_locked", "word_written", "marker_beat", "dsk_valid", "drained_valid",
                                   "drain_valid", "reg_rsp_valid", "reg_rsp_error", "reg_rsp_rdata",
                                   "bist_done", "bist_fail", "scan_out"};
  int tile_field_widths [12] = '{2, 2, 2, 1, 1, 1, 1, 1, 32, 1, 10, 4};

  int reset_cycles;
  int check_cycles;
  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void note_unknown(string name, logic [63:0] value, int width, int cycle);
    if ($isunknown(value & ((64'd1 << width) - 64'd1))) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_cycles[name]++;
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #0.339;
      clk = ~clk;
    end
  end

  // quiet inputs, reset from time zero
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 32;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 200;
    rst_n = 1'b0;
    rx_data = '0;
    rx_valid = '0;
    credit_valid = '0;
    credit_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;

    // the check means nothing unless registers start unknown
    #0.1;
    if (!$isunknown(drain_valid)) begin
      $display("drain_valid is %b before the first clock edge, so registers do not start unknown", drain_valid);
      $display("CHECK FAIL");
      $finish;
    end

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released after %0d cycles", reset_cycles);

    // from the release on, every control output must be known
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      int low;
      note_unknown("drain_valid", 64'(drain_valid), TILES, cycle);
      note_unknown("status_valid", 64'(status_valid), TILES, cycle);
      note_unknown("bist_done", 64'(bist_done), 1, cycle);
      note_unknown("bist_fail", 64'(bist_fail), 1, cycle);
      note_unknown("scan_out", 64'(scan_out), CHAINS, cycle);
      for (int tile = 0; tile < TILES; tile++) begin
        low = TILE_CONTROL_BITS;
        for (int field = 0; field < 12; field++) begin
          low -= tile_field_widths[field];
          note_unknown($sformatf("u_tile_%0d.%s", tile, tile_field_names[field]),
                       64'(tile_controls[tile] >> low), tile_field_widths[field], cycle);
        end
      end
      @(negedge clk);
    end

    $display("figure: reset %0d cycles, %0d cycles checked after release, %0d outputs unknown", reset_cycles,
             check_cycles, unknown_cycles.size());
    foreach (unknown_cycles[name])
      $display("unknown: %s in %0d cycles, first %0d cycles after release", name, unknown_cycles[name],
               first_unknown[name]);
    if (unknown_cycles.size() == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
    $finish;
  end

endmodule

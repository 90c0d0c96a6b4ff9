module lane_path_models_tb;

  logic clk = 1'b0;

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("FAIL: %s", text);
  endtask

  // regfile
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;

  fakeregfile_128x64 u_regfile (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  // single-port memories
  logic         data_ce = 1'b0;
  logic         data_we = 1'b0;
  logic [7:0]   data_addr = '0;
  logic [127:0] data_wd = '0;
  logic [127:0] data_rd;
  logic         tag_ce = 1'b0;
  logic         tag_we = 1'b0;
  logic [7:0]   tag_addr = '0;
  logic [31:0]  tag_wd = '0;
  logic [31:0]  tag_rd;

  fakeram_256x128 u_ram_data (
    .clk    (clk),
    .ce_in  (data_ce),
    .we_in  (data_we),
    .addr_in(data_addr),
    .wd_in  (data_wd),
    .rd_out (data_rd)
  );

  fakeram7_256x32 u_ram_tag (
    .clk    (clk),
    .ce_in  (tag_ce),
    .we_in  (tag_we),
    .addr_in(tag_addr),
    .wd_in  (tag_wd),
    .rd_out (tag_rd)
  );

  // synchronizer
  logic sync_d = 1'b0;
  logic sync_q;

  sync_2ff u_sync (
    .clk(clk),
    .d  (sync_d),
    .q  (sync_q)
  );

  // inputs change at the falling edge
  task automatic step();
    @(negedge clk);
  endtask

  logic [63:0]  regfile_fault;
  logic [127:0] data_fault;
  logic [31:0]  tag_fault;
  string        fault_target;

  initial begin
    regfile_fault = '0;
    data_fault = '0;
    tag_fault = '0;
    if ($value$plusargs("expect_fault=%s", fault_target)) begin
      if (fault_target == "regfile") begin
        regfile_fault[0] = 1'b1;
      end else if (fault_target == "data") begin
        data_fault[0] = 1'b1;
      end else if (fault_target == "tag") begin
        tag_fault[0] = 1'b1;
      end
    end

    step();

    // regfile full writes, then a masked write
    for (int i = 0; i < 4; i++) begin
      wen = 1'b1;
      waddr = 7'(10 + i);
      wdata = {32'(i), 32'hA5A5_0000 + 32'(i)};
      wmask = '1;
      step();
    end
    wen = 1'b1;
    waddr = 7'd11;
    wdata = '0;
    wmask = 64'h0000_0000_FFFF_0000;
    step();
    wen = 1'b0;

    // read data changes after the read edge and holds while ren is low
    ren = 1'b1;
    raddr = 7'd10;
    step();
    if (rdata !== ({32'd0, 32'hA5A5_0000} | regfile_fault)) begin
      fail($sformatf("regfile read 10: %h", rdata));
    end
    raddr = 7'd11;
    step();
    if (rdata !== ({32'd1, 32'h0000_0001} | regfile_fault)) begin
      fail($sformatf("regfile masked write: %h", rdata));
    end
    ren = 1'b0;
    raddr = 7'd12;
    step();
    step();
    if (rdata !== ({32'd1, 32'h0000_0001} | regfile_fault)) begin
      fail($sformatf("regfile read data not held: %h", rdata));
    end

    // read and write of one address in one cycle give the old data
    ren = 1'b1;
    raddr = 7'd13;
    wen = 1'b1;
    waddr = 7'd13;
    wdata = 64'h1234_5678_9ABC_DEF0;
    wmask = '1;
    step();
    wen = 1'b0;
    if (rdata !== ({32'd3, 32'hA5A5_0003} | regfile_fault)) begin
      fail($sformatf("regfile read during write: %h", rdata));
    end
    step();
    ren = 1'b0;
    if (rdata !== (64'h1234_5678_9ABC_DEF0 | regfile_fault)) begin
      fail($sformatf("regfile read after write: %h", rdata));
    end

    // single-port writes replace the word
    for (int value = 0; value < 2; value++) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = 8'd200;
      data_wd = value == 0 ? '1 : {4{32'h0F0F_1234}};
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = 8'd7;
      tag_wd = value == 0 ? '1 : 32'h0000_5A5A;
      step();
    end
    data_we = 1'b0;
    tag_we = 1'b0;
    step();
    if (data_rd !== ({4{32'h0F0F_1234}} | data_fault)) begin
      fail($sformatf("fakeram_256x128 read: %h", data_rd));
    end
    if (tag_rd !== (32'h0000_5A5A | tag_fault)) begin
      fail($sformatf("fakeram7_256x32 read: %h", tag_rd));
    end

    // a write or an idle cycle leaves the read data alone
    data_we = 1'b1;
    data_addr = 8'd201;
    data_wd = '0;
    tag_ce = 1'b0;
    step();
    data_ce = 1'b0;
    data_we = 1'b0;
    step();
    if (data_rd !== ({4{32'h0F0F_1234}} | data_fault) || tag_rd !== (32'h0000_5A5A | tag_fault)) begin
      fail("read data changed without a read");
    end

    // synchronizer delay of two edges
    sync_d = 1'b1;
    step();
    if (sync_q !== 1'b0 && sync_q !== 1'bx) begin
      fail("synchronizer passed the input after one edge");
    end
    step();
    if (sync_q !== 1'b1) begin
      fail("synchronizer did not pass the input after two edges");
    end

    if (errors != 0) begin
      $fatal(1, "macro model test failed with %0d errors", errors);
    end
    $display("PASS macro model test%s", fault_target.len() ? {" with fault in ", fault_target} : "");
    $finish;
  end

endmodule

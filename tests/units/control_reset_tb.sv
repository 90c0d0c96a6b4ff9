module control_reset_tb;
  import quenda_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             spine_rst_n;
  logic             south_rst_n;
  logic [TILES-1:0] north_rst_n;
  logic             east_rst_n;
  logic [TILES-1:0] tile_rst_n;

  reset_sync dut (.*);

  logic [LANES*WORD_BITS-1:0] rx_data = '0;
  logic [LANES-1:0]           rx_valid = '0;
  logic [LANES*WORD_BITS-1:0] lane_data;
  logic [LANES-1:0]           lane_valid;

  south_io u_south_io (
    .clk        (clk),
    .rst_n      (south_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .lane_data  (lane_data),
    .lane_valid (lane_valid)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic all_regions();
    return spine_rst_n && south_rst_n && (&north_rst_n) && east_rst_n && (&tile_rst_n);
  endfunction

  function automatic logic no_region();
    return !spine_rst_n && !south_rst_n && !(|north_rst_n) && !east_rst_n && !(|tile_rst_n);
  endfunction

  // counts clock edges from an asynchronous change of the pin until every region follows
  task automatic measure(input logic level, output int edges);
    edges = 0;
    #3;
    rst_n = level;
    while (!(level ? all_regions() : no_region()) && edges < 20) begin
      @(posedge clk);
      #1;
      edges++;
      if (!all_regions() && !no_region()) begin
        fail("regions left reset in different cycles");
      end
    end
  endtask

  initial begin
    int edges;

    // the pin is low from power up; the tree settles in reset
    repeat (8) @(posedge clk);
    #1;
    if (!no_region()) begin
      fail("regions not in reset with the pin low");
    end

    // south band registers are in reset
    rx_valid = '1;
    @(posedge clk);
    #1;
    if (lane_valid != '0) begin
      fail("lane valid passed during reset");
    end

    // release: synchronizer 2, root 1, region 1
    measure(1'b1, edges);
    if (edges != 4) begin
      fail($sformatf("release took %0d edges, expected 4", edges));
    end
    $display("reset release depth: %0d edges", edges);

    // south band: one register, all lanes alike
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        rx_data[WORD_BITS*l +: WORD_BITS] = {$urandom, $urandom, 16'(l + n)};
      end
      rx_valid = 16'(n * 4919);
      @(posedge clk);
      #1;
      if (lane_data !== rx_data || lane_valid !== rx_valid) begin
        fail("south band register is not one cycle");
      end
    end

    // assertion also reaches every region 4 edges after the pin
    repeat (10) @(posedge clk);
    measure(1'b0, edges);
    if (edges != 4) begin
      fail($sformatf("assertion took %0d edges, expected 4", edges));
    end

    // a pulse shorter than the synchronizer is still seen once it spans an edge
    repeat (10) @(posedge clk);
    measure(1'b1, edges);
    #2;
    rst_n = 1'b0;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (all_regions()) begin
      fail("one-cycle reset pulse did not reach the regions");
    end
    repeat (4) @(posedge clk);
    #1;
    if (!all_regions()) begin
      fail("regions still in reset after the pulse");
    end

    if (errors == 0) begin
      $display("PASS control_reset_tb");
    end else begin
      $display("FAIL control_reset_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

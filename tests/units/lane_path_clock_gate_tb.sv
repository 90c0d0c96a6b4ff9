module lane_path_clock_gate_tb;

  logic clk = 1'b0;

  always #2 clk = !clk;

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   edges = 0;
  int   errors = 0;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) begin
    edges++;
  end

  task automatic expect_edges(int cycles, int expected, string label);
    int start;
    start = edges;
    repeat (cycles) begin
      @(negedge clk);
    end
    if (edges - start != expected) begin
      errors++;
      $display("FAIL: %s: %0d gated edges in %0d cycles, expected %0d", label, edges - start, cycles,
               expected);
    end
  endtask

  initial begin
    @(negedge clk);
    expect_edges(5, 0, "disabled");

    enable = 1'b1;
    expect_edges(5, 5, "enabled");

    // an enable that falls while the clock is high waits for the next low phase
    @(posedge clk);
    #1;
    enable = 1'b0;
    expect_edges(5, 0, "enable dropped in the high phase");

    test_enable = 1'b1;
    expect_edges(5, 5, "test enable");

    if (errors != 0) begin
      $fatal(1, "clock gate test failed with %0d errors", errors);
    end
    $display("PASS clock gate test");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = 16384;
  localparam int EXTRA = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  int  lengths [CHAINS];
  bit  pattern [CHAINS * LONGEST];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];
  int  longest;
  int  cycles;
  int  seed;
  int  file;
  int  chain;
  int  length;
  int  failed;
  string path;
  logic expected;

  initial begin
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // chain lengths, one "chain length" pair a line
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = 0;
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length <= 0 || length + EXTRA > LONGEST) begin
        $fatal(1, "scan shift: bad line for chain %0d (length %0d)", chain, length);
      end
      lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] == 0) begin
        $fatal(1, "scan shift: no length for chain %0d", k);
      end
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
    cycles = longest + EXTRA;

    // every cycle a new random bit enters each chain; the bit that entered length-1 edges ago
    // must show at the output, inverted when the chain has an odd number of flops
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k * LONGEST + cycle] = $urandom_range(1, 0);
        scan_in[k] = pattern[k * LONGEST + cycle];
      end
      if (cycle % 250 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle - lengths[k] + 1 >= 0) begin
          expected = pattern[k * LONGEST + cycle - lengths[k] + 1] ^ lengths[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = cycle;
            end
            mismatches[k]++;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0) begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d", k, lengths[k],
                 mismatches[k], checked[k], first_mismatch[k]);
      end else begin
        $display("chain %0d: length %0d, %0d bits out as shifted in", k, lengths[k], checked[k]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

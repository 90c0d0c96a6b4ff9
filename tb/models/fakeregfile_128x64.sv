module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        stuck_bit;
  logic [63:0] stuck_zero;
  int          fault_word;

  // fault injection by instance name
  function automatic string name_characters(string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") ||
          (text[i] >= "0" && text[i] <= "9") || text[i] == "_") begin
        kept = {kept, string'(text[i])};
      end
    end
    return kept;
  endfunction

  // the levels of a fault path, in order, each within the instance path. a netlist that
  // flattens a level may rename it (u_capture_bank_1 became u_u_capture_bank_1 in one)
  function automatic bit holds_levels(string path, string fault);
    string level;
    string rest;
    int from;
    rest = path;
    level = "";
    for (int i = 0; i <= fault.len(); i++) begin
      if (i == fault.len() || fault[i] == ".") begin
        level = name_characters(level);
        if (level.len() > 0) begin
          from = -1;
          for (int j = 0; j + level.len() <= rest.len(); j++) begin
            if (rest.substr(j, j + level.len() - 1) == level) begin
              from = j + level.len();
              break;
            end
          end
          if (from < 0) begin
            return 1'b0;
          end
          rest = rest.substr(from, rest.len() - 1);
        end
        level = "";
      end else begin
        level = {level, string'(fault[i])};
      end
    end
    return 1'b1;
  endfunction

  // +sram_fault_zero sticks read bit N at 0, N from +sram_fault_zero_bit (default 0)
  initial begin
    string fault_text;
    int zero_bit;
    stuck_bit = 1'b0;
    stuck_zero = '0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      stuck_bit = holds_levels(name_characters($sformatf("%m")), fault_text);
    end
    if (!$value$plusargs("sram_fault_zero_bit=%d", zero_bit)) begin
      zero_bit = 0;
    end
    if ($value$plusargs("sram_fault_zero=%s", fault_text)) begin
      if (holds_levels(name_characters($sformatf("%m")), fault_text)) begin
        stuck_zero[zero_bit % 64] = 1'b1;
      end
    end

    // +sram_fault_word with +sram_fault_word_address=N sticks read bit 0 at 1 in word N only
    fault_word = -1;
    if ($value$plusargs("sram_fault_word=%s", fault_text)) begin
      if (holds_levels(name_characters($sformatf("%m")), fault_text)) begin
        if (!$value$plusargs("sram_fault_word_address=%d", fault_word)) begin
          fault_word = 0;
        end
        fault_word = fault_word % 128;
      end
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 128; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 128; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & 'x);
      end
    end
  end

  // read port, the old data on a read and write of one address
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= (memory[raddr_in] | {63'd0, stuck_bit || fault_word == int'(raddr_in)})
                     & ~stuck_zero;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule

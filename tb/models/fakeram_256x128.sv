module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         stuck_bit;
  logic [127:0] stuck_zero;
  int           fault_word;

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
        stuck_zero[zero_bit % 128] = 1'b1;
      end
    end

    // +sram_fault_word with +sram_fault_word_address=N sticks read bit 0 at 1 in word N only
    fault_word = -1;
    if ($value$plusargs("sram_fault_word=%s", fault_text)) begin
      if (holds_levels(name_characters($sformatf("%m")), fault_text)) begin
        if (!$value$plusargs("sram_fault_word_address=%d", fault_word)) begin
          fault_word = 0;
        end
        fault_word = fault_word % 256;
      end
    end
  end

  // one access per cycle, read data held until the next read
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= (memory[addr_in] | {{127{1'b0}}, stuck_bit || fault_word == int'(addr_in)})
                  & ~stuck_zero;
      end
    end else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= 'x;
    end

    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule

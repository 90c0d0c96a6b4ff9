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

  function automatic bit holds_text(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +sram_fault_zero sticks read bit N at 0, N from +sram_fault_zero_bit (default 0)
  initial begin
    string fault_text;
    int zero_bit;
    stuck_bit = 1'b0;
    stuck_zero = '0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      stuck_bit = holds_text(name_characters($sformatf("%m")), name_characters(fault_text));
    end
    if (!$value$plusargs("sram_fault_zero_bit=%d", zero_bit)) begin
      zero_bit = 0;
    end
    if ($value$plusargs("sram_fault_zero=%s", fault_text)) begin
      if (holds_text(name_characters($sformatf("%m")), name_characters(fault_text))) begin
        stuck_zero[zero_bit % 128] = 1'b1;
      end
    end

    // +sram_fault_word with +sram_fault_word_address=N sticks read bit 0 at 1 in word N only
    fault_word = -1;
    if ($value$plusargs("sram_fault_word=%s", fault_text)) begin
      if (holds_text(name_characters($sformatf("%m")), name_characters(fault_text))) begin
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

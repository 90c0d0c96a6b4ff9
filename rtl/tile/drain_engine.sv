module drain_engine
  import quenda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              token_valid,
  input  logic [17:0]             token_count,
  input  logic                    cancel,
  input  logic                    credit_valid,
  input  logic                    credit_load,
  input  logic [CREDIT_BITS-1:0]  credit_count,
  output logic [1:0]              read_en,
  output logic [7:0]              read_addr,
  input  logic [2*ENTRY_BITS-1:0] read_data,
  output logic                    drain_valid,
  output logic [ENTRY_BITS-1:0]   drain_data,
  output logic                    drained_valid,
  output logic                    drained_bank,
  output logic [CREDIT_BITS-1:0]  credit,
  output logic                    credit_received,
  output logic [31:0]             drained_entries
);

  // handover queue, entry 0 is the head
  logic [1:0] queue_valid;
  logic [1:0] queue_bank;
  logic [8:0] queue_count [2];
  logic [1:0] next_valid;
  logic [1:0] next_bank;
  logic [8:0] next_count [2];
  logic       pop;
  logic       overflow;

  always_comb begin
    overflow = 1'b0;
    next_valid = queue_valid;
    next_bank = queue_bank;
    next_count = queue_count;
    if (pop) begin
      next_valid[0] = queue_valid[1];
      next_bank[0] = queue_bank[1];
      next_count[0] = queue_count[1];
      next_valid[1] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      if (token_valid[b]) begin
        if (!next_valid[0]) begin
          next_valid[0] = 1'b1;
          next_bank[0] = b[0];
          next_count[0] = token_count[9*b +: 9];
        end else begin
          overflow = next_valid[1];
          next_valid[1] = 1'b1;
          next_bank[1] = b[0];
          next_count[1] = token_count[9*b +: 9];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_bank <= next_bank;
    queue_count <= next_count;
  end

  // read sequencer
  logic [CREDIT_BITS:0] credit_count_wide;
  logic       active;
  logic       active_bank;
  logic [7:0] address;
  logic [7:0] last_address;
  logic       issue;
  logic       finish;
  logic       empty_handover;

  assign issue = active && (credit_count_wide != '0) && !cancel;
  assign finish = issue && (address == last_address);
  assign pop = queue_valid[0] && !active && !cancel;
  assign empty_handover = pop && (queue_count[0] == 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      active <= 1'b0;
    end else if (pop) begin
      active <= !empty_handover;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      active_bank <= queue_bank[0];
      address <= '0;
      last_address <= queue_count[0][7:0] - 8'd1;
    end else if (issue) begin
      address <= address + 8'd1;
    end
  end

  // read request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= '0;
    end else begin
      read_en[0] <= issue && !active_bank;
      read_en[1] <= issue && active_bank;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= address;
  end

  // drained report, timed to the last read edge
  logic [1:0] drained_pending;
  logic [1:0] drained_pending_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_pending <= '0;
      drained_valid <= 1'b0;
      drained_bank <= 1'b0;
    end else begin
      drained_pending[0] <= finish || empty_handover;
      drained_pending[1] <= drained_pending[0];
      drained_valid <= drained_pending[1];
      drained_bank <= drained_pending_bank[1];
    end
  end

  always_ff @(posedge clk) begin
    drained_pending_bank[0] <= pop ? queue_bank[0] : active_bank;
    drained_pending_bank[1] <= drained_pending_bank[0];
  end

  // The read request register is cycle -2, the shared address register in the bank -1, the
  // read edge 0 and the register beside the macros 1.
  logic [2:0] read_stage_valid;
  logic [2:0] read_stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[1:0], |read_en};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank <= {read_stage_bank[1:0], read_en[1]};
  end

  // output registers, bank select in front of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_data <= '0;
    end else begin
      drain_valid <= read_stage_valid[2];
      if (read_stage_valid[2]) begin
        drain_data <= read_stage_bank[2] ? read_data[ENTRY_BITS +: ENTRY_BITS] : read_data[0 +: ENTRY_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_entries <= '0;
    end else if (read_stage_valid[2]) begin
      drained_entries <= drained_entries + 32'd1;
    end
  end

  // credit words, one register ahead of the counter to keep the sum off the input register
  logic [CREDIT_BITS-1:0] credit_added;
  logic                   credit_loading;
  logic [CREDIT_BITS-1:0] credit_loaded;
  logic [CREDIT_BITS-1:0] credit_loaded_less;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_added <= '0;
      credit_loading <= 1'b0;
    end else begin
      credit_added <= (credit_valid && !credit_load) ? credit_count : '0;
      credit_loading <= credit_valid && credit_load;
    end
  end

  always_ff @(posedge clk) begin
    credit_loaded <= credit_count;
    credit_loaded_less <= (credit_count != '0) ? credit_count - 16'd1 : '0;
  end

  // The counter has one bit more than the register shows. A sum that reaches it is clamped in
  // the next cycle, which keeps the saturation out of the adder loop.
  logic [CREDIT_BITS:0] credit_sum;
  logic [CREDIT_BITS:0] credit_sum_less;

  assign credit_sum = credit_count_wide + {1'b0, credit_added};
  assign credit_sum_less = credit_count_wide + {1'b0, credit_added} + {(CREDIT_BITS+1){1'b1}};

  // A read issued in the cycle of a load is charged to the loaded value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_wide <= '0;
    end else if (credit_loading) begin
      credit_count_wide <= {1'b0, issue ? credit_loaded_less : credit_loaded};
    end else if (credit_count_wide[CREDIT_BITS]) begin
      credit_count_wide <= {1'b0, {CREDIT_BITS{1'b1}}};
    end else if (issue) begin
      credit_count_wide <= credit_sum_less;
    end else begin
      credit_count_wide <= credit_sum;
    end
  end

  assign credit = credit_count_wide[CREDIT_BITS] ? '1 : credit_count_wide[CREDIT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_received <= 1'b0;
    end else if (credit_loading) begin
      credit_received <= 1'b1;
    end
  end

  // checks
  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !overflow);
  one_bank_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_en == 2'b11));

endmodule

module bank_scheduler
  import quenda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SLOTS-1:0]            block_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0] block_data,
  input  logic [SLOTS*4-1:0]          block_lane,
  input  logic [SLOTS-1:0]            block_first,

  input  logic                        capture_run,
  input  logic                        clear,
  input  logic [15:0]                 idle_timeout,
  input  logic [TILES-1:0]            drained_valid,
  input  logic [TILES-1:0]            drained_bank,
  input  logic                        drop_count_clear,

  output logic [SLOTS-1:0]            bus_valid,
  output logic [SLOTS*BLOCK_BITS-1:0] bus_data,
  output logic [SLOTS*4-1:0]          bus_bank,
  output logic [SLOTS*4-1:0]          bus_lane,
  output logic [SLOTS-1:0]            bus_first,
  output logic [SEQ_BITS-1:0]         bus_seq,
  output logic [TILES-1:0]            handover_valid,
  output logic [TILES-1:0]            handover_bank,
  output logic [TILES*9-1:0]          handover_count,

  output logic [31:0]                 block_count,
  output logic [31:0]                 drop_count,
  output logic                        capture_idle,
  output logic                        banks_free
);

  // cycles without capture and without a block before the pipeline counts as empty
  localparam int FLUSH_QUIET = 32;

  // input register with slot ranks
  logic [SLOTS-1:0]            in_valid;
  logic [SLOTS*BLOCK_BITS-1:0] in_data;
  logic [SLOTS*4-1:0]          in_lane;
  logic [SLOTS-1:0]            in_first;
  logic [SLOTS*3-1:0]          in_rank;
  logic [2:0]                  in_count;
  logic [SLOTS*3-1:0]          block_rank;
  logic [2:0]                  block_total;

  always_comb begin
    logic [2:0] running_total;
    running_total = '0;
    for (int k = 0; k < SLOTS; k++) begin
      block_rank[3*k +: 3] = running_total;
      running_total = running_total + 3'(block_valid[k]);
    end
    block_total = running_total;
  end

  always_ff @(posedge clk) begin
    in_data <= block_data;
    in_lane <= block_lane;
    in_first <= block_first;
    in_rank <= block_rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_count <= '0;
    end else begin
      in_valid <= block_valid;
      in_count <= block_total;
    end
  end

  // pipeline empty detection for the flush
  logic [5:0] quiet_count;
  logic       pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      pipeline_empty <= 1'b0;
    end else begin
      if (capture_run || (|block_valid) || (|in_valid)) begin
        quiet_count <= '0;
      end else if (quiet_count != 6'(FLUSH_QUIET)) begin
        quiet_count <= quiet_count + 6'd1;
      end
      pipeline_empty <= !capture_run && (quiet_count == 6'(FLUSH_QUIET));
    end
  end

  // scheduler state
  logic [TILES-1:0]   current_bank;
  logic [BANKS-1:0]   bank_busy;
  logic [TILES*9-1:0] fill_count;
  logic [TILES*16-1:0] idle_count;
  logic [TILES-1:0]   handover_flag;
  logic [TILES-1:0]   pointer;

  // eligibility: the bank that takes the tile's next write is free of its last drain; in the
  // cycle of an idle or flush handover that is the other bank. Kept as a register of its own,
  // from the next state, to take the bank select off the loop
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] write_bank;

  assign write_bank = current_bank ^ handover_flag;

  // rank of each tile among the eligible ones, counted from the pointer
  logic [TILES*3-1:0] tile_rank;
  logic [3:0]         eligible_total;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      logic [2:0] total;
      logic       passed;
      total = '0;
      passed = 1'b0;
      for (int d = 1; d < TILES; d++) begin
        passed = passed || pointer[(i - d + 1 + TILES) % TILES];
        total = total + 3'(eligible[(i - d + TILES) % TILES] && !passed);
      end
      tile_rank[3*i +: 3] = total;
    end
    eligible_total = '0;
    for (int i = 0; i < TILES; i++) begin
      eligible_total = eligible_total + 4'(eligible[i]);
    end
  end

  // tile writes and the last tile used
  logic [TILES-1:0] tile_write;
  logic [TILES-1:0] last_used;
  logic [2:0]       used_total;

  assign used_total = (4'(in_count) < eligible_total) ? in_count : eligible_total[2:0];

  for (genvar i = 0; i < TILES; i++) begin : g_write
    assign tile_write[i] = eligible[i] && (tile_rank[3*i +: 3] < in_count);
    assign last_used[i] = tile_write[i] && (tile_rank[3*i +: 3] == used_total - 3'd1);
  end

  // handovers: full in the cycle of the last write, idle and flush from the flag; a write in the
  // flag's cycle goes to the other bank, so it never fills the bank being handed over
  logic [TILES-1:0] full_handover;
  logic [TILES-1:0] handover;
  logic [TILES-1:0] idle_near;

  for (genvar i = 0; i < TILES; i++) begin : g_handover
    assign full_handover[i] = tile_write[i] && !handover_flag[i]
                              && (fill_count[9*i +: 9] == 9'(BANK_DEPTH - 1));
    assign handover[i] = full_handover[i] || handover_flag[i];
    assign idle_near[i] = (idle_count[16*i +: 16] >= (idle_timeout - 16'd1));
  end

  // next state of the eligible register
  logic [TILES-1:0] flag_next;
  logic [TILES-1:0] other_free_next;
  logic [TILES-1:0] current_free_next;

  for (genvar i = 0; i < TILES; i++) begin : g_next
    logic drained_current;
    logic drained_other;

    assign drained_current = drained_valid[i] && (drained_bank[i] == current_bank[i]);
    assign drained_other = drained_valid[i] && (drained_bank[i] != current_bank[i]);
    assign current_free_next[i] = !bank_busy[2*i + current_bank[i]] || drained_current;
    assign other_free_next[i] = !bank_busy[2*i + !current_bank[i]] || drained_other;
    // an idle or flush handover is flagged only while the other bank is free, so the tile
    // keeps a bank to fill and stays in the round robin through the handover
    assign flag_next[i] = !handover[i] && !tile_write[i] && (fill_count[9*i +: 9] != 9'd0)
                          && (idle_near[i] || pipeline_empty) && other_free_next[i];
  end

  // clear is held through a BIST run, so no block or handover leaves and every bank restarts empty
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      current_bank <= '0;
      bank_busy <= '0;
      fill_count <= '0;
      idle_count <= '0;
      handover_flag <= '0;
      eligible <= '1;
      pointer <= TILES'(1);
    end else begin
      handover_flag <= flag_next;
      for (int i = 0; i < TILES; i++) begin
        eligible[i] <= handover[i] ? other_free_next[i] : current_free_next[i];
      end

      if (used_total != 3'd0) begin
        pointer <= {last_used[TILES-2:0], last_used[TILES-1]};
      end

      for (int i = 0; i < TILES; i++) begin
        if (drained_valid[i]) begin
          bank_busy[2*i + drained_bank[i]] <= 1'b0;
        end

        if (handover[i]) begin
          bank_busy[2*i + current_bank[i]] <= 1'b1;
          current_bank[i] <= !current_bank[i];
          fill_count[9*i +: 9] <= 9'(handover_flag[i] && tile_write[i]);
        end else if (tile_write[i]) begin
          fill_count[9*i +: 9] <= fill_count[9*i +: 9] + 9'd1;
        end

        if (tile_write[i] || handover[i]) begin
          idle_count[16*i +: 16] <= '0;
        end else if ((fill_count[9*i +: 9] != 9'd0) && (idle_count[16*i +: 16] != 16'hFFFF)) begin
          idle_count[16*i +: 16] <= idle_count[16*i +: 16] + 16'd1;
        end

      end
    end
  end

  // the eligible register matches the bank that takes the tile's write, and a tile with an idle
  // or flush handover flagged stays eligible
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      for (int i = 0; i < TILES; i++) begin
        assert (eligible[i] == !bank_busy[2*i + write_bank[i]]);
        assert (!handover_flag[i] || eligible[i]);
      end
    end
  end

  // slot to bank assignment
  logic [SLOTS-1:0]   slot_placed;
  logic [SLOTS*4-1:0] slot_bank;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_placed[k] = in_valid[k] && (4'(in_rank[3*k +: 3]) < eligible_total);
      slot_bank[4*k +: 4] = '0;
      for (int i = 0; i < TILES; i++) begin
        if (eligible[i] && (tile_rank[3*i +: 3] == in_rank[3*k +: 3])) begin
          slot_bank[4*k +: 4] = slot_bank[4*k +: 4] | {3'(i), write_bank[i]};
        end
      end
    end
  end

  // sequence numbers, dropped blocks included
  logic [SEQ_BITS-1:0] sequence_next;
  logic [SEQ_BITS-1:0] slot_seq;

  // a start always puts its first block lowest in the cycle
  assign slot_seq = (|(in_first & in_valid)) ? '0 : sequence_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_next <= '0;
    end else begin
      sequence_next <= slot_seq + SEQ_BITS'(in_count);
    end
  end

  // bus output register
  always_ff @(posedge clk) begin
    bus_data <= in_data;
    bus_lane <= in_lane;
    bus_bank <= slot_bank;
    bus_first <= in_first & slot_placed;
    bus_seq <= slot_seq;
    for (int i = 0; i < TILES; i++) begin
      handover_bank[i] <= current_bank[i];
      handover_count[9*i +: 9] <= full_handover[i] ? 9'(BANK_DEPTH) : fill_count[9*i +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      handover_valid <= '0;
    end else begin
      bus_valid <= slot_placed & ~{SLOTS{clear}};
      handover_valid <= handover & ~{TILES{clear}};
    end
  end

  // block and drop counters
  logic [2:0] placed_total;
  logic [2:0] dropped_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_total <= '0;
      dropped_total <= '0;
    end else begin
      placed_total <= clear ? 3'd0 : used_total;
      dropped_total <= clear ? 3'd0 : in_count - used_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      drop_count <= '0;
    end else begin
      block_count <= block_count + 32'(placed_total);
      if (drop_count_clear) begin
        drop_count <= '0;
      end else if (drop_count > (32'hFFFF_FFFF - 32'(dropped_total))) begin
        drop_count <= 32'hFFFF_FFFF;
      end else begin
        drop_count <= drop_count + 32'(dropped_total);
      end
    end
  end

  // every bank free of its drain and no handover due: the deskew releases only then, so each
  // tile can take blocks until its other bank has drained, after any kind of restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_free <= 1'b0;
    end else begin
      banks_free <= !(|bank_busy) && !(|handover) && !(|handover_flag);
    end
  end

  // capture idle: nothing running, nothing in flight, no bank filling or draining
  logic any_filled;

  always_comb begin
    any_filled = 1'b0;
    for (int i = 0; i < TILES; i++) begin
      any_filled = any_filled || (fill_count[9*i +: 9] != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_idle <= 1'b0;
    end else begin
      capture_idle <= pipeline_empty && !(|in_valid) && !(|bus_valid) && !(|bank_busy) && !any_filled;
    end
  end

endmodule

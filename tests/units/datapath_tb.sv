module datapath_tb;
  import quenda_pkg::*;
  import datapath_stream_pkg::*;

  localparam int PERIOD = 16;

  typedef struct {
    logic [BLOCK_BITS-1:0] data;
    int                    index;
    logic [3:0]            lane;
    bit                    first;
  } expected_block_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [4*LANES-1:0]           lane_map;
  logic                         beat_valid;
  logic                         beat_start;
  logic [BEAT_BITS-1:0]         beat_data;

  logic                         reorder_valid;
  logic                         reorder_start;
  logic [BEAT_BITS-1:0]         reorder_data;
  logic                         message_valid;
  logic                         message_start;
  logic [4:0]                   message_beat;
  logic                         message_marker;
  logic [BEAT_BITS-1:0]         message_data;
  logic                         framed_start;
  logic [SLOTS-1:0]             framed_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  framed_data;
  logic [SLOTS*7-1:0]           framed_index;
  logic                         framed_marker;
  logic                         kept_start;
  logic [SLOTS-1:0]             kept_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  kept_data;
  logic [SLOTS*7-1:0]           kept_index;
  logic                         kept_marker;
  logic [SLOTS-1:0]             blk_valid;
  logic [SLOTS*BLOCK_BITS-1:0]  blk_data;
  logic [4*SLOTS-1:0]           blk_lane;
  logic [SLOTS-1:0]             blk_first;

  lane_reorder u_lane_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_map  (lane_map),
    .in_valid  (beat_valid),
    .in_start  (beat_start),
    .in_data   (beat_data),
    .out_valid (reorder_valid),
    .out_start (reorder_start),
    .out_data  (reorder_data)
  );

  fec_deinterleave u_fec_deinterleave (
    .clk              (clk),
    .rst_n            (rst_n),
    .marker_period    (16'(PERIOD)),
    .in_valid         (reorder_valid),
    .in_start         (reorder_start),
    .in_data          (reorder_data),
    .out_valid        (message_valid),
    .out_start        (message_start),
    .out_beat         (message_beat),
    .out_marker_group (message_marker),
    .out_data         (message_data)
  );

  block_framer u_block_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (message_valid),
    .in_start         (message_start),
    .in_beat          (message_beat),
    .in_marker_group  (message_marker),
    .in_data          (message_data),
    .out_start        (framed_start),
    .out_valid        (framed_valid),
    .out_data         (framed_data),
    .out_index        (framed_index),
    .out_marker_group (framed_marker)
  );

  marker_remove u_marker_remove (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_start         (framed_start),
    .in_valid         (framed_valid),
    .in_data          (framed_data),
    .in_index         (framed_index),
    .in_marker_group  (framed_marker),
    .out_start        (kept_start),
    .out_valid        (kept_valid),
    .out_data         (kept_data),
    .out_index        (kept_index),
    .out_marker_group (kept_marker)
  );

  descrambler u_descrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_map  (lane_map),
    .in_start  (kept_start),
    .in_valid  (kept_valid),
    .in_data   (kept_data),
    .in_index  (kept_index),
    .blk_valid (blk_valid),
    .blk_data  (blk_data),
    .blk_lane  (blk_lane),
    .blk_first (blk_first)
  );

  // stream state
  group_source              source;
  int                       physical_of [LANES];
  expected_block_t          expected [$];
  bit                       first_pending;
  int                       errors;
  int                       checked;
  int                       first_seen;

  function automatic logic [3:0] expected_lane(int index);
    return 4'(physical_of[block_lane(index)]);
  endfunction

  // blocks that end in a beat, as the framer must deliver them
  task automatic expect_beat(int beat, bit marker_group);
    for (int index = 0; index < GROUP_BLOCKS; index++) begin
      if (block_ends_in_beat(index, beat) && !(marker_group && index < MARKER_BLOCKS)) begin
        expected_block_t block;
        block.data = source.plain[index];
        block.index = index;
        block.lane = expected_lane(index);
        block.first = first_pending;
        first_pending = 1'b0;
        expected.push_back(block);
      end
    end
  endtask

  task automatic choose_lane_order();
    int order [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      physical_of[lane] = order[lane];
      lane_map[4*lane +: 4] = 4'(order[lane]);
    end
  endtask

  // send whole groups and then a partial group that a restart cuts off
  task automatic send_stream(int groups, int tail_beats);
    first_pending = 1'b1;
    for (int group = 0; group <= groups; group++) begin
      bit marker_group;
      int beats;
      marker_group = (group % PERIOD) == 0;
      beats = (group == groups) ? tail_beats : GROUP_WORDS;
      source.build(marker_group);
      for (int beat = 0; beat < beats; beat++) begin
        while ($urandom_range(4) == 0) begin
          @(negedge clk);
          beat_valid = 1'b0;
          beat_start = 1'b0;
        end
        @(negedge clk);
        beat_valid = 1'b1;
        beat_start = group == 0 && beat == 0;
        for (int lane = 0; lane < LANES; lane++) begin
          beat_data[WORD_BITS*physical_of[lane] +: WORD_BITS] = source.word(beat, lane);
        end
        expect_beat(beat, marker_group);
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
    beat_start = 1'b0;
    beat_data = 'x;
  endtask

  // output check
  always @(negedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (blk_valid[slot]) begin
          expected_block_t block;
          logic [BLOCK_BITS-1:0] got;
          logic [BLOCK_BITS-1:0] mask;
          got = blk_data[BLOCK_BITS*slot +: BLOCK_BITS];
          if (expected.size() == 0) begin
            $display("error: unexpected block in slot %0d", slot);
            errors++;
          end else begin
            block = expected.pop_front();
            mask = '1;
            if (block.first) begin
              mask[HISTORY_BITS-1:0] = '0;
              first_seen++;
            end
            if ((got & mask) !== (block.data & mask)) begin
              $display("error: block %0d data mismatch in slot %0d", block.index, slot);
              errors++;
            end
            if (blk_lane[4*slot +: 4] !== block.lane) begin
              $display("error: block %0d lane %0d, expected %0d", block.index,
                       blk_lane[4*slot +: 4], block.lane);
              errors++;
            end
            if (blk_first[slot] !== block.first) begin
              $display("error: block %0d first flag %0b, expected %0b", block.index,
                       blk_first[slot], block.first);
              errors++;
            end
            checked++;
          end
        end else if (blk_first[slot]) begin
          $display("error: first flag on an empty slot %0d", slot);
          errors++;
        end
      end
    end
  end

  initial begin
    int seed;
    errors = 0;
    checked = 0;
    first_seen = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    source = new({26'($urandom), 32'($urandom)});
    beat_valid = 1'b0;
    beat_start = 1'b0;
    beat_data = 'x;
    choose_lane_order();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // two and a half marker periods, cut inside a group
    send_stream(2 * PERIOD + 8, 9);
    repeat (20) @(negedge clk);

    // restart with another lane order
    choose_lane_order();
    repeat (6) @(negedge clk);
    send_stream(PERIOD + 3, 0);
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("error: %0d blocks never came out", expected.size());
      errors++;
    end
    if (first_seen != 2) begin
      $display("error: %0d first flags checked, expected 2", first_seen);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "datapath chain: %0d errors, %0d blocks checked", errors, checked);
    end
    $display("datapath chain: pass, %0d blocks checked", checked);
    $finish;
  end

endmodule

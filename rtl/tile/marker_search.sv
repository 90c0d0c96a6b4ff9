module marker_search
  import quenda_pkg::*;
#(
  parameter int OFFSETS = OFFSETS_PER_CYCLE
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2*WORD_BITS-1:0] window,
  input  logic                   window_valid,
  input  logic [6:0]             base_offset,
  output logic                   match_found,
  output logic [6:0]             match_offset,
  output logic [2*WORD_BITS-1:0] match_window,
  output logic                   match_valid
);

  localparam int BASES = WORD_BITS / OFFSETS;
  localparam int SLICE_BITS = OFFSETS + 55;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (OFFSETS + GROUP_SIZE - 1) / GROUP_SIZE;

  // stage 1: slice at the base offset and compare
  logic [SLICE_BITS-1:0]         slice;
  logic [GROUPS*GROUP_SIZE-1:0]  hit;
  logic [GROUPS*GROUP_SIZE-1:0]  hit_q;
  logic [6:0]                    base_stage1_q;
  logic [WORD_BITS-1:0]          word_stage1_q;
  logic                          valid_stage1_q;

  always_comb begin
    slice = '0;
    for (int b = 0; b < BASES; b++) begin
      if (base_offset == 7'(b * OFFSETS)) begin
        slice = slice | window[b*OFFSETS +: SLICE_BITS];
      end
    end
  end

  always_comb begin
    hit = '0;
    for (int i = 0; i < OFFSETS; i++) begin
      hit[i] = (slice[i +: 24] == MARKER_CM_LOW) && (slice[i+32 +: 24] == MARKER_CM_HIGH);
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
    base_stage1_q <= base_offset;
    word_stage1_q <= window[2*WORD_BITS-1:WORD_BITS];
  end

  // stage 2: lowest hit in each group of eight
  logic [GROUPS-1:0] group_hit;
  logic [2:0]        group_index [GROUPS];
  logic [GROUPS-1:0] group_hit_q;
  logic [2:0]        group_index_q [GROUPS];
  logic [6:0]        base_stage2_q;
  logic [WORD_BITS-1:0] word_stage2_q;
  logic                 valid_stage2_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = |hit_q[g*GROUP_SIZE +: GROUP_SIZE];
      group_index[g] = 3'd0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (hit_q[g*GROUP_SIZE+i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_hit_q <= group_hit;
    group_index_q <= group_index;
    base_stage2_q <= base_stage1_q;
    word_stage2_q <= word_stage1_q;
  end

  // stage 3: lowest group and the absolute offset
  logic [GROUPS-1:0] first_group;
  logic [6:0]        index;
  logic [WORD_BITS-1:0] word_stage3_q;
  logic [WORD_BITS-1:0] previous_word_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_group[g] = group_hit_q[g];
      for (int h = 0; h < g; h++) begin
        first_group[g] = first_group[g] && !group_hit_q[h];
      end
    end
  end

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (first_group[g]) begin
        index = index | (7'(g * GROUP_SIZE) | 7'(group_index_q[g]));
      end
    end
  end

  always_ff @(posedge clk) begin
    match_offset <= base_stage2_q + index;
    word_stage3_q <= word_stage2_q;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage1_q <= 1'b0;
      valid_stage2_q <= 1'b0;
      match_valid <= 1'b0;
      match_found <= 1'b0;
    end else begin
      valid_stage1_q <= window_valid;
      valid_stage2_q <= valid_stage1_q;
      match_valid <= valid_stage2_q;
      match_found <= valid_stage2_q && (|group_hit_q);
    end
  end

  // rebuild the window three cycles late
  always_ff @(posedge clk) begin
    if (match_valid) begin
      previous_word_q <= word_stage3_q;
    end
  end

  assign match_window = {word_stage3_q, previous_word_q};

endmodule

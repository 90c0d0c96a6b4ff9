module descrambler
  import quenda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [4*LANES-1:0]           lane_map,

  input  logic                         in_start,
  input  logic [SLOTS-1:0]             in_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0]  in_data,
  input  logic [SLOTS*7-1:0]           in_index,

  output logic [SLOTS-1:0]             blk_valid,
  output logic [SLOTS*BLOCK_BITS-1:0]  blk_data,
  output logic [4*SLOTS-1:0]           blk_lane,
  output logic [SLOTS-1:0]             blk_first
);

  localparam int HISTORY_BITS = 58;
  localparam int TAP_BITS = 39;

  logic [HISTORY_BITS-1:0]  history_q;
  logic [4*LANES-1:0]       lane_map_q;
  logic [4*LANES-1:0]       lane_map_now;
  logic                     first_pending_q;
  logic [HISTORY_BITS-1:0]  history_start;
  logic [HISTORY_BITS-1:0]  history_in [SLOTS];
  logic [HISTORY_BITS-1:0]  history_next;
  logic [SLOTS*BLOCK_BITS-1:0] plain;
  logic                     first_pending;
  logic [SLOTS-1:0]         first;
  logic [4*SLOTS-1:0]       lane;

  function automatic logic [3:0] logical_lane(int index);
    return 4'((BLOCK_BITS * index / SYMBOL_BITS) % LANES);
  endfunction

  // slot histories
  // A slot takes its history from the slot before it when that slot is valid, else from the
  // register. This is right because invalid slots only precede valid ones within a beat.
  assign history_start = in_start ? '0 : history_q;

  always_comb begin
    history_in[0] = history_start;
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (in_valid[slot-1]) begin
        history_in[slot] = in_data[BLOCK_BITS*slot - HISTORY_BITS +: HISTORY_BITS];
      end else begin
        history_in[slot] = history_start;
      end
    end
  end

  always_comb begin
    history_next = history_start;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_valid[slot]) begin
        history_next = in_data[BLOCK_BITS*slot + BLOCK_BITS - HISTORY_BITS +: HISTORY_BITS];
      end
    end
  end

  // descramble
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [HISTORY_BITS+BLOCK_BITS-1:0] stream;
      stream = {in_data[BLOCK_BITS*slot +: BLOCK_BITS], history_in[slot]};
      for (int bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin
        plain[BLOCK_BITS*slot + bit_index] = stream[HISTORY_BITS + bit_index]
                                           ^ stream[HISTORY_BITS - TAP_BITS + bit_index]
                                           ^ stream[bit_index];
      end
    end
  end

  // first block after a start
  assign first_pending = in_start | first_pending_q;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = first_pending & in_valid[slot] & ~earlier;
      earlier = earlier | in_valid[slot];
    end
  end

  // lane tags
  // The map is taken with the start beat, so blocks still in flight from before a restart keep
  // the map they were read with.
  assign lane_map_now = in_start ? lane_map : lane_map_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [3:0] logical;
      logical = '0;
      for (int index = 0; index < GROUP_BLOCKS; index++) begin
        if (in_index[7*slot +: 7] == 7'(index)) begin
          logical = logical_lane(index);
        end
      end
      lane[4*slot +: 4] = lane_map_now[4*logical +: 4];
    end
  end

  // state and output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '0;
      first_pending_q <= 1'b0;
      lane_map_q <= '0;
      blk_valid <= '0;
      blk_first <= '0;
      blk_lane <= '0;
    end else begin
      history_q <= history_next;
      first_pending_q <= first_pending & ~(|in_valid);
      lane_map_q <= lane_map_now;
      blk_valid <= in_valid;
      blk_first <= first;
      blk_lane <= lane;
    end
  end

  always_ff @(posedge clk) begin
    blk_data <= plain;
  end

endmodule

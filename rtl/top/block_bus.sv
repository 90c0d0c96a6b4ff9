module block_bus
  import quenda_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [SLOTS-1:0]                       bus_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0]            bus_data,
  input  logic [SLOTS*4-1:0]                     bus_bank,
  input  logic [SLOTS*4-1:0]                     bus_lane,
  input  logic [SLOTS-1:0]                       bus_first,
  input  logic [SEQ_BITS-1:0]                    bus_seq,
  input  logic [TILES-1:0]                       handover_valid,
  input  logic [TILES-1:0]                       handover_bank,
  input  logic [TILES*9-1:0]                     handover_count,

  output logic [TILES-1:0][SLOTS-1:0]            tile_bus_valid,
  output logic [TILES-1:0][SLOTS*BLOCK_BITS-1:0] tile_bus_data,
  output logic [TILES-1:0][SLOTS*4-1:0]          tile_bus_bank,
  output logic [TILES-1:0][SLOTS*4-1:0]          tile_bus_lane,
  output logic [TILES-1:0][SLOTS-1:0]            tile_bus_first,
  output logic [TILES-1:0][SEQ_BITS-1:0]         tile_bus_seq,
  output logic [TILES-1:0]                       tile_handover_valid,
  output logic [TILES-1:0]                       tile_handover_bank,
  output logic [TILES-1:0][8:0]                  tile_handover_count,

  input  logic                                   dsk_release,
  input  logic                                   dsk_read,
  output logic [TILES-1:0]                       tile_dsk_release,
  output logic [TILES-1:0]                       tile_dsk_read,
  input  logic [TILES-1:0][2*WORD_BITS-1:0]      tile_dsk_data,
  input  logic [TILES-1:0]                       tile_dsk_valid,
  input  logic [TILES-1:0][1:0]                  tile_dsk_marker,
  output logic [LANES*WORD_BITS-1:0]             dsk_data,
  output logic [TILES-1:0]                       dsk_valid,
  output logic [LANES-1:0]                       dsk_marker,

  input  logic [LANES-1:0]                       tile_lane_locked,
  input  logic [LANES*4-1:0]                     tile_lane_code,
  input  logic [LANES-1:0]                       tile_word_written,
  input  logic [LANES-1:0]                       tile_marker_beat,
  output logic [LANES-1:0]                       lane_locked,
  output logic [LANES*4-1:0]                     lane_code,
  output logic [LANES-1:0]                       word_written,
  output logic [LANES-1:0]                       marker_beat,

  input  logic [TILES-1:0]                       tile_drained_valid,
  input  logic [TILES-1:0]                       tile_drained_bank,
  output logic [TILES-1:0]                       drained_valid,
  output logic [TILES-1:0]                       drained_bank
);

  localparam int BUS_BITS = SLOTS * BLOCK_BITS + SLOTS * 4 + SLOTS * 4 + SLOTS + SEQ_BITS;

  // trunk register at the spine centre
  logic [SLOTS-1:0]    trunk_valid;
  logic [BUS_BITS-1:0] trunk_fields;
  logic [TILES-1:0]    trunk_handover_valid;
  logic [TILES-1:0]    trunk_handover_bank;
  logic [TILES*9-1:0]  trunk_handover_count;

  always_ff @(posedge clk) begin
    trunk_fields <= {bus_data, bus_bank, bus_lane, bus_first, bus_seq};
    trunk_handover_bank <= handover_bank;
    trunk_handover_count <= handover_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= '0;
      trunk_handover_valid <= '0;
    end else begin
      trunk_valid <= bus_valid;
      trunk_handover_valid <= handover_valid;
    end
  end

  // near registers at W/4 (tiles 0, 1) and 3W/4 (tiles 6, 7)
  logic [SLOTS-1:0]    west_valid;
  logic [BUS_BITS-1:0] west_fields;
  logic [SLOTS-1:0]    east_valid;
  logic [BUS_BITS-1:0] east_fields;

  always_ff @(posedge clk) begin
    west_fields <= trunk_fields;
    east_fields <= trunk_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid <= trunk_valid;
      east_valid <= trunk_valid;
    end
  end

  // per tile taps: columns 1 and 2 from the trunk, columns 0 and 3 from the near registers
  for (genvar t = 0; t < TILES; t++) begin : g_tap
    logic [SLOTS-1:0]    tap_valid;
    logic [BUS_BITS-1:0] tap_fields;
    logic                tap_handover_valid;
    logic                tap_handover_bank;
    logic [8:0]          tap_handover_count;

    if (t < 2) begin : g_west
      assign tap_valid = west_valid;
      assign tap_fields = west_fields;
    end else if (t >= TILES - 2) begin : g_east
      assign tap_valid = east_valid;
      assign tap_fields = east_fields;
    end else begin : g_trunk
      assign tap_valid = trunk_valid;
      assign tap_fields = trunk_fields;
    end

    // a near tile's handover takes the same extra register as its bus
    if ((t < 2) || (t >= TILES - 2)) begin : g_near_handover
      always_ff @(posedge clk) begin
        tap_handover_bank <= trunk_handover_bank[t];
        tap_handover_count <= trunk_handover_count[9*t +: 9];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tap_handover_valid <= 1'b0;
        end else begin
          tap_handover_valid <= trunk_handover_valid[t];
        end
      end
    end else begin : g_trunk_handover
      assign tap_handover_valid = trunk_handover_valid[t];
      assign tap_handover_bank = trunk_handover_bank[t];
      assign tap_handover_count = trunk_handover_count[9*t +: 9];
    end

    assign tile_bus_valid[t] = tap_valid;
    assign {tile_bus_data[t], tile_bus_bank[t], tile_bus_lane[t], tile_bus_first[t], tile_bus_seq[t]} = tap_fields;
    assign tile_handover_valid[t] = tap_handover_valid;
    assign tile_handover_bank[t] = tap_handover_bank;
    assign tile_handover_count[t] = tap_handover_count;
  end

  // release and read: centre register, then one register per tile (near W/4 and 3W/4 for
  // columns 0 and 3, near the centre for columns 1 and 2), two stages to every tile
  logic release_centre;
  logic read_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_centre <= 1'b0;
      read_centre <= 1'b0;
      tile_dsk_release <= '0;
      tile_dsk_read <= '0;
    end else begin
      release_centre <= dsk_release;
      read_centre <= dsk_read;
      tile_dsk_release <= {TILES{release_centre}};
      tile_dsk_read <= {TILES{read_centre}};
    end
  end

  // deskewed lanes: a register at each tile pin, then one near W/4, 3W/4 or the centre
  logic [TILES-1:0][2*WORD_BITS-1:0] pin_dsk_data;
  logic [TILES-1:0]                  pin_dsk_valid;
  logic [TILES-1:0][1:0]             pin_dsk_marker;

  always_ff @(posedge clk) begin
    pin_dsk_data <= tile_dsk_data;
    dsk_data <= pin_dsk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_dsk_valid <= '0;
      pin_dsk_marker <= '0;
      dsk_valid <= '0;
      dsk_marker <= '0;
    end else begin
      pin_dsk_valid <= tile_dsk_valid;
      pin_dsk_marker <= tile_dsk_marker;
      dsk_valid <= pin_dsk_valid;
      dsk_marker <= pin_dsk_marker;
    end
  end

  // lane status and drained reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_locked <= '0;
      lane_code <= '0;
      word_written <= '0;
      marker_beat <= '0;
      drained_valid <= '0;
      drained_bank <= '0;
    end else begin
      lane_locked <= tile_lane_locked;
      lane_code <= tile_lane_code;
      word_written <= tile_word_written;
      marker_beat <= tile_marker_beat;
      drained_valid <= tile_drained_valid;
      drained_bank <= tile_drained_bank;
    end
  end

endmodule

package quenda_pkg;

  // sizes
  localparam int LANES = 16;
  localparam int TILES = 8;
  localparam int BANKS = 16;
  localparam int SLOTS = 5;
  localparam int WORD_BITS = 80;
  localparam int SYMBOL_BITS = 10;
  localparam int BLOCK_BITS = 257;
  localparam int ENTRY_BITS = 288;
  localparam int BANK_DEPTH = 256;
  localparam int DESKEW_DEPTH = 128;
  localparam int SEQ_BITS = 16;
  localparam int CREDIT_BITS = 16;

  // sizing parameter: bit offsets compared per cycle while hunting (10, 16, 20, 40 or 80)
  localparam int OFFSETS_PER_CYCLE = 80;

  // line format
  localparam int GROUP_WORDS = 17;
  localparam int GROUP_BLOCKS = 80;
  localparam int MARKER_BLOCKS = 8;
  localparam int MARKER_PERIOD_RESET = 4096;
  localparam int MARKER_PERIOD_MIN = 16;

  // deskew release window in cycles, and the fill kept ahead of the common read
  localparam int RELEASE_WINDOW = 128;
  localparam int READ_MARGIN = 8;

  // capture entry fields
  localparam int ENTRY_SEQ_LSB = 264;
  localparam int ENTRY_LANE_LSB = 280;
  localparam int ENTRY_ERROR_BIT = 284;
  localparam int ENTRY_FIRST_BIT = 285;

  // bank handover after this many cycles without a write, reset value
  localparam int IDLE_TIMEOUT_RESET = 64;

  // alignment markers: common bytes CM0..CM5 at marker bits 0-23 and 32-55
  localparam logic [23:0] MARKER_CM_LOW = 24'h26_4A_9A;
  localparam logic [23:0] MARKER_CM_HIGH = 24'hD9_B5_65;

  // UM0..UM2 of each logical lane, UM0 in bits 7:0; UM3..UM5 are their complements
  localparam logic [23:0] MARKER_UM [LANES] = '{
    24'hF3_71_01, 24'h7E_DE_5A, 24'h56_F3_3E, 24'hD0_80_86,
    24'hF2_51_2A, 24'hD1_4F_12, 24'hA1_9C_42, 24'h5B_76_D6,
    24'h75_73_E1, 24'h3C_C4_71, 24'hD8_EB_95, 24'h38_66_22,
    24'h95_F6_A2, 24'hC3_97_31, 24'hA6_FB_CA, 24'h79_BA_A6
  };

  // UP0 and UP1 of each logical lane; UP2 is the complement of UP1
  localparam logic [7:0] MARKER_UP0 [LANES] = '{
    8'hB6, 8'h04, 8'h46, 8'h5A, 8'hE1, 8'hF2, 8'h3D, 8'h22,
    8'h60, 8'h6B, 8'hFA, 8'h6C, 8'h18, 8'h14, 8'hD0, 8'hB4
  };
  localparam logic [7:0] MARKER_UP1 [LANES] = '{
    8'hD9, 8'h67, 8'hFE, 8'h84, 8'h19, 8'h4E, 8'hEE, 8'h32,
    8'h9F, 8'hA2, 8'h04, 8'h71, 8'h5B, 8'hCC, 8'hB1, 8'h56
  };

  // sync headers as bits 1:0 of a 66-bit block (bit 0 first on the line)
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [1:0] SYNC_ERROR = 2'b11;

  // credit channel word types, bits 63:60
  localparam logic [3:0] WORD_CREDIT_RETURN = 4'h1;
  localparam logic [3:0] WORD_INITIAL_CREDIT = 4'h2;
  localparam logic [3:0] WORD_REQUEST = 4'h3;

  // status packet types, bits 63:60
  localparam logic [3:0] STATUS_RESPONSE = 4'h8;
  localparam logic [3:0] STATUS_RESET = 4'h9;

  // request opcodes, bits 59:56
  localparam logic [3:0] OPCODE_READ = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;

  // targets, bits 55:52
  localparam logic [3:0] TARGET_TOP = 4'hF;

  // top registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MARKER_PERIOD = 8'h02;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_LOCK_STATUS = 8'h04;
  localparam logic [7:0] REG_LANE_MAP_LOW = 8'h05;
  localparam logic [7:0] REG_LANE_MAP_HIGH = 8'h06;
  localparam logic [7:0] REG_BLOCK_COUNT = 8'h07;
  localparam logic [7:0] REG_DROP_COUNT = 8'h08;
  localparam logic [7:0] REG_RESTART_COUNT = 8'h09;
  localparam logic [7:0] REG_BIST = 8'h0A;
  localparam logic [31:0] DESIGN_ID = 32'h5150_0001;

  // tile registers
  localparam logic [7:0] REG_TILE_ID = 8'h00;
  localparam logic [7:0] REG_TILE_LANES = 8'h01;
  localparam logic [7:0] REG_TILE_BIST = 8'h02;
  localparam logic [7:0] REG_TILE_CREDIT = 8'h03;
  localparam logic [7:0] REG_TILE_DRAINED = 8'h04;

  // scan
  localparam int CHAINS = 36;
  localparam int TILE_CHAINS = 4;

endpackage

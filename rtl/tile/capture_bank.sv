module capture_bank
  import quenda_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic [SLOTS-1:0]            bus_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0] bus_data,
  input  logic [SLOTS*4-1:0]          bus_bank,
  input  logic [SLOTS*4-1:0]          bus_lane,
  input  logic [SLOTS-1:0]            bus_first,
  input  logic [SEQ_BITS-1:0]         bus_seq,
  input  logic                        handover_valid,
  input  logic                        handover_bank,
  input  logic [8:0]                  handover_count,
  input  logic                        clear,
  output logic                        token_valid,
  output logic [8:0]                  token_count,
  input  logic                        read_en,
  input  logic [7:0]                  read_addr,
  output logic [ENTRY_BITS-1:0]       read_data,
  input  logic [2:0]                  bist_sel,
  input  logic [2:0]                  bist_wr_en,
  input  logic [2:0]                  bist_rd_en,
  input  logic [23:0]                 bist_addr,
  input  logic [ENTRY_BITS-1:0]       bist_wdata
);

  localparam logic BANK_BIT = BANK[0];

  // kept low nibble of a control block type -> high nibble
  function automatic logic [4:0] type_high_nibble(input logic [3:0] low_nibble);
    case (low_nibble)
      4'hE: type_high_nibble = {1'b1, 4'h1};
      4'h8: type_high_nibble = {1'b1, 4'h7};
      4'hB: type_high_nibble = {1'b1, 4'h4};
      4'h7: type_high_nibble = {1'b1, 4'h8};
      4'h9: type_high_nibble = {1'b1, 4'h9};
      4'hA: type_high_nibble = {1'b1, 4'hA};
      4'h4: type_high_nibble = {1'b1, 4'hB};
      4'hC: type_high_nibble = {1'b1, 4'hC};
      4'h2: type_high_nibble = {1'b1, 4'hD};
      4'h1: type_high_nibble = {1'b1, 4'hE};
      4'hF: type_high_nibble = {1'b1, 4'hF};
      default: type_high_nibble = {1'b0, 4'h0};
    endcase
  endfunction

  // slot select
  logic [3:0]            own_bank;
  logic [SLOTS-1:0]      slot_hit;
  logic [2:0]            slots_below [SLOTS];
  logic [BLOCK_BITS-1:0] select_data;
  logic [3:0]            select_lane;
  logic                  select_first;
  logic [2:0]            select_offset;

  assign own_bank = {tile_id, BANK_BIT};

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_hit[k] = bus_valid[k] && (bus_bank[4*k +: 4] == own_bank);
    end
  end

  always_comb begin
    slots_below[0] = 3'd0;
    for (int k = 1; k < SLOTS; k++) begin
      slots_below[k] = slots_below[k-1] + {2'b00, bus_valid[k-1]};
    end
  end

  always_comb begin
    select_data = '0;
    select_lane = '0;
    select_first = 1'b0;
    select_offset = '0;
    for (int k = 0; k < SLOTS; k++) begin
      select_data = select_data | (bus_data[BLOCK_BITS*k +: BLOCK_BITS] & {BLOCK_BITS{slot_hit[k]}});
      select_lane = select_lane | (bus_lane[4*k +: 4] & {4{slot_hit[k]}});
      select_first = select_first | (bus_first[k] & slot_hit[k]);
      select_offset = select_offset | (slots_below[k] & {3{slot_hit[k]}});
    end
  end

  // stage 1 registers
  logic                  select_valid;
  logic [BLOCK_BITS-1:0] select_block;
  logic [3:0]            select_block_lane;
  logic                  select_block_first;
  logic [2:0]            select_block_offset;
  logic [SEQ_BITS-1:0]   select_seq;
  logic                  select_token;
  logic [8:0]            select_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      select_valid <= 1'b0;
      select_token <= 1'b0;
    end else begin
      select_valid <= |slot_hit;
      select_token <= handover_valid && (handover_bank == BANK_BIT);
    end
  end

  always_ff @(posedge clk) begin
    select_block <= select_data;
    select_block_lane <= select_lane;
    select_block_first <= select_first;
    select_block_offset <= select_offset;
    select_seq <= bus_seq;
    select_count <= handover_count;
  end

  // transcoding decode
  logic       block_all_data;
  logic [3:0] block_mask;
  logic [3:0] control_first;
  logic [4:0] nibble_lookup;
  logic       block_error;

  assign block_all_data = select_block[0];
  assign block_mask = select_block[4:1];

  // lowest zero of the mask, block 0 when the mask is all ones
  always_comb begin
    casez (block_mask)
      4'b???0: control_first = 4'b0001;
      4'b??01: control_first = 4'b0010;
      4'b?011: control_first = 4'b0100;
      4'b0111: control_first = 4'b1000;
      default: control_first = 4'b0001;
    endcase
  end

  // The table is looked up at all four positions while the mask is decoded.
  logic [4:0] position_lookup [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      position_lookup[j] = type_high_nibble(select_block[64*j+5 +: 4]);
    end
  end

  always_comb begin
    nibble_lookup = '0;
    for (int j = 0; j < 4; j++) begin
      nibble_lookup = nibble_lookup | (position_lookup[j] & {5{control_first[j]}});
    end
  end

  assign block_error = !block_all_data && ((block_mask == 4'b1111) || !nibble_lookup[4]);

  // stage 2 registers
  logic                  decode_valid;
  logic [BLOCK_BITS-1:0] decode_block;
  logic                  decode_all_data;
  logic [3:0]            decode_mask;
  logic [3:0]            decode_control;
  logic [3:0]            decode_high_nibble;
  logic                  decode_error;
  logic [3:0]            decode_lane;
  logic                  decode_first;
  logic [SEQ_BITS-1:0]   decode_seq;
  logic                  decode_token;
  logic [8:0]            decode_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      decode_valid <= 1'b0;
      decode_token <= 1'b0;
    end else begin
      decode_valid <= select_valid;
      decode_token <= select_token;
    end
  end

  always_ff @(posedge clk) begin
    decode_block <= select_block;
    decode_all_data <= block_all_data;
    decode_mask <= block_mask;
    decode_control <= control_first;
    decode_high_nibble <= nibble_lookup[3:0];
    decode_error <= block_error;
    decode_lane <= select_block_lane;
    decode_first <= select_block_first;
    decode_seq <= select_seq + {13'd0, select_block_offset};
    decode_count <= select_count;
  end

  // payload rebuild
  logic [255:0]          shifted_by_one;
  logic [255:0]          shifted_by_five;
  logic [255:0]          payload;
  logic [ENTRY_BITS-1:0] entry;

  assign shifted_by_one = decode_block[256:1];
  assign shifted_by_five = {4'd0, decode_block[256:5]};

  // Bits below the dropped nibble move down by five (mask and all-data flag), bits above it by one.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        logic before_control;
        logic low_part;
        logic high_part;
        before_control = 1'b0;
        for (int later = j + 1; later < 4; later++) begin
          before_control = before_control | decode_control[later];
        end
        low_part = before_control || (decode_control[j] && (bit_index < 4));
        high_part = decode_control[j] && (bit_index >= 4) && (bit_index < 8);
        if (decode_all_data) begin
          payload[64*j+bit_index] = shifted_by_one[64*j+bit_index];
        end else if (low_part) begin
          payload[64*j+bit_index] = shifted_by_five[64*j+bit_index];
        end else if (high_part) begin
          payload[64*j+bit_index] = decode_high_nibble[bit_index % 4];
        end else begin
          payload[64*j+bit_index] = shifted_by_one[64*j+bit_index];
        end
      end
    end
  end

  // entry build
  always_comb begin
    entry = '0;
    for (int j = 0; j < 4; j++) begin
      if (decode_error) begin
        entry[66*j +: 2] = SYNC_ERROR;
      end else if (decode_all_data || decode_mask[j]) begin
        entry[66*j +: 2] = SYNC_DATA;
      end else begin
        entry[66*j +: 2] = SYNC_CONTROL;
      end
      entry[66*j+2 +: 64] = payload[64*j +: 64];
    end
    entry[ENTRY_SEQ_LSB +: SEQ_BITS] = decode_seq;
    entry[ENTRY_LANE_LSB +: 4] = decode_lane;
    entry[ENTRY_ERROR_BIT] = decode_error;
    entry[ENTRY_FIRST_BIT] = decode_first;
  end

  // write pointer
  logic [7:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
    end else if (decode_token) begin
      write_pointer <= '0;
    end else if (decode_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Reads and writes share one address register per bank. The scheduler never writes a bank
  // while the drain reads it, and the wrappers assert on a collision.
  logic                  macro_write;
  logic                  macro_read;
  logic [7:0]            macro_addr;
  logic [ENTRY_BITS-1:0] macro_wdata;
  logic                  write_token;
  logic [8:0]            write_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      macro_write <= 1'b0;
      write_token <= 1'b0;
    end else begin
      macro_write <= decode_valid;
      write_token <= decode_token;
    end
  end

  // A read already requested completes, because the BIST takes the macros one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= read_en ? read_addr : write_pointer;
    macro_wdata <= entry;
    write_count <= decode_count;
  end

  // token after the write edge
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= write_token;
    end
  end

  always_ff @(posedge clk) begin
    token_count <= write_count;
  end

  // macros
  sram_256x128 u_ram_low (
    .clk       (clk),
    .wr_en     (macro_write),
    .rd_en     (macro_read),
    .addr      (macro_addr),
    .wdata     (macro_wdata[127:0]),
    .rdata     (read_data[127:0]),
    .bist_sel  (bist_sel[0]),
    .bist_wr_en(bist_wr_en[0]),
    .bist_rd_en(bist_rd_en[0]),
    .bist_addr (bist_addr[7:0]),
    .bist_wdata(bist_wdata[127:0])
  );

  sram_256x128 u_ram_high (
    .clk       (clk),
    .wr_en     (macro_write),
    .rd_en     (macro_read),
    .addr      (macro_addr),
    .wdata     (macro_wdata[255:128]),
    .rdata     (read_data[255:128]),
    .bist_sel  (bist_sel[1]),
    .bist_wr_en(bist_wr_en[1]),
    .bist_rd_en(bist_rd_en[1]),
    .bist_addr (bist_addr[15:8]),
    .bist_wdata(bist_wdata[255:128])
  );

  sram_256x32 u_ram_tag (
    .clk       (clk),
    .wr_en     (macro_write),
    .rd_en     (macro_read),
    .addr      (macro_addr),
    .wdata     (macro_wdata[287:256]),
    .rdata     (read_data[287:256]),
    .bist_sel  (bist_sel[2]),
    .bist_wr_en(bist_wr_en[2]),
    .bist_rd_en(bist_rd_en[2]),
    .bist_addr (bist_addr[23:16]),
    .bist_wdata(bist_wdata[287:256])
  );

endmodule

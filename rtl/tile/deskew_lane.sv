module deskew_lane
  import quenda_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_valid,
  input  logic                 word_marker,
  input  logic                 dsk_release,
  input  logic                 dsk_read,
  output logic                 word_written,
  output logic                 marker_beat,
  output logic [WORD_BITS-1:0] dsk_data,
  output logic                 dsk_valid,
  output logic                 dsk_marker,
  input  logic [1:0]           bist_sel,
  input  logic [1:0]           bist_wr_en,
  input  logic [1:0]           bist_rd_en,
  input  logic [13:0]          bist_addr,
  input  logic [127:0]         bist_wdata,
  output logic [127:0]         bist_rdata
);

  // Tile input registers for the release and the read enable. They have no reset, so nothing
  // sits in front of them. The top drives both pins from reset registers.
  logic release_q;
  logic read_q;

  always_ff @(posedge clk) begin
    release_q <= dsk_release;
    read_q <= dsk_read;
  end

  // write stage
  logic             write_now;
  logic             restart;
  logic             write_enable_q;
  logic [6:0]       write_address_q;
  logic [6:0]       next_address_q;
  logic [WORD_BITS:0] write_data_q;

  assign write_now = word_valid && !(|bist_sel);
  assign restart = word_marker && !release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      word_written <= 1'b0;
      marker_beat <= 1'b0;
      next_address_q <= '0;
    end else begin
      write_enable_q <= write_now;
      word_written <= write_now;
      marker_beat <= write_now && word_marker;
      if (write_now) begin
        next_address_q <= restart ? 7'd1 : next_address_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_address_q <= restart ? 7'd0 : next_address_q;
    end
    write_data_q <= {word_marker, word};
  end

  // read address, 0 until release
  logic [6:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !release_q) begin
      read_address_q <= '0;
    end else if (read_q) begin
      read_address_q <= read_address_q + 7'd1;
    end
  end

  // regfiles, word bits 63:0 low and the rest with the marker flag high
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  regfile_128x64 u_regfile_low (
    .clk       (clk),
    .wr_en     (write_enable_q),
    .wr_addr   (write_address_q),
    .wr_data   (write_data_q[63:0]),
    .wr_mask   ('1),
    .rd_en     (read_q),
    .rd_addr   (read_address_q),
    .rd_data   (low_rdata),
    .bist_sel  (bist_sel[0]),
    .bist_wr_en(bist_wr_en[0]),
    .bist_rd_en(bist_rd_en[0]),
    .bist_addr (bist_addr[6:0]),
    .bist_wdata(bist_wdata[63:0])
  );

  regfile_128x64 u_regfile_high (
    .clk       (clk),
    .wr_en     (write_enable_q),
    .wr_addr   (write_address_q),
    .wr_data   (64'(write_data_q[WORD_BITS:64])),
    .wr_mask   ('1),
    .rd_en     (read_q),
    .rd_addr   (read_address_q),
    .rd_data   (high_rdata),
    .bist_sel  (bist_sel[1]),
    .bist_wr_en(bist_wr_en[1]),
    .bist_rd_en(bist_rd_en[1]),
    .bist_addr (bist_addr[13:7]),
    .bist_wdata(bist_wdata[127:64])
  );

  assign bist_rdata = {high_rdata, low_rdata};

  // read valid follows the macro read and the register beside the macro
  logic read_stage2_q;
  logic read_stage3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage2_q <= 1'b0;
      read_stage3_q <= 1'b0;
      dsk_valid <= 1'b0;
    end else begin
      read_stage2_q <= read_q;
      read_stage3_q <= read_stage2_q;
      dsk_valid <= read_stage3_q;
    end
  end

  // tile output registers
  always_ff @(posedge clk) begin
    dsk_data <= {high_rdata[WORD_BITS-65:0], low_rdata};
    dsk_marker <= high_rdata[WORD_BITS-64];
  end

endmodule

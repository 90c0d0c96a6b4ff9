module pcs_tile
  import quenda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic [159:0]                rx_data,
  input  logic [1:0]                  rx_valid,
  output logic [1:0]                  lane_locked,
  output logic [7:0]                  lane_code,
  output logic [1:0]                  word_written,
  output logic [1:0]                  marker_beat,
  input  logic                        dsk_release,
  input  logic                        dsk_read,
  output logic [159:0]                dsk_data,
  output logic                        dsk_valid,
  output logic [1:0]                  dsk_marker,
  input  logic [SLOTS-1:0]            bus_valid,
  input  logic [SLOTS*BLOCK_BITS-1:0] bus_data,
  input  logic [SLOTS*4-1:0]          bus_bank,
  input  logic [SLOTS*4-1:0]          bus_lane,
  input  logic [SLOTS-1:0]            bus_first,
  input  logic [SEQ_BITS-1:0]         bus_seq,
  input  logic                        handover_valid,
  input  logic                        handover_bank,
  input  logic [8:0]                  handover_count,
  output logic                        drained_valid,
  output logic                        drained_bank,
  output logic [ENTRY_BITS-1:0]       drain_data,
  output logic                        drain_valid,
  input  logic                        credit_valid,
  input  logic                        credit_load,
  input  logic [CREDIT_BITS-1:0]      credit_count,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [2:0]                  reg_tile,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_rsp_valid,
  output logic                        reg_rsp_error,
  output logic [31:0]                 reg_rsp_rdata,
  input  logic [15:0]                 marker_period,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [9:0]                  bist_fail,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  // input registers, nothing in front of them
  logic [2:0]                  tile_id_q;
  logic                        reset_pin_q;
  logic [SLOTS-1:0]            bus_valid_q;
  logic [SLOTS*BLOCK_BITS-1:0] bus_data_q;
  logic [SLOTS*4-1:0]          bus_bank_q;
  logic [SLOTS*4-1:0]          bus_lane_q;
  logic [SLOTS-1:0]            bus_first_q;
  logic [SEQ_BITS-1:0]         bus_seq_q;
  logic                        handover_valid_q;
  logic                        handover_bank_q;
  logic [8:0]                  handover_count_q;
  logic                        credit_valid_q;
  logic                        credit_load_q;
  logic [CREDIT_BITS-1:0]      credit_count_q;
  logic                        reg_valid_q;
  logic                        reg_write_q;
  logic [2:0]                  reg_tile_q;
  logic [7:0]                  reg_addr_q;
  logic [15:0]                 marker_period_q;
  logic                        bist_start_q;

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
    reset_pin_q <= rst_n;
    bus_valid_q <= bus_valid;
    bus_data_q <= bus_data;
    bus_bank_q <= bus_bank;
    bus_lane_q <= bus_lane;
    bus_first_q <= bus_first;
    bus_seq_q <= bus_seq;
    handover_valid_q <= handover_valid;
    handover_bank_q <= handover_bank;
    handover_count_q <= handover_count;
    credit_valid_q <= credit_valid;
    credit_load_q <= credit_load;
    credit_count_q <= credit_count;
    reg_valid_q <= reg_valid;
    reg_write_q <= reg_write;
    reg_tile_q <= reg_tile;
    reg_addr_q <= reg_addr;
    marker_period_q <= marker_period;
    bist_start_q <= bist_start;
  end

  // reset tree, one register per unit group
  logic [1:0] lane_rst_n;
  logic [1:0] capture_rst_n;
  logic       drain_rst_n;
  logic       bist_rst_n;
  logic       regs_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= {2{reset_pin_q}};
    capture_rst_n <= {2{reset_pin_q}};
    drain_rst_n <= reset_pin_q;
    bist_rst_n <= reset_pin_q;
    regs_rst_n <= reset_pin_q;
  end

  // bist position wiring
  logic        bist_run_start;
  logic        bist_done_state;
  logic [9:0]  bist_fail_state;
  logic [9:0]  bist_sel;
  logic [9:0]  bist_wr_en;
  logic [9:0]  bist_rd_en;
  logic [79:0] bist_addr;
  logic [9:0]  bist_pattern;
  logic [255:0] regfile_rdata;
  logic [2*ENTRY_BITS-1:0] bank_rdata;

  // lane 0
  logic [159:0] window_0;
  logic         window_valid_0;
  logic [6:0]   base_offset_0;
  logic         match_found_0;
  logic [6:0]   match_offset_0;
  logic [159:0] match_window_0;
  logic         match_valid_0;
  logic [6:0]   align_offset_0;
  logic [2:0]   align_tag_0;
  logic [79:0]  aligned_word_0;
  logic         aligned_valid_0;
  logic [2:0]   aligned_tag_0;
  logic [79:0]  word_0;
  logic         word_valid_0;
  logic         word_marker_0;
  logic         dsk_valid_0;

  lane_input u_lane_input_0 (
    .clk         (clk),
    .rx_data     (rx_data[79:0]),
    .rx_valid    (rx_valid[0]),
    .window      (window_0),
    .window_valid(window_valid_0)
  );

  marker_search u_marker_search_0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .window      (window_0),
    .window_valid(window_valid_0),
    .base_offset (base_offset_0),
    .match_found (match_found_0),
    .match_offset(match_offset_0),
    .match_window(match_window_0),
    .match_valid (match_valid_0)
  );

  lane_lock u_lane_lock_0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .marker_period(marker_period_q),
    .search_valid (window_valid_0),
    .match_found  (match_found_0),
    .match_offset (match_offset_0),
    .match_valid  (match_valid_0),
    .base_offset  (base_offset_0),
    .align_offset (align_offset_0),
    .align_tag    (align_tag_0),
    .aligned_word (aligned_word_0),
    .aligned_valid(aligned_valid_0),
    .aligned_tag  (aligned_tag_0),
    .locked       (lane_locked[0]),
    .lane_code    (lane_code[3:0]),
    .word         (word_0),
    .word_valid   (word_valid_0),
    .word_marker  (word_marker_0)
  );

  bit_align u_bit_align_0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .window       (match_window_0),
    .window_valid (match_valid_0),
    .offset       (align_offset_0),
    .tag          (align_tag_0),
    .aligned_word (aligned_word_0),
    .aligned_valid(aligned_valid_0),
    .aligned_tag  (aligned_tag_0)
  );

  deskew_lane u_deskew_lane_0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .word        (word_0),
    .word_valid  (word_valid_0),
    .word_marker (word_marker_0),
    .dsk_release (dsk_release),
    .dsk_read    (dsk_read),
    .word_written(word_written[0]),
    .marker_beat (marker_beat[0]),
    .dsk_data    (dsk_data[79:0]),
    .dsk_valid   (dsk_valid_0),
    .dsk_marker  (dsk_marker[0]),
    .bist_sel    (bist_sel[1:0]),
    .bist_wr_en  (bist_wr_en[1:0]),
    .bist_rd_en  (bist_rd_en[1:0]),
    .bist_addr   ({bist_addr[14:8], bist_addr[6:0]}),
    .bist_wdata  ({{64{bist_pattern[1]}}, {64{bist_pattern[0]}}}),
    .bist_rdata  (regfile_rdata[127:0])
  );

  // lane 1
  logic [159:0] window_1;
  logic         window_valid_1;
  logic [6:0]   base_offset_1;
  logic         match_found_1;
  logic [6:0]   match_offset_1;
  logic [159:0] match_window_1;
  logic         match_valid_1;
  logic [6:0]   align_offset_1;
  logic [2:0]   align_tag_1;
  logic [79:0]  aligned_word_1;
  logic         aligned_valid_1;
  logic [2:0]   aligned_tag_1;
  logic [79:0]  word_1;
  logic         word_valid_1;
  logic         word_marker_1;
  logic         dsk_valid_1;

  lane_input u_lane_input_1 (
    .clk         (clk),
    .rx_data     (rx_data[159:80]),
    .rx_valid    (rx_valid[1]),
    .window      (window_1),
    .window_valid(window_valid_1)
  );

  marker_search u_marker_search_1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .window      (window_1),
    .window_valid(window_valid_1),
    .base_offset (base_offset_1),
    .match_found (match_found_1),
    .match_offset(match_offset_1),
    .match_window(match_window_1),
    .match_valid (match_valid_1)
  );

  lane_lock u_lane_lock_1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .marker_period(marker_period_q),
    .search_valid (window_valid_1),
    .match_found  (match_found_1),
    .match_offset (match_offset_1),
    .match_valid  (match_valid_1),
    .base_offset  (base_offset_1),
    .align_offset (align_offset_1),
    .align_tag    (align_tag_1),
    .aligned_word (aligned_word_1),
    .aligned_valid(aligned_valid_1),
    .aligned_tag  (aligned_tag_1),
    .locked       (lane_locked[1]),
    .lane_code    (lane_code[7:4]),
    .word         (word_1),
    .word_valid   (word_valid_1),
    .word_marker  (word_marker_1)
  );

  bit_align u_bit_align_1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .window       (match_window_1),
    .window_valid (match_valid_1),
    .offset       (align_offset_1),
    .tag          (align_tag_1),
    .aligned_word (aligned_word_1),
    .aligned_valid(aligned_valid_1),
    .aligned_tag  (aligned_tag_1)
  );

  deskew_lane u_deskew_lane_1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .word        (word_1),
    .word_valid  (word_valid_1),
    .word_marker (word_marker_1),
    .dsk_release (dsk_release),
    .dsk_read    (dsk_read),
    .word_written(word_written[1]),
    .marker_beat (marker_beat[1]),
    .dsk_data    (dsk_data[159:80]),
    .dsk_valid   (dsk_valid_1),
    .dsk_marker  (dsk_marker[1]),
    .bist_sel    (bist_sel[3:2]),
    .bist_wr_en  (bist_wr_en[3:2]),
    .bist_rd_en  (bist_rd_en[3:2]),
    .bist_addr   ({bist_addr[30:24], bist_addr[22:16]}),
    .bist_wdata  ({{64{bist_pattern[3]}}, {64{bist_pattern[2]}}}),
    .bist_rdata  (regfile_rdata[255:128])
  );

  // both lanes read on the same pin, so their valid registers are equal
  assign dsk_valid = dsk_valid_0;

  // capture banks
  logic [1:0]  token_valid;
  logic [17:0] token_count;
  logic [1:0]  read_en;
  logic [7:0]  read_addr;

  capture_bank #(
    .BANK(0)
  ) u_capture_bank_0 (
    .clk           (clk),
    .rst_n         (capture_rst_n[0]),
    .tile_id       (tile_id_q),
    .bus_valid     (bus_valid_q),
    .bus_data      (bus_data_q),
    .bus_bank      (bus_bank_q),
    .bus_lane      (bus_lane_q),
    .bus_first     (bus_first_q),
    .bus_seq       (bus_seq_q),
    .handover_valid(handover_valid_q),
    .handover_bank (handover_bank_q),
    .handover_count(handover_count_q),
    .clear         (bist_run_start),
    .token_valid   (token_valid[0]),
    .token_count   (token_count[8:0]),
    .read_en       (read_en[0]),
    .read_addr     (read_addr),
    .read_data     (bank_rdata[287:0]),
    .bist_sel      ({bist_sel[8], bist_sel[5], bist_sel[4]}),
    .bist_wr_en    ({bist_wr_en[8], bist_wr_en[5], bist_wr_en[4]}),
    .bist_rd_en    ({bist_rd_en[8], bist_rd_en[5], bist_rd_en[4]}),
    .bist_addr     ({bist_addr[71:64], bist_addr[47:40], bist_addr[39:32]}),
    .bist_wdata    ({{32{bist_pattern[8]}}, {128{bist_pattern[5]}}, {128{bist_pattern[4]}}})
  );

  capture_bank #(
    .BANK(1)
  ) u_capture_bank_1 (
    .clk           (clk),
    .rst_n         (capture_rst_n[1]),
    .tile_id       (tile_id_q),
    .bus_valid     (bus_valid_q),
    .bus_data      (bus_data_q),
    .bus_bank      (bus_bank_q),
    .bus_lane      (bus_lane_q),
    .bus_first     (bus_first_q),
    .bus_seq       (bus_seq_q),
    .handover_valid(handover_valid_q),
    .handover_bank (handover_bank_q),
    .handover_count(handover_count_q),
    .clear         (bist_run_start),
    .token_valid   (token_valid[1]),
    .token_count   (token_count[17:9]),
    .read_en       (read_en[1]),
    .read_addr     (read_addr),
    .read_data     (bank_rdata[575:288]),
    .bist_sel      ({bist_sel[9], bist_sel[7], bist_sel[6]}),
    .bist_wr_en    ({bist_wr_en[9], bist_wr_en[7], bist_wr_en[6]}),
    .bist_rd_en    ({bist_rd_en[9], bist_rd_en[7], bist_rd_en[6]}),
    .bist_addr     ({bist_addr[79:72], bist_addr[63:56], bist_addr[55:48]}),
    .bist_wdata    ({{32{bist_pattern[9]}}, {128{bist_pattern[7]}}, {128{bist_pattern[6]}}})
  );

  // drain
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_received;
  logic [31:0]            drained_entries;

  drain_engine u_drain_engine (
    .clk            (clk),
    .rst_n          (drain_rst_n),
    .token_valid    (token_valid),
    .token_count    (token_count),
    .cancel         (bist_run_start),
    .credit_valid   (credit_valid_q),
    .credit_load    (credit_load_q),
    .credit_count   (credit_count_q),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .read_data      (bank_rdata),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drained_valid  (drained_valid),
    .drained_bank   (drained_bank),
    .credit         (credit),
    .credit_received(credit_received),
    .drained_entries(drained_entries)
  );

  // memory test
  tile_bist u_tile_bist (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .test_mode    (test_mode),
    .start        (bist_start_q),
    .run_start    (bist_run_start),
    .bist_sel     (bist_sel),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .regfile_rdata(regfile_rdata),
    .bank_rdata   (bank_rdata),
    .done         (bist_done),
    .fail         (bist_fail),
    .done_state   (bist_done_state),
    .fail_state   (bist_fail_state)
  );

  // registers
  tile_regs u_tile_regs (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .tile_id        (tile_id_q),
    .reg_valid      (reg_valid_q),
    .reg_write      (reg_write_q),
    .reg_tile       (reg_tile_q),
    .reg_addr       (reg_addr_q),
    .lane_locked    (lane_locked),
    .lane_code      (lane_code),
    .bist_done      (bist_done_state),
    .bist_fail      (bist_fail_state),
    .credit         (credit),
    .credit_received(credit_received),
    .drained_entries(drained_entries),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_error  (reg_rsp_error),
    .reg_rsp_rdata  (reg_rsp_rdata)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

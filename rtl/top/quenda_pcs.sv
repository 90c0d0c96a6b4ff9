module quenda_pcs
  import quenda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES*WORD_BITS-1:0]  rx_data,
  input  logic [LANES-1:0]            rx_valid,

  output logic [TILES*ENTRY_BITS-1:0] drain_data,
  output logic [TILES-1:0]            drain_valid,
  input  logic [TILES-1:0]            credit_valid,
  input  logic [TILES*64-1:0]         credit_data,
  output logic [TILES-1:0]            status_valid,
  output logic [TILES*64-1:0]         status_data,

  input  logic [CHAINS-1:0]           scan_in,
  output logic [CHAINS-1:0]           scan_out,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic                        bist_fail
);

  // register stages between deskew_control and the tile pins, each way
  localparam int RELEASE_DEPTH = 2;
  localparam int RETURN_DEPTH = 2;

  // cycles from a tile's regfile write to its strobe here (tile output register, top register)
  localparam int STROBE_DEPTH = 2;

  // resets
  logic             spine_rst_n;
  logic             south_rst_n;
  logic [TILES-1:0] north_rst_n;
  logic             east_rst_n;
  logic [TILES-1:0] tile_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_rst_n (spine_rst_n),
    .south_rst_n (south_rst_n),
    .north_rst_n (north_rst_n),
    .east_rst_n  (east_rst_n),
    .tile_rst_n  (tile_rst_n)
  );

  // south band
  logic [LANES*WORD_BITS-1:0] lane_data;
  logic [LANES-1:0]           lane_valid;

  south_io u_south_io (
    .clk        (clk),
    .rst_n      (south_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .lane_data  (lane_data),
    .lane_valid (lane_valid)
  );

  // tile pins
  logic [LANES-1:0]                      tile_lane_locked;
  logic [LANES*4-1:0]                    tile_lane_code;
  logic [LANES-1:0]                      tile_word_written;
  logic [LANES-1:0]                      tile_marker_beat;
  logic [TILES-1:0]                      tile_dsk_release;
  logic [TILES-1:0]                      tile_dsk_read;
  logic [TILES-1:0][2*WORD_BITS-1:0]     tile_dsk_data;
  logic [TILES-1:0]                      tile_dsk_valid;
  logic [TILES-1:0][1:0]                 tile_dsk_marker;
  logic [TILES-1:0][SLOTS-1:0]           tile_bus_valid;
  logic [TILES-1:0][SLOTS*BLOCK_BITS-1:0] tile_bus_data;
  logic [TILES-1:0][SLOTS*4-1:0]         tile_bus_bank;
  logic [TILES-1:0][SLOTS*4-1:0]         tile_bus_lane;
  logic [TILES-1:0][SLOTS-1:0]           tile_bus_first;
  logic [TILES-1:0][SEQ_BITS-1:0]        tile_bus_seq;
  logic [TILES-1:0]                      tile_handover_valid;
  logic [TILES-1:0]                      tile_handover_bank;
  logic [TILES-1:0][8:0]                 tile_handover_count;
  logic [TILES-1:0]                      tile_drained_valid;
  logic [TILES-1:0]                      tile_drained_bank;
  logic [TILES*ENTRY_BITS-1:0]           tile_drain_data;
  logic [TILES-1:0]                      tile_drain_valid;
  logic [TILES-1:0]                      tile_credit_valid;
  logic [TILES-1:0]                      tile_credit_load;
  logic [TILES*CREDIT_BITS-1:0]          tile_credit_count;
  logic [TILES-1:0]                      tile_reg_valid;
  logic [TILES-1:0]                      tile_reg_write;
  logic [TILES-1:0][2:0]                 tile_reg_tile;
  logic [TILES-1:0][7:0]                 tile_reg_addr;
  logic [TILES-1:0][31:0]                tile_reg_wdata;
  logic [TILES-1:0]                      tile_reg_rsp_valid;
  logic [TILES-1:0]                      tile_reg_rsp_error;
  logic [TILES-1:0][31:0]                tile_reg_rsp_rdata;
  logic [TILES-1:0][15:0]                tile_marker_period;
  logic [TILES-1:0]                      tile_bist_start;
  logic [TILES-1:0]                      tile_bist_done;
  logic [TILES-1:0][9:0]                 tile_bist_fail;

  // deskew control
  logic                       dsk_release;
  logic                       dsk_read;
  logic [LANES*WORD_BITS-1:0] dsk_data;
  logic [TILES-1:0]           dsk_valid;
  logic [LANES-1:0]           dsk_marker;
  logic [LANES-1:0]           lane_locked;
  logic [LANES*4-1:0]         lane_code;
  logic [LANES-1:0]           word_written;
  logic [LANES-1:0]           marker_beat;
  logic                       beat_valid;
  logic                       beat_start;
  logic [LANES*4-1:0]         lane_map;
  logic                       released;
  logic                       restart;
  logic [2:0]                 deskew_status;
  logic                       deskew_pipeline_empty;
  logic                       capture_run;
  logic                       banks_free;

  deskew_control #(
    .RELEASE_DEPTH (RELEASE_DEPTH),
    .RETURN_DEPTH  (RETURN_DEPTH),
    .STROBE_DEPTH  (STROBE_DEPTH)
  ) u_deskew_control (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .capture_run    (capture_run),
    .banks_free     (banks_free),
    .lane_locked    (lane_locked),
    .lane_code      (lane_code),
    .word_written   (word_written),
    .marker_beat    (marker_beat),
    .dsk_valid      (dsk_valid[0]),
    .dsk_marker     (dsk_marker),
    .dsk_release    (dsk_release),
    .dsk_read       (dsk_read),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .lane_map       (lane_map),
    .released       (released),
    .restart        (restart),
    .status         (deskew_status),
    .pipeline_empty (deskew_pipeline_empty)
  );

  // receive chain
  logic                       reorder_valid;
  logic                       reorder_start;
  logic [LANES*WORD_BITS-1:0] reorder_data;

  lane_reorder u_lane_reorder (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .lane_map  (lane_map),
    .in_valid  (beat_valid),
    .in_start  (beat_start),
    .in_data   (dsk_data),
    .out_valid (reorder_valid),
    .out_start (reorder_start),
    .out_data  (reorder_data)
  );

  logic                       beat_message_valid;
  logic                       beat_message_start;
  logic [4:0]                 beat_number;
  logic                       beat_marker_group;
  logic [LANES*WORD_BITS-1:0] beat_message;
  logic [15:0]                marker_period;
  logic [15:0]                release_period;
  logic                       released_q;

  // the group count takes the period that held when the lanes were released, since a
  // write between the release and the first beat would otherwise misplace every marker group
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      released_q <= 1'b0;
      release_period <= 16'(MARKER_PERIOD_RESET);
    end else begin
      released_q <= released;
      if (released && !released_q) begin
        release_period <= marker_period;
      end
    end
  end

  fec_deinterleave u_fec_deinterleave (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .marker_period    (release_period),
    .in_valid         (reorder_valid),
    .in_start         (reorder_start),
    .in_data          (reorder_data),
    .out_valid        (beat_message_valid),
    .out_start        (beat_message_start),
    .out_beat         (beat_number),
    .out_marker_group (beat_marker_group),
    .out_data         (beat_message)
  );

  logic                        framed_start;
  logic [SLOTS-1:0]            framed_valid;
  logic [SLOTS*BLOCK_BITS-1:0] framed_data;
  logic [SLOTS*7-1:0]          framed_index;
  logic                        framed_marker_group;

  block_framer u_block_framer (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .in_valid         (beat_message_valid),
    .in_start         (beat_message_start),
    .in_beat          (beat_number),
    .in_marker_group  (beat_marker_group),
    .in_data          (beat_message),
    .out_start        (framed_start),
    .out_valid        (framed_valid),
    .out_data         (framed_data),
    .out_index        (framed_index),
    .out_marker_group (framed_marker_group)
  );

  logic                        kept_start;
  logic [SLOTS-1:0]            kept_valid;
  logic [SLOTS*BLOCK_BITS-1:0] kept_data;
  logic [SLOTS*7-1:0]          kept_index;
  logic                        kept_marker_group;

  marker_remove u_marker_remove (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .in_start         (framed_start),
    .in_valid         (framed_valid),
    .in_data          (framed_data),
    .in_index         (framed_index),
    .in_marker_group  (framed_marker_group),
    .out_start        (kept_start),
    .out_valid        (kept_valid),
    .out_data         (kept_data),
    .out_index        (kept_index),
    .out_marker_group (kept_marker_group)
  );

  logic [SLOTS-1:0]            block_valid;
  logic [SLOTS*BLOCK_BITS-1:0] block_data;
  logic [SLOTS*4-1:0]          block_lane;
  logic [SLOTS-1:0]            block_first;

  descrambler u_descrambler (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .lane_map  (lane_map),
    .in_start  (kept_start),
    .in_valid  (kept_valid),
    .in_data   (kept_data),
    .in_index  (kept_index),
    .blk_valid (block_valid),
    .blk_data  (block_data),
    .blk_lane  (block_lane),
    .blk_first (block_first)
  );

  // bank scheduling
  logic [SLOTS-1:0]            bus_valid;
  logic [SLOTS*BLOCK_BITS-1:0] bus_data;
  logic [SLOTS*4-1:0]          bus_bank;
  logic [SLOTS*4-1:0]          bus_lane;
  logic [SLOTS-1:0]            bus_first;
  logic [SEQ_BITS-1:0]         bus_seq;
  logic [TILES-1:0]            handover_valid;
  logic [TILES-1:0]            handover_bank;
  logic [TILES*9-1:0]          handover_count;
  logic [TILES-1:0]            drained_valid;
  logic [TILES-1:0]            drained_bank;
  logic [15:0]                 idle_timeout;
  logic                        scheduler_clear;
  logic                        drop_count_clear;
  logic [31:0]                 block_count;
  logic [31:0]                 drop_count;
  logic                        capture_idle;

  bank_scheduler u_bank_scheduler (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .block_valid      (block_valid),
    .block_data       (block_data),
    .block_lane       (block_lane),
    .block_first      (block_first),
    .capture_run      (capture_run),
    .clear            (scheduler_clear),
    .idle_timeout     (idle_timeout),
    .drained_valid    (drained_valid),
    .drained_bank     (drained_bank),
    .drop_count_clear (drop_count_clear),
    .bus_valid        (bus_valid),
    .bus_data         (bus_data),
    .bus_bank         (bus_bank),
    .bus_lane         (bus_lane),
    .bus_first        (bus_first),
    .bus_seq          (bus_seq),
    .handover_valid   (handover_valid),
    .handover_bank    (handover_bank),
    .handover_count   (handover_count),
    .block_count      (block_count),
    .drop_count       (drop_count),
    .capture_idle     (capture_idle),
    .banks_free       (banks_free)
  );

  block_bus u_block_bus (
    .clk                 (clk),
    .rst_n               (spine_rst_n),
    .bus_valid           (bus_valid),
    .bus_data            (bus_data),
    .bus_bank            (bus_bank),
    .bus_lane            (bus_lane),
    .bus_first           (bus_first),
    .bus_seq             (bus_seq),
    .handover_valid      (handover_valid),
    .handover_bank       (handover_bank),
    .handover_count      (handover_count),
    .tile_bus_valid      (tile_bus_valid),
    .tile_bus_data       (tile_bus_data),
    .tile_bus_bank       (tile_bus_bank),
    .tile_bus_lane       (tile_bus_lane),
    .tile_bus_first      (tile_bus_first),
    .tile_bus_seq        (tile_bus_seq),
    .tile_handover_valid (tile_handover_valid),
    .tile_handover_bank  (tile_handover_bank),
    .tile_handover_count (tile_handover_count),
    .dsk_release         (dsk_release),
    .dsk_read            (dsk_read),
    .tile_dsk_release    (tile_dsk_release),
    .tile_dsk_read       (tile_dsk_read),
    .tile_dsk_data       (tile_dsk_data),
    .tile_dsk_valid      (tile_dsk_valid),
    .tile_dsk_marker     (tile_dsk_marker),
    .dsk_data            (dsk_data),
    .dsk_valid           (dsk_valid),
    .dsk_marker          (dsk_marker),
    .tile_lane_locked    (tile_lane_locked),
    .tile_lane_code      (tile_lane_code),
    .tile_word_written   (tile_word_written),
    .tile_marker_beat    (tile_marker_beat),
    .lane_locked         (lane_locked),
    .lane_code           (lane_code),
    .word_written        (word_written),
    .marker_beat         (marker_beat),
    .tile_drained_valid  (tile_drained_valid),
    .tile_drained_bank   (tile_drained_bank),
    .drained_valid       (drained_valid),
    .drained_bank        (drained_bank)
  );

  // north band
  logic [TILES-1:0]    request_valid;
  logic [TILES*64-1:0] request_word;
  logic                response_valid;
  logic [2:0]          response_port;
  logic [63:0]         response_word;
  logic [TILES-1:0]    initial_credit_received;

  north_io u_north_io (
    .clk                     (clk),
    .rst_n                   (north_rst_n),
    .credit_valid            (credit_valid),
    .credit_data             (credit_data),
    .status_valid            (status_valid),
    .status_data             (status_data),
    .drain_data              (drain_data),
    .drain_valid             (drain_valid),
    .tile_drain_data         (tile_drain_data),
    .tile_drain_valid        (tile_drain_valid),
    .tile_credit_valid       (tile_credit_valid),
    .tile_credit_load        (tile_credit_load),
    .tile_credit_count       (tile_credit_count),
    .request_valid           (request_valid),
    .request_word            (request_word),
    .response_valid          (response_valid),
    .response_port           (response_port),
    .response_word           (response_word),
    .initial_credit_received (initial_credit_received)
  );

  // configuration
  logic        reg_valid;
  logic        reg_write;
  logic [2:0]  reg_tile;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rsp_valid;
  logic        reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic        capture_enable;
  logic        bist_running;
  logic        bist_done_all;
  logic        bist_any_fail;
  logic [TILES-1:0] bist_fail_summary;
  logic        bist_request;

  config_decoder u_config_decoder (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .request_valid     (request_valid),
    .request_word      (request_word),
    .response_valid    (response_valid),
    .response_port     (response_port),
    .response_word     (response_word),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_tile          (reg_tile),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_error     (reg_rsp_error),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .capture_enable    (capture_enable),
    .marker_period     (marker_period),
    .idle_timeout      (idle_timeout),
    .lane_locked       (lane_locked),
    .released          (released),
    .capture_idle      (capture_idle),
    .lane_map          (lane_map),
    .block_count       (block_count),
    .drop_count        (drop_count),
    .restart           (restart),
    .drop_count_clear  (drop_count_clear),
    .bist_running      (bist_running),
    .bist_done_all     (bist_done_all),
    .bist_any_fail     (bist_any_fail),
    .bist_fail_summary (bist_fail_summary),
    .bist_request      (bist_request)
  );

  // east band
  logic                bist_start_pulse;
  logic [TILES-1:0]    bist_done_seen;
  logic [TILES*10-1:0] bist_fail_seen;

  bist_control u_bist_control (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .bist_start        (bist_start),
    .capture_enable    (capture_enable),
    .bist_request      (bist_request),
    .tile_bist_done    (bist_done_seen),
    .tile_bist_fail    (bist_fail_seen),
    .tile_bist_start   (bist_start_pulse),
    .scheduler_clear   (scheduler_clear),
    .capture_run       (capture_run),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_done_all     (bist_done_all),
    .bist_any_fail     (bist_any_fail),
    .bist_fail_summary (bist_fail_summary)
  );

  // top-side registers at the register bus and BIST pins of every tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_reg_write[t] <= reg_write;
      tile_reg_tile[t] <= reg_tile;
      tile_reg_addr[t] <= reg_addr;
      tile_reg_wdata[t] <= reg_wdata;
      tile_marker_period[t] <= marker_period;
      bist_fail_seen[10*t +: 10] <= tile_bist_fail[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      tile_reg_valid <= '0;
      tile_bist_start <= '0;
      bist_done_seen <= '0;
    end else begin
      tile_reg_valid <= {TILES{reg_valid}};
      tile_bist_start <= {TILES{bist_start_pulse}};
      bist_done_seen <= tile_bist_done;
    end
  end

  // register responses: a register at each tile pin, then the OR of the eight
  logic [TILES-1:0]       response_valid_seen;
  logic [TILES-1:0]       response_error_seen;
  logic [TILES-1:0][31:0] response_rdata_seen;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      response_valid_seen <= '0;
      response_error_seen <= '0;
      response_rdata_seen <= '0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_error <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      response_valid_seen <= tile_reg_rsp_valid;
      response_error_seen <= tile_reg_rsp_error;
      response_rdata_seen <= tile_reg_rsp_rdata;
      reg_rsp_valid <= |response_valid_seen;
      reg_rsp_error <= |response_error_seen;
      reg_rsp_rdata <= response_rdata_seen[0] | response_rdata_seen[1] | response_rdata_seen[2]
                       | response_rdata_seen[3] | response_rdata_seen[4] | response_rdata_seen[5]
                       | response_rdata_seen[6] | response_rdata_seen[7];
    end
  end

  // tiles
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  pcs_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .tile_id        (3'd0),
    .rx_data        (lane_data[159:0]),
    .rx_valid       (lane_valid[1:0]),
    .lane_locked    (tile_lane_locked[1:0]),
    .lane_code      (tile_lane_code[7:0]),
    .word_written   (tile_word_written[1:0]),
    .marker_beat    (tile_marker_beat[1:0]),
    .dsk_release    (tile_dsk_release[0]),
    .dsk_read       (tile_dsk_read[0]),
    .dsk_data       (tile_dsk_data[0]),
    .dsk_valid      (tile_dsk_valid[0]),
    .dsk_marker     (tile_dsk_marker[0]),
    .bus_valid      (tile_bus_valid[0]),
    .bus_data       (tile_bus_data[0]),
    .bus_bank       (tile_bus_bank[0]),
    .bus_lane       (tile_bus_lane[0]),
    .bus_first      (tile_bus_first[0]),
    .bus_seq        (tile_bus_seq[0]),
    .handover_valid (tile_handover_valid[0]),
    .handover_bank  (tile_handover_bank[0]),
    .handover_count (tile_handover_count[0]),
    .drained_valid  (tile_drained_valid[0]),
    .drained_bank   (tile_drained_bank[0]),
    .drain_data     (tile_drain_data[287:0]),
    .drain_valid    (tile_drain_valid[0]),
    .credit_valid   (tile_credit_valid[0]),
    .credit_load    (tile_credit_load[0]),
    .credit_count   (tile_credit_count[15:0]),
    .reg_valid      (tile_reg_valid[0]),
    .reg_write      (tile_reg_write[0]),
    .reg_tile       (tile_reg_tile[0]),
    .reg_addr       (tile_reg_addr[0]),
    .reg_wdata      (tile_reg_wdata[0]),
    .reg_rsp_valid  (tile_reg_rsp_valid[0]),
    .reg_rsp_error  (tile_reg_rsp_error[0]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[0]),
    .marker_period  (tile_marker_period[0]),
    .bist_start     (tile_bist_start[0]),
    .bist_done      (tile_bist_done[0]),
    .bist_fail      (tile_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (tile_scan_out[0])
  );

  pcs_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .tile_id        (3'd1),
    .rx_data        (lane_data[319:160]),
    .rx_valid       (lane_valid[3:2]),
    .lane_locked    (tile_lane_locked[3:2]),
    .lane_code      (tile_lane_code[15:8]),
    .word_written   (tile_word_written[3:2]),
    .marker_beat    (tile_marker_beat[3:2]),
    .dsk_release    (tile_dsk_release[1]),
    .dsk_read       (tile_dsk_read[1]),
    .dsk_data       (tile_dsk_data[1]),
    .dsk_valid      (tile_dsk_valid[1]),
    .dsk_marker     (tile_dsk_marker[1]),
    .bus_valid      (tile_bus_valid[1]),
    .bus_data       (tile_bus_data[1]),
    .bus_bank       (tile_bus_bank[1]),
    .bus_lane       (tile_bus_lane[1]),
    .bus_first      (tile_bus_first[1]),
    .bus_seq        (tile_bus_seq[1]),
    .handover_valid (tile_handover_valid[1]),
    .handover_bank  (tile_handover_bank[1]),
    .handover_count (tile_handover_count[1]),
    .drained_valid  (tile_drained_valid[1]),
    .drained_bank   (tile_drained_bank[1]),
    .drain_data     (tile_drain_data[575:288]),
    .drain_valid    (tile_drain_valid[1]),
    .credit_valid   (tile_credit_valid[1]),
    .credit_load    (tile_credit_load[1]),
    .credit_count   (tile_credit_count[31:16]),
    .reg_valid      (tile_reg_valid[1]),
    .reg_write      (tile_reg_write[1]),
    .reg_tile       (tile_reg_tile[1]),
    .reg_addr       (tile_reg_addr[1]),
    .reg_wdata      (tile_reg_wdata[1]),
    .reg_rsp_valid  (tile_reg_rsp_valid[1]),
    .reg_rsp_error  (tile_reg_rsp_error[1]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[1]),
    .marker_period  (tile_marker_period[1]),
    .bist_start     (tile_bist_start[1]),
    .bist_done      (tile_bist_done[1]),
    .bist_fail      (tile_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (tile_scan_out[1])
  );

  pcs_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .tile_id        (3'd2),
    .rx_data        (lane_data[479:320]),
    .rx_valid       (lane_valid[5:4]),
    .lane_locked    (tile_lane_locked[5:4]),
    .lane_code      (tile_lane_code[23:16]),
    .word_written   (tile_word_written[5:4]),
    .marker_beat    (tile_marker_beat[5:4]),
    .dsk_release    (tile_dsk_release[2]),
    .dsk_read       (tile_dsk_read[2]),
    .dsk_data       (tile_dsk_data[2]),
    .dsk_valid      (tile_dsk_valid[2]),
    .dsk_marker     (tile_dsk_marker[2]),
    .bus_valid      (tile_bus_valid[2]),
    .bus_data       (tile_bus_data[2]),
    .bus_bank       (tile_bus_bank[2]),
    .bus_lane       (tile_bus_lane[2]),
    .bus_first      (tile_bus_first[2]),
    .bus_seq        (tile_bus_seq[2]),
    .handover_valid (tile_handover_valid[2]),
    .handover_bank  (tile_handover_bank[2]),
    .handover_count (tile_handover_count[2]),
    .drained_valid  (tile_drained_valid[2]),
    .drained_bank   (tile_drained_bank[2]),
    .drain_data     (tile_drain_data[863:576]),
    .drain_valid    (tile_drain_valid[2]),
    .credit_valid   (tile_credit_valid[2]),
    .credit_load    (tile_credit_load[2]),
    .credit_count   (tile_credit_count[47:32]),
    .reg_valid      (tile_reg_valid[2]),
    .reg_write      (tile_reg_write[2]),
    .reg_tile       (tile_reg_tile[2]),
    .reg_addr       (tile_reg_addr[2]),
    .reg_wdata      (tile_reg_wdata[2]),
    .reg_rsp_valid  (tile_reg_rsp_valid[2]),
    .reg_rsp_error  (tile_reg_rsp_error[2]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[2]),
    .marker_period  (tile_marker_period[2]),
    .bist_start     (tile_bist_start[2]),
    .bist_done      (tile_bist_done[2]),
    .bist_fail      (tile_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (tile_scan_out[2])
  );

  pcs_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .tile_id        (3'd3),
    .rx_data        (lane_data[639:480]),
    .rx_valid       (lane_valid[7:6]),
    .lane_locked    (tile_lane_locked[7:6]),
    .lane_code      (tile_lane_code[31:24]),
    .word_written   (tile_word_written[7:6]),
    .marker_beat    (tile_marker_beat[7:6]),
    .dsk_release    (tile_dsk_release[3]),
    .dsk_read       (tile_dsk_read[3]),
    .dsk_data       (tile_dsk_data[3]),
    .dsk_valid      (tile_dsk_valid[3]),
    .dsk_marker     (tile_dsk_marker[3]),
    .bus_valid      (tile_bus_valid[3]),
    .bus_data       (tile_bus_data[3]),
    .bus_bank       (tile_bus_bank[3]),
    .bus_lane       (tile_bus_lane[3]),
    .bus_first      (tile_bus_first[3]),
    .bus_seq        (tile_bus_seq[3]),
    .handover_valid (tile_handover_valid[3]),
    .handover_bank  (tile_handover_bank[3]),
    .handover_count (tile_handover_count[3]),
    .drained_valid  (tile_drained_valid[3]),
    .drained_bank   (tile_drained_bank[3]),
    .drain_data     (tile_drain_data[1151:864]),
    .drain_valid    (tile_drain_valid[3]),
    .credit_valid   (tile_credit_valid[3]),
    .credit_load    (tile_credit_load[3]),
    .credit_count   (tile_credit_count[63:48]),
    .reg_valid      (tile_reg_valid[3]),
    .reg_write      (tile_reg_write[3]),
    .reg_tile       (tile_reg_tile[3]),
    .reg_addr       (tile_reg_addr[3]),
    .reg_wdata      (tile_reg_wdata[3]),
    .reg_rsp_valid  (tile_reg_rsp_valid[3]),
    .reg_rsp_error  (tile_reg_rsp_error[3]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[3]),
    .marker_period  (tile_marker_period[3]),
    .bist_start     (tile_bist_start[3]),
    .bist_done      (tile_bist_done[3]),
    .bist_fail      (tile_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (tile_scan_out[3])
  );

  pcs_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .tile_id        (3'd4),
    .rx_data        (lane_data[799:640]),
    .rx_valid       (lane_valid[9:8]),
    .lane_locked    (tile_lane_locked[9:8]),
    .lane_code      (tile_lane_code[39:32]),
    .word_written   (tile_word_written[9:8]),
    .marker_beat    (tile_marker_beat[9:8]),
    .dsk_release    (tile_dsk_release[4]),
    .dsk_read       (tile_dsk_read[4]),
    .dsk_data       (tile_dsk_data[4]),
    .dsk_valid      (tile_dsk_valid[4]),
    .dsk_marker     (tile_dsk_marker[4]),
    .bus_valid      (tile_bus_valid[4]),
    .bus_data       (tile_bus_data[4]),
    .bus_bank       (tile_bus_bank[4]),
    .bus_lane       (tile_bus_lane[4]),
    .bus_first      (tile_bus_first[4]),
    .bus_seq        (tile_bus_seq[4]),
    .handover_valid (tile_handover_valid[4]),
    .handover_bank  (tile_handover_bank[4]),
    .handover_count (tile_handover_count[4]),
    .drained_valid  (tile_drained_valid[4]),
    .drained_bank   (tile_drained_bank[4]),
    .drain_data     (tile_drain_data[1439:1152]),
    .drain_valid    (tile_drain_valid[4]),
    .credit_valid   (tile_credit_valid[4]),
    .credit_load    (tile_credit_load[4]),
    .credit_count   (tile_credit_count[79:64]),
    .reg_valid      (tile_reg_valid[4]),
    .reg_write      (tile_reg_write[4]),
    .reg_tile       (tile_reg_tile[4]),
    .reg_addr       (tile_reg_addr[4]),
    .reg_wdata      (tile_reg_wdata[4]),
    .reg_rsp_valid  (tile_reg_rsp_valid[4]),
    .reg_rsp_error  (tile_reg_rsp_error[4]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[4]),
    .marker_period  (tile_marker_period[4]),
    .bist_start     (tile_bist_start[4]),
    .bist_done      (tile_bist_done[4]),
    .bist_fail      (tile_bist_fail[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (tile_scan_out[4])
  );

  pcs_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .tile_id        (3'd5),
    .rx_data        (lane_data[959:800]),
    .rx_valid       (lane_valid[11:10]),
    .lane_locked    (tile_lane_locked[11:10]),
    .lane_code      (tile_lane_code[47:40]),
    .word_written   (tile_word_written[11:10]),
    .marker_beat    (tile_marker_beat[11:10]),
    .dsk_release    (tile_dsk_release[5]),
    .dsk_read       (tile_dsk_read[5]),
    .dsk_data       (tile_dsk_data[5]),
    .dsk_valid      (tile_dsk_valid[5]),
    .dsk_marker     (tile_dsk_marker[5]),
    .bus_valid      (tile_bus_valid[5]),
    .bus_data       (tile_bus_data[5]),
    .bus_bank       (tile_bus_bank[5]),
    .bus_lane       (tile_bus_lane[5]),
    .bus_first      (tile_bus_first[5]),
    .bus_seq        (tile_bus_seq[5]),
    .handover_valid (tile_handover_valid[5]),
    .handover_bank  (tile_handover_bank[5]),
    .handover_count (tile_handover_count[5]),
    .drained_valid  (tile_drained_valid[5]),
    .drained_bank   (tile_drained_bank[5]),
    .drain_data     (tile_drain_data[1727:1440]),
    .drain_valid    (tile_drain_valid[5]),
    .credit_valid   (tile_credit_valid[5]),
    .credit_load    (tile_credit_load[5]),
    .credit_count   (tile_credit_count[95:80]),
    .reg_valid      (tile_reg_valid[5]),
    .reg_write      (tile_reg_write[5]),
    .reg_tile       (tile_reg_tile[5]),
    .reg_addr       (tile_reg_addr[5]),
    .reg_wdata      (tile_reg_wdata[5]),
    .reg_rsp_valid  (tile_reg_rsp_valid[5]),
    .reg_rsp_error  (tile_reg_rsp_error[5]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[5]),
    .marker_period  (tile_marker_period[5]),
    .bist_start     (tile_bist_start[5]),
    .bist_done      (tile_bist_done[5]),
    .bist_fail      (tile_bist_fail[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (tile_scan_out[5])
  );

  pcs_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .tile_id        (3'd6),
    .rx_data        (lane_data[1119:960]),
    .rx_valid       (lane_valid[13:12]),
    .lane_locked    (tile_lane_locked[13:12]),
    .lane_code      (tile_lane_code[55:48]),
    .word_written   (tile_word_written[13:12]),
    .marker_beat    (tile_marker_beat[13:12]),
    .dsk_release    (tile_dsk_release[6]),
    .dsk_read       (tile_dsk_read[6]),
    .dsk_data       (tile_dsk_data[6]),
    .dsk_valid      (tile_dsk_valid[6]),
    .dsk_marker     (tile_dsk_marker[6]),
    .bus_valid      (tile_bus_valid[6]),
    .bus_data       (tile_bus_data[6]),
    .bus_bank       (tile_bus_bank[6]),
    .bus_lane       (tile_bus_lane[6]),
    .bus_first      (tile_bus_first[6]),
    .bus_seq        (tile_bus_seq[6]),
    .handover_valid (tile_handover_valid[6]),
    .handover_bank  (tile_handover_bank[6]),
    .handover_count (tile_handover_count[6]),
    .drained_valid  (tile_drained_valid[6]),
    .drained_bank   (tile_drained_bank[6]),
    .drain_data     (tile_drain_data[2015:1728]),
    .drain_valid    (tile_drain_valid[6]),
    .credit_valid   (tile_credit_valid[6]),
    .credit_load    (tile_credit_load[6]),
    .credit_count   (tile_credit_count[111:96]),
    .reg_valid      (tile_reg_valid[6]),
    .reg_write      (tile_reg_write[6]),
    .reg_tile       (tile_reg_tile[6]),
    .reg_addr       (tile_reg_addr[6]),
    .reg_wdata      (tile_reg_wdata[6]),
    .reg_rsp_valid  (tile_reg_rsp_valid[6]),
    .reg_rsp_error  (tile_reg_rsp_error[6]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[6]),
    .marker_period  (tile_marker_period[6]),
    .bist_start     (tile_bist_start[6]),
    .bist_done      (tile_bist_done[6]),
    .bist_fail      (tile_bist_fail[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (tile_scan_out[6])
  );

  pcs_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .tile_id        (3'd7),
    .rx_data        (lane_data[1279:1120]),
    .rx_valid       (lane_valid[15:14]),
    .lane_locked    (tile_lane_locked[15:14]),
    .lane_code      (tile_lane_code[63:56]),
    .word_written   (tile_word_written[15:14]),
    .marker_beat    (tile_marker_beat[15:14]),
    .dsk_release    (tile_dsk_release[7]),
    .dsk_read       (tile_dsk_read[7]),
    .dsk_data       (tile_dsk_data[7]),
    .dsk_valid      (tile_dsk_valid[7]),
    .dsk_marker     (tile_dsk_marker[7]),
    .bus_valid      (tile_bus_valid[7]),
    .bus_data       (tile_bus_data[7]),
    .bus_bank       (tile_bus_bank[7]),
    .bus_lane       (tile_bus_lane[7]),
    .bus_first      (tile_bus_first[7]),
    .bus_seq        (tile_bus_seq[7]),
    .handover_valid (tile_handover_valid[7]),
    .handover_bank  (tile_handover_bank[7]),
    .handover_count (tile_handover_count[7]),
    .drained_valid  (tile_drained_valid[7]),
    .drained_bank   (tile_drained_bank[7]),
    .drain_data     (tile_drain_data[2303:2016]),
    .drain_valid    (tile_drain_valid[7]),
    .credit_valid   (tile_credit_valid[7]),
    .credit_load    (tile_credit_load[7]),
    .credit_count   (tile_credit_count[127:112]),
    .reg_valid      (tile_reg_valid[7]),
    .reg_write      (tile_reg_write[7]),
    .reg_tile       (tile_reg_tile[7]),
    .reg_addr       (tile_reg_addr[7]),
    .reg_wdata      (tile_reg_wdata[7]),
    .reg_rsp_valid  (tile_reg_rsp_valid[7]),
    .reg_rsp_error  (tile_reg_rsp_error[7]),
    .reg_rsp_rdata  (tile_reg_rsp_rdata[7]),
    .marker_period  (tile_marker_period[7]),
    .bist_start     (tile_bist_start[7]),
    .bist_done      (tile_bist_done[7]),
    .bist_fail      (tile_bist_fail[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (tile_scan_out[7])
  );

  // chains are stitched at scan insertion
  assign scan_out = '0;

endmodule

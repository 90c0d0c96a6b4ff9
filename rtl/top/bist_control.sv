module bist_control
  import quenda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_start,
  input  logic                capture_enable,
  input  logic                bist_request,
  input  logic [TILES-1:0]    tile_bist_done,
  input  logic [TILES*10-1:0] tile_bist_fail,
  output logic                tile_bist_start,
  output logic                scheduler_clear,
  output logic                capture_run,
  output logic                bist_running,
  output logic                bist_done,
  output logic                bist_fail,
  output logic                bist_done_all,
  output logic                bist_any_fail,
  output logic [TILES-1:0]    bist_fail_summary
);

  // capture stops this many cycles before the tiles start, longer than the receive chain
  localparam int STOP_CYCLES = 24;

  // the tiles' done bits are cleared by then, through the start and return registers
  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_STOPPING,
    STATE_START,
    STATE_RUNNING
  } state_t;

  state_t state;

  logic       pin_level;
  logic       pin_level_delayed;
  logic       pin_rise;
  logic       start;
  logic [5:0] wait_count;
  logic [TILES-1:0] tile_fail_any;

  sync_2ff u_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (pin_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_level_delayed <= 1'b0;
    end else begin
      pin_level_delayed <= pin_level;
    end
  end

  // pin and packet starts; one during a run is ignored
  assign pin_rise = pin_level && !pin_level_delayed;
  assign start = (pin_rise || bist_request) && (state == STATE_IDLE);

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_fail_any[t] = |tile_bist_fail[10*t +: 10];
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      tile_bist_start <= 1'b0;
      scheduler_clear <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_summary <= '0;
    end else begin
      tile_bist_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            scheduler_clear <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_fail_summary <= '0;
            wait_count <= '0;
            state <= STATE_STOPPING;
          end
        end

        STATE_STOPPING: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'(STOP_CYCLES - 1)) begin
            state <= STATE_START;
          end
        end

        STATE_START: begin
          tile_bist_start <= 1'b1;
          wait_count <= '0;
          state <= STATE_RUNNING;
        end

        STATE_RUNNING: begin
          if (wait_count != 6'(SETTLE_CYCLES)) begin
            wait_count <= wait_count + 6'd1;
          end else if (&tile_bist_done) begin
            bist_done <= 1'b1;
            bist_fail <= |tile_fail_any;
            bist_fail_summary <= tile_fail_any;
            scheduler_clear <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_running = (state != STATE_IDLE);
  assign bist_done_all = bist_done;
  assign bist_any_fail = bist_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_run <= 1'b0;
    end else begin
      capture_run <= capture_enable && !pin_level && !bist_running && !start;
    end
  end

endmodule

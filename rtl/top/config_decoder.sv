module config_decoder
  import quenda_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [TILES-1:0]    request_valid,
  input  logic [TILES*64-1:0] request_word,
  output logic                response_valid,
  output logic [2:0]          response_port,
  output logic [63:0]         response_word,

  output logic                reg_valid,
  output logic                reg_write,
  output logic [2:0]          reg_tile,
  output logic [7:0]          reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic                reg_rsp_valid,
  input  logic                reg_rsp_error,
  input  logic [31:0]         reg_rsp_rdata,

  output logic                capture_enable,
  output logic [15:0]         marker_period,
  output logic [15:0]         idle_timeout,

  input  logic [LANES-1:0]    lane_locked,
  input  logic                released,
  input  logic                capture_idle,
  input  logic [LANES*4-1:0]  lane_map,
  input  logic [31:0]         block_count,
  input  logic [31:0]         drop_count,
  input  logic                restart,
  output logic                drop_count_clear,

  input  logic                bist_running,
  input  logic                bist_done_all,
  input  logic                bist_any_fail,
  input  logic [TILES-1:0]    bist_fail_summary,
  output logic                bist_request
);

  // a tile that has not answered by then gets an error status
  localparam int TILE_TIMEOUT = 63;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TILE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;

  logic [TILES-1:0]    pending;
  logic [TILES*48-1:0] pending_fields;
  logic [2:0]          last_port;
  logic [2:0]          port;
  logic [3:0]          opcode;
  logic [3:0]          target;
  logic [7:0]          address;
  logic [31:0]         write_data;
  logic                status_error;
  logic [31:0]         result_data;
  logic [5:0]          wait_count;
  logic [31:0]         restart_count;

  // deskew restarts, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (restart && (restart_count != 32'hFFFF_FFFF)) begin
      restart_count <= restart_count + 32'd1;
    end
  end

  // per port request holding registers
  for (genvar t = 0; t < TILES; t++) begin : g_port
    logic [63:0] word;
    logic        served;

    assign word = request_word[64*t +: 64];
    assign served = (state == STATE_RESPOND) && (port == 3'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[t] <= 1'b0;
      end else if (served) begin
        pending[t] <= 1'b0;
      end else if (request_valid[t]) begin
        pending[t] <= 1'b1;
      end
    end

    // a request on a port with one outstanding is ignored
    always_ff @(posedge clk) begin
      if (request_valid[t] && !pending[t]) begin
        pending_fields[48*t +: 48] <= {word[59:52], word[47:40], word[31:0]};
      end
    end
  end

  // round robin pick, lowest port after the last one served
  logic [2:0] next_port;
  logic       next_found;

  always_comb begin
    next_port = last_port;
    next_found = 1'b0;
    for (int i = 1; i <= TILES; i++) begin
      if (!next_found && pending[3'(last_port + 3'(i))]) begin
        next_port = 3'(last_port + 3'(i));
        next_found = 1'b1;
      end
    end
  end

  // request decode
  logic        is_read;
  logic        is_write;
  logic        is_top;
  logic        is_tile;
  logic        top_error;
  logic [31:0] top_read_data;
  logic        write_control;
  logic        write_marker_period;
  logic        write_idle_timeout;
  logic        write_drop_count;
  logic        write_bist;

  assign is_read = (opcode == OPCODE_READ);
  assign is_write = (opcode == OPCODE_WRITE);
  assign is_top = (target == TARGET_TOP);
  assign is_tile = (target < 4'(TILES));

  always_comb begin
    top_error = 1'b0;
    top_read_data = '0;
    write_control = 1'b0;
    write_marker_period = 1'b0;
    write_idle_timeout = 1'b0;
    write_drop_count = 1'b0;
    write_bist = 1'b0;

    case (address)
      REG_ID: begin
        top_read_data = DESIGN_ID;
        top_error = is_write;
      end
      REG_CONTROL: begin
        top_read_data = {31'd0, capture_enable};
        write_control = is_write;
      end
      REG_MARKER_PERIOD: begin
        top_read_data = {16'd0, marker_period};
        if (is_write && (write_data[15:0] < 16'(MARKER_PERIOD_MIN))) begin
          top_error = 1'b1;
        end else begin
          write_marker_period = is_write;
        end
      end
      REG_IDLE_TIMEOUT: begin
        top_read_data = {16'd0, idle_timeout};
        if (is_write && (write_data[15:0] == 16'd0)) begin
          top_error = 1'b1;
        end else begin
          write_idle_timeout = is_write;
        end
      end
      REG_LOCK_STATUS: begin
        top_read_data = {13'd0, bist_running, capture_idle, released, lane_locked};
        top_error = is_write;
      end
      REG_LANE_MAP_LOW: begin
        top_read_data = lane_map[31:0];
        top_error = is_write;
      end
      REG_LANE_MAP_HIGH: begin
        top_read_data = lane_map[63:32];
        top_error = is_write;
      end
      REG_BLOCK_COUNT: begin
        top_read_data = block_count;
        top_error = is_write;
      end
      REG_DROP_COUNT: begin
        top_read_data = drop_count;
        write_drop_count = is_write;
      end
      REG_RESTART_COUNT: begin
        top_read_data = restart_count;
        top_error = is_write;
      end
      REG_BIST: begin
        top_read_data = {16'd0, bist_fail_summary, 5'd0, bist_any_fail, bist_running, bist_done_all};
        // a start is refused unless capture is idle
        if (is_write && write_data[0] && !capture_idle) begin
          top_error = 1'b1;
        end else begin
          write_bist = is_write && write_data[0];
        end
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // request sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      last_port <= 3'(TILES - 1);
      port <= '0;
      opcode <= '0;
      target <= '0;
      address <= '0;
      write_data <= '0;
      status_error <= 1'b0;
      result_data <= '0;
      wait_count <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_tile <= '0;
      reg_addr <= '0;
      reg_wdata <= '0;
      capture_enable <= 1'b1;
      marker_period <= 16'(MARKER_PERIOD_RESET);
      idle_timeout <= 16'(IDLE_TIMEOUT_RESET);
      drop_count_clear <= 1'b0;
      bist_request <= 1'b0;
      response_valid <= 1'b0;
      response_port <= '0;
      response_word <= '0;
    end else begin
      reg_valid <= 1'b0;
      drop_count_clear <= 1'b0;
      bist_request <= 1'b0;
      response_valid <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (next_found) begin
            port <= next_port;
            {opcode, target, address, write_data} <= pending_fields[48*next_port +: 48];
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (!(is_read || is_write) || !(is_top || is_tile)) begin
            status_error <= 1'b1;
            result_data <= '0;
            state <= STATE_RESPOND;
          end else if (is_tile) begin
            reg_valid <= 1'b1;
            reg_write <= is_write;
            reg_tile <= target[2:0];
            reg_addr <= address;
            reg_wdata <= write_data;
            wait_count <= '0;
            state <= STATE_TILE_WAIT;
          end else begin
            status_error <= top_error;
            result_data <= top_error ? 32'd0 : (is_write ? write_data : top_read_data);
            if (!top_error) begin
              if (write_control) begin
                capture_enable <= write_data[0];
              end
              if (write_marker_period) begin
                marker_period <= write_data[15:0];
              end
              if (write_idle_timeout) begin
                idle_timeout <= write_data[15:0];
              end
              drop_count_clear <= write_drop_count;
              bist_request <= write_bist;
            end
            state <= STATE_RESPOND;
          end
        end

        STATE_TILE_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (reg_rsp_valid) begin
            status_error <= reg_rsp_error;
            result_data <= reg_rsp_error ? 32'd0 : (is_write ? write_data : reg_rsp_rdata);
            state <= STATE_RESPOND;
          end else if (wait_count == 6'(TILE_TIMEOUT)) begin
            status_error <= 1'b1;
            result_data <= '0;
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          response_valid <= 1'b1;
          response_port <= port;
          response_word <= {STATUS_RESPONSE, opcode, target, 3'd0, status_error, address, 8'd0, result_data};
          last_port <= port;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule

module deskew_control
  import quenda_pkg::*;
#(
  parameter int RELEASE_DEPTH = 2,
  parameter int RETURN_DEPTH = 2,
  parameter int STROBE_DEPTH = 1,
  parameter int CHAIN_LATENCY = 7
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                capture_run,
  input  logic                banks_free,
  input  logic [LANES-1:0]    lane_locked,
  input  logic [4*LANES-1:0]  lane_code,
  input  logic [LANES-1:0]    word_written,
  input  logic [LANES-1:0]    marker_beat,

  input  logic                dsk_valid,
  input  logic [LANES-1:0]    dsk_marker,

  output logic                dsk_release,
  output logic                dsk_read,
  output logic                beat_valid,
  output logic                beat_start,
  output logic [4*LANES-1:0]  lane_map,
  output logic                released,
  output logic                restart,
  output logic [2:0]          status,
  output logic                pipeline_empty
);

  localparam int DSK_READ_LATENCY = 4;

  // The tracked fill counts a read when it is issued and a write when its strobe arrives, so
  // the buffer can hold up to RELEASE_DEPTH + 2 + STROBE_DEPTH + 1 words more than tracked.
  localparam int READ_EXECUTE_DEPTH = RELEASE_DEPTH + 2;
  localparam int OVERFLOW_LIMIT = DESKEW_DEPTH - (READ_EXECUTE_DEPTH + STROBE_DEPTH + 1) - 1;
  localparam int RETURN_LOOP = RELEASE_DEPTH + DSK_READ_LATENCY + RETURN_DEPTH;
  localparam int SETTLE_CYCLES = RELEASE_DEPTH + STROBE_DEPTH + 1;
  localparam int FILL_BITS = $clog2(DESKEW_DEPTH + 1) + 1;
  localparam int WINDOW_BITS = $clog2(RELEASE_WINDOW);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int EMPTY_BITS = $clog2(CHAIN_LATENCY + 1);

  logic                   lock_all_q;
  logic                   permuted_q;
  logic [4*LANES-1:0]     map_q;
  logic [4*LANES-1:0]     lane_map_q;
  logic [LANES-1:0]       code_seen;
  logic [4*LANES-1:0]     map_decode;

  logic                   released_q;
  logic                   read_q;
  logic                   restart_q;
  logic                   start_pending_q;
  logic [FILL_BITS-1:0]   fill_q [LANES];
  logic [FILL_BITS-1:0]   fill_up [LANES];
  logic [FILL_BITS-1:0]   fill_down [LANES];
  logic [LANES-1:0]       over_q;
  logic [LANES-1:0]       above_margin;
  logic                   misaligned_q;

  logic                   window_open_q;
  logic [WINDOW_BITS-1:0] window_count_q;
  logic [LANES-1:0]       flags_q;
  logic [SETTLE_BITS-1:0] settle_q;
  logic                   accept_flags;
  logic [LANES-1:0]       flag_in;
  logic [LANES-1:0]       flags_now;
  logic                   all_flagged;
  logic                   release_now;

  logic                   restart_cause;
  logic                   read_now;

  logic [RETURN_LOOP:0]   return_valid_q;
  logic [RETURN_LOOP:0]   return_start_q;
  logic [EMPTY_BITS-1:0]  empty_count_q;

  // lane code decode
  always_comb begin
    code_seen = '0;
    map_decode = '0;
    for (int physical = 0; physical < LANES; physical++) begin
      for (int logical = 0; logical < LANES; logical++) begin
        if (lane_code[4*physical +: 4] == 4'(logical)) begin
          code_seen[logical] = 1'b1;
          map_decode[4*logical +: 4] = map_decode[4*logical +: 4] | 4'(physical);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_all_q <= 1'b0;
      permuted_q <= 1'b0;
      map_q <= '0;
    end else begin
      lock_all_q <= &lane_locked;
      permuted_q <= &code_seen;
      map_q <= map_decode;
    end
  end

  // restart causes
  assign restart_cause = released_q
                       & (~lock_all_q | ~permuted_q | (|over_q) | misaligned_q | ~capture_run);

  // release window
  assign accept_flags = ~released_q & (settle_q == '0);
  assign flag_in = accept_flags ? marker_beat : '0;
  assign flags_now = window_open_q ? (flags_q | flag_in) : flag_in;
  assign all_flagged = &flags_now;
  assign release_now = accept_flags & all_flagged & capture_run & lock_all_q & permuted_q
                     & banks_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open_q <= 1'b0;
      window_count_q <= '0;
      flags_q <= '0;
    end else if (!accept_flags || all_flagged) begin
      window_open_q <= 1'b0;
      window_count_q <= '0;
      flags_q <= '0;
    end else if (window_open_q) begin
      if (window_count_q == WINDOW_BITS'(RELEASE_WINDOW - 1)) begin
        window_open_q <= 1'b0;
        window_count_q <= '0;
        flags_q <= '0;
      end else begin
        window_count_q <= window_count_q + 1'b1;
        flags_q <= flags_now;
      end
    end else if (|flag_in) begin
      window_open_q <= 1'b1;
      window_count_q <= WINDOW_BITS'(1);
      flags_q <= flag_in;
    end
  end

  // settle after a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (restart_cause) begin
      settle_q <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  // release state and lane map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      restart_q <= 1'b0;
      lane_map_q <= '0;
    end else begin
      restart_q <= restart_cause;
      if (restart_cause) begin
        released_q <= 1'b0;
      end else if (release_now) begin
        released_q <= 1'b1;
        lane_map_q <= map_q;
      end
    end
  end

  // common read
  assign read_now = released_q & ~restart_cause & (&above_margin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      start_pending_q <= 1'b0;
    end else begin
      read_q <= read_now;
      if (release_now && !restart_cause) begin
        start_pending_q <= 1'b1;
      end else if (read_now || restart_cause) begin
        start_pending_q <= 1'b0;
      end
    end
  end

  // fill tracking
  // The increment and decrement are formed beside the read decision, so only a 3:1
  // multiplexer follows it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_up[lane] = fill_q[lane] + 1'b1;
      fill_down[lane] = fill_q[lane] - 1'b1;
      above_margin[lane] = fill_q[lane] > FILL_BITS'(READ_MARGIN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fill_q[lane] <= '0;
      end
      over_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!released_q && marker_beat[lane]) begin
          fill_q[lane] <= FILL_BITS'(1);
        end else if (word_written[lane] && !read_now && fill_q[lane] != '1) begin
          fill_q[lane] <= fill_up[lane];
        end else if (!word_written[lane] && read_now) begin
          fill_q[lane] <= fill_down[lane];
        end
        over_q[lane] <= released_q & ~restart_cause & (fill_q[lane] > FILL_BITS'(OVERFLOW_LIMIT));
      end
    end
  end

  // returning beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_start_q <= '0;
    end else if (restart_cause) begin
      return_valid_q <= '0;
      return_start_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[RETURN_LOOP-1:0], read_now};
      return_start_q <= {return_start_q[RETURN_LOOP-1:0], read_now & start_pending_q};
    end
  end

  assign beat_valid = dsk_valid & return_valid_q[RETURN_LOOP];
  assign beat_start = beat_valid & return_start_q[RETURN_LOOP];

  // marker alignment within a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misaligned_q <= 1'b0;
    end else begin
      misaligned_q <= beat_valid & (|dsk_marker) & ~(&dsk_marker) & ~restart_cause;
    end
  end

  // empty tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_count_q <= '0;
    end else if (beat_valid) begin
      empty_count_q <= EMPTY_BITS'(CHAIN_LATENCY);
    end else if (empty_count_q != '0) begin
      empty_count_q <= empty_count_q - 1'b1;
    end
  end

  assign dsk_release = released_q;
  assign dsk_read = read_q;
  assign lane_map = lane_map_q;
  assign released = released_q;
  assign restart = restart_q;
  assign status = {window_open_q, permuted_q, lock_all_q};
  assign pipeline_empty = ~(|return_valid_q) & (empty_count_q == '0);

endmodule

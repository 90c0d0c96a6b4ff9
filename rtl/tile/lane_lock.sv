module lane_lock
  import quenda_pkg::*;
#(
  parameter int OFFSETS = OFFSETS_PER_CYCLE
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          marker_period,
  input  logic                 search_valid,
  input  logic                 match_found,
  input  logic [6:0]           match_offset,
  input  logic                 match_valid,
  output logic [6:0]           base_offset,
  output logic [6:0]           align_offset,
  output logic [2:0]           align_tag,
  input  logic [WORD_BITS-1:0] aligned_word,
  input  logic                 aligned_valid,
  input  logic [2:0]           aligned_tag,
  output logic                 locked,
  output logic [3:0]           lane_code,
  output logic [WORD_BITS-1:0] word,
  output logic                 word_valid,
  output logic                 word_marker
);

  localparam int COUNT_BITS = 21;
  localparam logic [6:0] LAST_BASE = 7'(WORD_BITS - OFFSETS);

  // tag bits carried through bit_align
  localparam int TAG_CODE_WORD0 = 0;
  localparam int TAG_CODE_WORD1 = 1;
  localparam int TAG_EXPECTED = 2;

  typedef enum logic [1:0] {
    STATE_HUNT = 2'd0,
    STATE_CHECK = 2'd1,
    STATE_LOCKED = 2'd2
  } state_t;

  state_t state_q;

  // marker period in words, less one, one adder per stage
  logic [15:0]           marker_period_q;
  logic [COUNT_BITS-1:0] period_words_q;
  logic [COUNT_BITS-1:0] period_last_q;
  logic [COUNT_BITS-1:0] hunt_period_last_q;

  always_ff @(posedge clk) begin
    marker_period_q <= marker_period;
    period_words_q <= {1'b0, marker_period_q, 4'd0} + COUNT_BITS'(marker_period_q);
    period_last_q <= period_words_q - COUNT_BITS'(1);
  end

  // The period follows the register while hunting and is held from the candidate on. A
  // register value that differs from the held one returns the lane to HUNT, so a new period
  // takes effect on a locked lane too.
  logic period_changed_q;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == STATE_HUNT) begin
      hunt_period_last_q <= period_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_changed_q <= 1'b0;
    end else begin
      period_changed_q <= state_q != STATE_HUNT && hunt_period_last_q != period_last_q;
    end
  end

  // input side: offset and tags for bit_align
  logic [6:0] offset_q;
  logic       word1_pending_q;
  logic [COUNT_BITS-1:0] word_count_q;
  logic       count_last;
  logic       count_zero;
  logic       candidate;

  assign count_last = word_count_q >= hunt_period_last_q;
  assign count_zero = word_count_q == '0;
  assign candidate = state_q == STATE_HUNT && match_valid && match_found;

  assign align_offset = (state_q == STATE_HUNT) ? match_offset : offset_q;
  assign align_tag[TAG_CODE_WORD0] = candidate;
  assign align_tag[TAG_CODE_WORD1] = state_q == STATE_CHECK && match_valid && word1_pending_q;
  assign align_tag[TAG_EXPECTED] = state_q == STATE_LOCKED && match_valid && count_zero;

  // output side: lane code check
  logic [15:0]      code_low_q;
  logic [23:0]      unique_marker;
  logic             check_valid_q;
  logic [LANES-1:0] code_match_q;
  logic             inverse_ok_q;
  logic             check_pass;
  logic [3:0]       check_code;

  always_ff @(posedge clk) begin
    if (aligned_valid && aligned_tag[TAG_CODE_WORD0]) begin
      code_low_q <= aligned_word[79:64];
    end
  end

  assign unique_marker = {aligned_word[7:0], code_low_q};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      code_match_q[lane] <= unique_marker == MARKER_UM[lane];
    end
    inverse_ok_q <= aligned_word[39:16] == ~unique_marker;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= aligned_valid && aligned_tag[TAG_CODE_WORD1];
    end
  end

  always_comb begin
    check_code = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (code_match_q[lane]) begin
        check_code = check_code | 4'(lane);
      end
    end
  end

  assign check_pass = inverse_ok_q && (|code_match_q);

  // output side: expected marker check
  logic expected;
  logic common_good;
  logic [1:0] bad_count_q;
  logic lock_loss;

  assign expected = aligned_valid && aligned_tag[TAG_EXPECTED] && state_q == STATE_LOCKED;
  assign common_good = aligned_word[23:0] == MARKER_CM_LOW && aligned_word[55:32] == MARKER_CM_HIGH;
  assign lock_loss = expected && !common_good && bad_count_q == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != STATE_LOCKED) begin
      bad_count_q <= '0;
    end else if (expected) begin
      bad_count_q <= common_good ? 2'd0 : bad_count_q + 2'd1;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_HUNT;
      offset_q <= '0;
      word1_pending_q <= 1'b0;
      word_count_q <= '0;
      base_offset <= '0;
      locked <= 1'b0;
      lane_code <= '0;
    end else if (period_changed_q) begin
      state_q <= STATE_HUNT;
      locked <= 1'b0;
      word_count_q <= '0;
    end else begin
      case (state_q)
        STATE_HUNT: begin
          if (candidate) begin
            state_q <= STATE_CHECK;
            offset_q <= match_offset;
            word1_pending_q <= 1'b1;
            word_count_q <= COUNT_BITS'(1);
          end else if (search_valid) begin
            if (count_last) begin
              word_count_q <= '0;
              base_offset <= (base_offset == LAST_BASE) ? 7'd0 : base_offset + 7'(OFFSETS);
            end else begin
              word_count_q <= word_count_q + COUNT_BITS'(1);
            end
          end
        end

        STATE_CHECK: begin
          if (match_valid) begin
            word1_pending_q <= 1'b0;
            word_count_q <= count_last ? '0 : word_count_q + COUNT_BITS'(1);
          end
          if (check_valid_q) begin
            if (check_pass) begin
              state_q <= STATE_LOCKED;
              locked <= 1'b1;
              lane_code <= check_code;
            end else begin
              state_q <= STATE_HUNT;
              word_count_q <= '0;
            end
          end
        end

        default: begin
          if (match_valid) begin
            word_count_q <= count_last ? '0 : word_count_q + COUNT_BITS'(1);
          end
          if (lock_loss) begin
            state_q <= STATE_HUNT;
            locked <= 1'b0;
            word_count_q <= '0;
          end
        end
      endcase
    end
  end

  // words to the deskew buffer; the marker flag marks the expected marker position, good or
  // bad, so a bad marker counts only toward a lock loss
  always_ff @(posedge clk) begin
    word <= aligned_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
    end else begin
      word_valid <= aligned_valid && state_q == STATE_LOCKED;
      word_marker <= expected;
    end
  end

endmodule

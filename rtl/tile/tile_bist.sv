module tile_bist
  import quenda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    start,
  output logic                    run_start,
  output logic [9:0]              bist_sel,
  output logic [9:0]              bist_wr_en,
  output logic [9:0]              bist_rd_en,
  output logic [79:0]             bist_addr,
  output logic [9:0]              bist_pattern,
  input  logic [255:0]            regfile_rdata,
  input  logic [2*ENTRY_BITS-1:0] bank_rdata,
  output logic                    done,
  output logic [9:0]              fail,
  output logic                    done_state,
  output logic [9:0]              fail_state
);

  // March C- elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  // macro positions 0 to 3 are the 128-word regfiles
  localparam int REGFILES = 4;
  localparam int MACROS = 10;

  logic engine_clk;
  logic engine_enable;
  logic running;

  assign run_start = start && !running;

  // The engine clock also runs during reset so that its registers clear, and for one cycle
  // after a run so that the select registers drop.
  assign engine_enable = !rst_n || start || running || bist_sel[MACROS-1];

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .test_enable(test_mode),
    .gated_clk  (engine_clk)
  );

  // sequence state
  logic       marching;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] step;
  logic [7:0] address;
  logic [1:0] flush_count;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       finishing;

  assign finishing = running && !marching && (flush_count == 2'd3);

  // A descending element counts its steps up and inverts them into the address.
  assign address = descending ? ~step : step;

  always_comb begin
    two_ops = (element != ELEMENT_W0) && (element != ELEMENT_R0);
    element_end = (step == 8'd255) && (second_op || !two_ops);
  end

  always_comb begin
    op_read = marching && two_ops && !second_op;
    op_write = marching && (element == ELEMENT_W0 || (two_ops && second_op));
    if (element == ELEMENT_R0) begin
      op_read = marching;
    end
    case (element)
      ELEMENT_R0_W1_UP: op_data = second_op;
      ELEMENT_R1_W0_UP: op_data = !second_op;
      ELEMENT_R0_W1_DOWN: op_data = second_op;
      ELEMENT_R1_W0_DOWN: op_data = !second_op;
      default: op_data = 1'b0;
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      marching <= 1'b0;
      descending <= 1'b0;
      element <= ELEMENT_W0;
      second_op <= 1'b0;
      step <= '0;
      flush_count <= '0;
    end else if (run_start) begin
      running <= 1'b1;
      marching <= 1'b1;
      descending <= 1'b0;
      element <= ELEMENT_W0;
      second_op <= 1'b0;
      step <= '0;
      flush_count <= '0;
    end else if (marching) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else if (element_end) begin
        second_op <= 1'b0;
        if (element == ELEMENT_R0) begin
          marching <= 1'b0;
        end else begin
          element <= element + 3'd1;
          descending <= (element == ELEMENT_R1_W0_UP) || (element == ELEMENT_R0_W1_DOWN);
          step <= '0;
        end
      end else begin
        second_op <= 1'b0;
        step <= step + 8'd1;
      end
    end else if (running) begin
      // last reads still in the macro and check registers
      flush_count <= flush_count + 2'd1;
      if (finishing) begin
        running <= 1'b0;
      end
    end
  end

  // macro control registers, one set per position
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      bist_sel <= '0;
      bist_wr_en <= '0;
      bist_rd_en <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        bist_sel[i] <= running;
        if (i < REGFILES) begin
          bist_wr_en[i] <= op_write && !address[7];
          bist_rd_en[i] <= op_read && !address[7];
        end else begin
          bist_wr_en[i] <= op_write;
          bist_rd_en[i] <= op_read;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < MACROS; i++) begin
      bist_addr[8*i +: 8] <= (i < REGFILES) ? {1'b0, address[6:0]} : address;
      bist_pattern[i] <= op_data;
    end
  end

  // check pipeline, read edge then the register beside the macro
  logic [MACROS-1:0] check_stage [2];
  logic [MACROS-1:0] expect_stage [2];

  always_ff @(posedge engine_clk) begin
    if (!rst_n || run_start) begin
      check_stage[0] <= '0;
      check_stage[1] <= '0;
    end else begin
      check_stage[0] <= bist_rd_en;
      check_stage[1] <= check_stage[0];
    end
  end

  always_ff @(posedge engine_clk) begin
    expect_stage[0] <= bist_pattern;
    expect_stage[1] <= expect_stage[0];
  end

  // compare
  logic [MACROS-1:0] all_ones;
  logic [MACROS-1:0] any_one;
  logic [MACROS-1:0] mismatch;

  always_comb begin
    for (int p = 0; p < REGFILES; p++) begin
      all_ones[p] = &regfile_rdata[64*p +: 64];
      any_one[p] = |regfile_rdata[64*p +: 64];
    end
    for (int b = 0; b < 2; b++) begin
      all_ones[4+2*b] = &bank_rdata[ENTRY_BITS*b +: 128];
      any_one[4+2*b] = |bank_rdata[ENTRY_BITS*b +: 128];
      all_ones[5+2*b] = &bank_rdata[ENTRY_BITS*b+128 +: 128];
      any_one[5+2*b] = |bank_rdata[ENTRY_BITS*b+128 +: 128];
      all_ones[8+b] = &bank_rdata[ENTRY_BITS*b+256 +: 32];
      any_one[8+b] = |bank_rdata[ENTRY_BITS*b+256 +: 32];
    end
    for (int i = 0; i < MACROS; i++) begin
      mismatch[i] = check_stage[1][i] && (expect_stage[1][i] ? !all_ones[i] : any_one[i]);
    end
  end

  // Results sit on the free clock, because they are tile outputs and the gate's insertion
  // delay would come out of the output budget. The pins get their own copies, so that no
  // other load sits on an output register.
  logic       result_done;
  logic [9:0] result_fail;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      result_done <= 1'b0;
      result_fail <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      result_done <= result_done || finishing;
      result_fail <= result_fail | mismatch;
      done <= result_done || finishing;
      fail <= result_fail | mismatch;
    end
  end

  assign done_state = result_done;
  assign fail_state = result_fail;

endmodule

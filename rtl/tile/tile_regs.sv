module tile_regs
  import quenda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [2:0]             reg_tile,
  input  logic [7:0]             reg_addr,
  input  logic [1:0]             lane_locked,
  input  logic [7:0]             lane_code,
  input  logic                   bist_done,
  input  logic [9:0]             bist_fail,
  input  logic [CREDIT_BITS-1:0] credit,
  input  logic                   credit_received,
  input  logic [31:0]            drained_entries,
  output logic                   reg_rsp_valid,
  output logic                   reg_rsp_error,
  output logic [31:0]            reg_rsp_rdata
);

  logic        selected;
  logic        known;
  logic [31:0] read_value;

  assign selected = reg_valid && (reg_tile == tile_id);

  // read-only registers
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (reg_addr)
      REG_TILE_ID: read_value[2:0] = tile_id;
      REG_TILE_LANES: begin
        read_value[0] = lane_locked[0];
        read_value[7:4] = lane_code[3:0];
        read_value[8] = lane_locked[1];
        read_value[15:12] = lane_code[7:4];
      end
      REG_TILE_BIST: begin
        read_value[0] = bist_done;
        read_value[10:1] = bist_fail;
      end
      REG_TILE_CREDIT: begin
        read_value[15:0] = credit;
        read_value[16] = credit_received;
      end
      REG_TILE_DRAINED: read_value = drained_entries;
      default: known = 1'b0;
    endcase
  end

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_error <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= selected;
      reg_rsp_error <= selected && (reg_write || !known);
      reg_rsp_rdata <= (selected && !reg_write && known) ? read_value : '0;
    end
  end

endmodule

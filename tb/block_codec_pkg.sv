package block_codec_pkg;

  import quenda_pkg::*;

  // kept low nibble of a control block type to the full type, 0 when unknown
  function automatic logic [7:0] full_block_type(logic [3:0] nibble);
    case (nibble)
      4'hE: return 8'h1E;
      4'h8: return 8'h78;
      4'hB: return 8'h4B;
      4'h7: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'h4: return 8'hB4;
      4'hC: return 8'hCC;
      4'h2: return 8'hD2;
      4'h1: return 8'hE1;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit known_nibble(logic [3:0] nibble);
    return full_block_type(nibble) != 8'h00;
  endfunction

  // four 66-bit blocks, block j at 66j+65:66j, to the 257-bit transcoded block
  function automatic logic [256:0] transcode(logic [263:0] blocks);
    logic [256:0] x;
    logic [255:0] payload;
    logic [3:0] mask;
    int first_control;

    x = '0;
    first_control = -1;
    for (int j = 0; j < 4; j++) begin
      payload[64*j +: 64] = blocks[66*j+2 +: 64];
      mask[j] = blocks[66*j +: 2] == SYNC_DATA;
      if (!mask[j] && first_control < 0)
        first_control = j;
    end

    if (mask == 4'b1111) begin
      x[0] = 1'b1;
      x[256:1] = payload;
      return x;
    end

    x[0] = 1'b0;
    x[4:1] = mask;
    for (int n = 0; n < 64 * first_control + 4; n++)
      x[5 + n] = payload[n];
    for (int n = 64 * first_control + 8; n < 256; n++)
      x[n + 1] = payload[n];
    return x;
  endfunction

  // reverse transcoding into the entry's bits 263:0 and the error flag
  function automatic logic [264:0] reverse_transcode(logic [256:0] x);
    logic [263:0] blocks;
    logic [255:0] payload;
    logic [3:0] mask;
    logic [3:0] nibble;
    logic [7:0] block_type;
    bit error;
    int first_control;

    if (x[0]) begin
      for (int j = 0; j < 4; j++)
        blocks[66*j +: 66] = {x[64*j+1 +: 64], SYNC_DATA};
      return {1'b0, blocks};
    end

    mask = x[4:1];
    first_control = 0;
    for (int j = 3; j >= 0; j--)
      if (!mask[j])
        first_control = j;

    nibble = x[64*first_control+5 +: 4];
    block_type = full_block_type(nibble);
    payload = '0;
    for (int n = 0; n < 64 * first_control + 4; n++)
      payload[n] = x[5 + n];
    payload[64*first_control+4 +: 4] = block_type[7:4];
    for (int n = 64 * first_control + 8; n < 256; n++)
      payload[n] = x[n + 1];

    error = (mask == 4'b1111) || !known_nibble(nibble);
    for (int j = 0; j < 4; j++) begin
      if (error)
        blocks[66*j +: 66] = {payload[64*j +: 64], SYNC_ERROR};
      else if (mask[j])
        blocks[66*j +: 66] = {payload[64*j +: 64], SYNC_DATA};
      else
        blocks[66*j +: 66] = {payload[64*j +: 64], SYNC_CONTROL};
    end
    return {error, blocks};
  endfunction

  // 120-bit alignment marker of a logical lane
  function automatic logic [119:0] marker_bits(int lane);
    logic [119:0] marker;

    marker[23:0] = MARKER_CM_LOW;
    marker[31:24] = MARKER_UP0[lane];
    marker[55:32] = MARKER_CM_HIGH;
    marker[63:56] = MARKER_UP1[lane];
    marker[87:64] = MARKER_UM[lane];
    marker[95:88] = ~MARKER_UP1[lane];
    marker[119:96] = ~MARKER_UM[lane];
    return marker;
  endfunction

  // logical lane that carries the first bit of block i of a group
  function automatic int block_logical_lane(int index);
    return ((257 * index) / 10) % 16;
  endfunction

endpackage

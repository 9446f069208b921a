// CRC arithmetic shared by the digest and guard units, in normal (MSB-first) polynomial form.
package crc_pkg;

  // CRC32C: reflected 0x82F63B78 is 0x1EDC6F41 in normal form
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFFFFFF;

  // CRC-16/T10-DIF
  localparam logic [15:0] T10_POLY = 16'h8BB7;
  localparam logic [15:0] T10_INIT = 16'h0000;

  // ONE BIT STEP FORWARD
  function automatic logic [31:0] step32(input logic [31:0] state, input logic bit_in);
    logic feedback;
    feedback = state[31] ^ bit_in;
    step32 = {state[30:0], 1'b0} ^ (feedback ? CRC32C_POLY : 32'h0);
  endfunction

  function automatic logic [15:0] step16(input logic [15:0] state, input logic bit_in);
    logic feedback;
    feedback = state[15] ^ bit_in;
    step16 = {state[14:0], 1'b0} ^ (feedback ? T10_POLY : 16'h0);
  endfunction

  // ONE BIT STEP BACKWARD (multiply by x^-1)
  function automatic logic [31:0] unstep32(input logic [31:0] state);
    logic [31:0] reduced;
    reduced = state[0] ? (state ^ CRC32C_POLY) : state;
    unstep32 = {state[0], reduced[31:1]};
  endfunction

  function automatic logic [15:0] unstep16(input logic [15:0] state);
    logic [15:0] reduced;
    reduced = state[0] ? (state ^ T10_POLY) : state;
    unstep16 = {state[0], reduced[15:1]};
  endfunction

  // BYTES FROM A ZERO STATE
  // CRC32C takes each byte LSB first, CRC-16/T10-DIF MSB first. Byte 0 is the first byte.
  function automatic logic [31:0] lane32(input logic [127:0] data, input int bytes);
    logic [31:0] state;
    state = 32'h0;
    for (int byte_index = 0; byte_index < bytes; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = step32(state, data[8*byte_index+bit_index]);
      end
    end
    lane32 = state;
  endfunction

  function automatic logic [15:0] lane16(input logic [127:0] data, input int bytes);
    logic [15:0] state;
    state = 16'h0;
    for (int byte_index = 0; byte_index < bytes; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        state = step16(state, data[8*byte_index+bit_index]);
      end
    end
    lane16 = state;
  endfunction

  // STATE FOLDED INTO THE LEADING BYTES
  // A state X followed by bytes D gives the same register as a zero state followed by D with
  // X added to its first 32 (or 16) message bits, so the tree needs no separate state matrix.
  function automatic logic [127:0] fold32(input logic [127:0] data, input logic [31:0] state);
    fold32 = data;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        fold32[8*byte_index+bit_index] ^= state[31-8*byte_index-bit_index];
      end
    end
  endfunction

  function automatic logic [127:0] fold16(input logic [127:0] data, input logic [15:0] state);
    fold16 = data;
    fold16[7:0] ^= state[15:8];
    fold16[15:8] ^= state[7:0];
  endfunction

  // x^(-8 * bytes) MOD P
  function automatic logic [31:0] back_factor32(input int bytes);
    logic [31:0] result;
    result = 32'h1;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      result = unstep32(result);
    end
    back_factor32 = result;
  endfunction

  function automatic logic [15:0] back_factor16(input int bytes);
    logic [15:0] result;
    result = 16'h1;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      result = unstep16(result);
    end
    back_factor16 = result;
  endfunction

  // PRODUCT MOD P
  function automatic logic [31:0] multiply32(input logic [31:0] state, input logic [31:0] factor);
    logic [31:0] shifted;
    logic [31:0] result;
    shifted = state;
    result = 32'h0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (factor[bit_index]) begin
        result = result ^ shifted;
      end
      shifted = step32(shifted, 1'b0);
    end
    multiply32 = result;
  endfunction

  function automatic logic [15:0] multiply16(input logic [15:0] state, input logic [15:0] factor);
    logic [15:0] shifted;
    logic [15:0] result;
    shifted = state;
    result = 16'h0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (factor[bit_index]) begin
        result = result ^ shifted;
      end
      shifted = step16(shifted, 1'b0);
    end
    multiply16 = result;
  endfunction

  // BIT ORDER OF THE REFLECTED CRC32C RESULT
  function automatic logic [31:0] reverse32(input logic [31:0] value);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reverse32[bit_index] = value[31-bit_index];
    end
  endfunction

  // MATRIX FORMS
  // Each output bit is the parity of the input bits named by a constant mask, so that
  // synthesis builds balanced trees rather than a chain through 128 steps.
  typedef logic [127:0] lane_row_t;

  function automatic lane_row_t [31:0] lane32_matrix(input int bytes);
    logic [127:0] unit;
    logic [31:0]  column;
    lane32_matrix = '0;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      column = lane32(unit, bytes);
      for (int row = 0; row < 32; row++) begin
        lane32_matrix[row][bit_index] = column[row];
      end
    end
  endfunction

  function automatic lane_row_t [15:0] lane16_matrix(input int bytes);
    logic [127:0] unit;
    logic [15:0]  column;
    lane16_matrix = '0;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      column = lane16(unit, bytes);
      for (int row = 0; row < 16; row++) begin
        lane16_matrix[row][bit_index] = column[row];
      end
    end
  endfunction

  function automatic logic [15:0][15:0] back16_matrix(input int bytes);
    logic [15:0] column;
    logic [15:0] factor;
    factor = back_factor16(bytes);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = multiply16(16'(1) << bit_index, factor);
      for (int row = 0; row < 16; row++) begin
        back16_matrix[row][bit_index] = column[row];
      end
    end
  endfunction

  // correction tables indexed by the byte count
  function automatic logic [31:0][15:0][15:0] back16_table();
    for (int bytes = 0; bytes < 32; bytes++) begin
      back16_table[bytes] = back16_matrix(bytes);
    end
  endfunction

  // PRODUCTS BY A CONSTANT MATRIX
  function automatic logic [31:0] apply_lane32(input lane_row_t [31:0] matrix, input logic [127:0] data);
    for (int row = 0; row < 32; row++) begin
      apply_lane32[row] = ^(data & matrix[row]);
    end
  endfunction

  function automatic logic [15:0] apply_lane16(input lane_row_t [15:0] matrix, input logic [127:0] data);
    for (int row = 0; row < 16; row++) begin
      apply_lane16[row] = ^(data & matrix[row]);
    end
  endfunction

  function automatic logic [15:0] apply16(input logic [15:0][15:0] matrix, input logic [15:0] value);
    for (int row = 0; row < 16; row++) begin
      apply16[row] = ^(value & matrix[row]);
    end
  endfunction

  // byte mask to bit mask
  function automatic logic [127:0] bit_mask(input logic [15:0] mask);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      bit_mask[8*byte_index+:8] = {8{mask[byte_index]}};
    end
  endfunction

endpackage

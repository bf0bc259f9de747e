// Residue loop of the slice: folds 0 to 4 bytes into the reflected CRC-16 or CRC-32 residue
//
// Folding n bytes into residue r gives (r >> 8n) ^ F((r ^ d) << (32 - 8n)), where F shifts a
// whole 32-bit block through the register and only the low 8n bits of r ^ d take part. The data
// term is placed in S2, so this stage picks the residue (own or forwarded), places it for the
// byte count and runs one XOR tree per polynomial.
module slice_crc (
  input  logic        crc32,
  input  logic [2:0]  count,
  input  logic        forward,
  input  logic [31:0] forward_residue,
  input  logic [31:0] own_residue,
  input  logic [31:0] data_placed,
  output logic [31:0] residue
);

  localparam logic [31:0] POLY32 = 32'hEDB88320;
  localparam logic [15:0] POLY16 = 16'h8408;

  // Column j of each fold matrix is the register after shifting out a block holding only bit j
  // Row i is bits 32i + 31 down to 32i
  function automatic logic [1023:0] fold32_matrix();
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 32; step++) begin
        column = (column >> 1) ^ (column[0] ? POLY32 : 32'd0);
      end
      for (int i = 0; i < 32; i++) begin
        rows[32 * i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [511:0] fold16_matrix();
    logic [511:0] rows;
    logic [31:0] block;
    logic [15:0] register;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      block = 32'd1 << j;
      register = '0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        register[7:0] = register[7:0] ^ block[8 * byte_index +: 8];
        for (int step = 0; step < 8; step++) begin
          register = (register >> 1) ^ (register[0] ? POLY16 : 16'd0);
        end
      end
      for (int i = 0; i < 16; i++) begin
        rows[32 * i + j] = register[i];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] FOLD32 = fold32_matrix();
  localparam logic [511:0] FOLD16 = fold16_matrix();

  // Residue, placed for the byte count
  logic [31:0] source;
  logic [31:0] placed;
  logic [31:0] shifted;
  logic [31:0] block;
  logic [31:0] fold32;
  logic [15:0] fold16;

  assign source = forward ? (crc32 ? forward_residue : {16'd0, forward_residue[15:0]}) : own_residue;

  always_comb begin
    placed = '0;
    shifted = source;
    case (count)
      3'd1: begin
        placed = {source[7:0], 24'd0};
        shifted = {8'd0, source[31:8]};
      end
      3'd2: begin
        placed = {source[15:0], 16'd0};
        shifted = {16'd0, source[31:16]};
      end
      3'd3: begin
        placed = {source[23:0], 8'd0};
        shifted = {24'd0, source[31:24]};
      end
      3'd4: begin
        placed = source;
        shifted = '0;
      end
      default: begin
      end
    endcase
  end

  // The fold
  assign block = placed ^ data_placed;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fold32[i] = ^(block & FOLD32[32 * i +: 32]);
    end
    for (int i = 0; i < 16; i++) begin
      fold16[i] = ^(block & FOLD16[32 * i +: 32]);
    end
  end

  assign residue = crc32 ? (shifted ^ fold32) : {16'd0, shifted[15:0] ^ fold16};

endmodule

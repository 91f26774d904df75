package b2s_ref_pkg;

  localparam logic [31:0] REF_IV [8] = '{
    32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
    32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19
  };

  localparam int REF_SIGMA [10][16] = '{
    '{ 0,  1,  2,  3,  4,  5,  6,  7,  8,  9, 10, 11, 12, 13, 14, 15},
    '{14, 10,  4,  8,  9, 15, 13,  6,  1, 12,  0,  2, 11,  7,  5,  3},
    '{11,  8, 12,  0,  5,  2, 15, 13, 10, 14,  3,  6,  7,  1,  9,  4},
    '{ 7,  9,  3,  1, 13, 12, 11, 14,  2,  6,  5, 10,  4,  0, 15,  8},
    '{ 9,  0,  5,  7,  2,  4, 10, 15, 14,  1, 11, 12,  6,  8,  3, 13},
    '{ 2, 12,  6, 10,  0, 11,  8,  3,  4, 13,  7,  5, 15, 14,  1,  9},
    '{12,  5,  1, 15, 14, 13,  4, 10,  0,  7,  6,  3,  9,  2,  8, 11},
    '{13, 11,  7, 14, 12,  1,  3,  9,  5,  0, 15,  4,  8,  6,  2, 10},
    '{ 6, 15, 14,  9, 11,  3,  0,  8, 12,  2, 13,  7,  1,  4, 10,  5},
    '{10,  2,  8,  4,  7,  6,  1,  5, 15, 11,  9, 14,  3, 12, 13,  0}
  };

  // column and diagonal quadruples of one round
  localparam int REF_MIX [8][4] = '{
    '{0, 4,  8, 12}, '{1, 5,  9, 13}, '{2, 6, 10, 14}, '{3, 7, 11, 15},
    '{0, 5, 10, 15}, '{1, 6, 11, 12}, '{2, 7,  8, 13}, '{3, 4,  9, 14}
  };

  function automatic logic [31:0] rotr32(input logic [31:0] value, input int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  // one 64-byte final block of unkeyed blake2s-256, message word i in bits 32i+31:32i
  function automatic logic [255:0] b2s_block(input logic [511:0] block);
    // kept out of line, since inlining it at every call site makes the bench take many minutes to compile
    /*verilator no_inline_task*/
    logic [31:0] message [16];
    logic [31:0] state [16];
    logic [31:0] chain [8];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [255:0] digest;

    for (int i = 0; i < 16; i++) begin
      message[i] = block[32 * i +: 32];
    end

    for (int i = 0; i < 8; i++) begin
      chain[i] = REF_IV[i];
    end
    chain[0] = chain[0] ^ 32'h01010020;

    for (int i = 0; i < 8; i++) begin
      state[i] = chain[i];
      state[i + 8] = REF_IV[i];
    end
    state[12] = state[12] ^ 32'd64;
    state[14] = ~state[14];

    for (int round = 0; round < 10; round++) begin
      for (int g = 0; g < 8; g++) begin
        a = state[REF_MIX[g][0]];
        b = state[REF_MIX[g][1]];
        c = state[REF_MIX[g][2]];
        d = state[REF_MIX[g][3]];
        a = a + b + message[REF_SIGMA[round][2 * g]];
        d = rotr32(d ^ a, 16);
        c = c + d;
        b = rotr32(b ^ c, 12);
        a = a + b + message[REF_SIGMA[round][2 * g + 1]];
        d = rotr32(d ^ a, 8);
        c = c + d;
        b = rotr32(b ^ c, 7);
        state[REF_MIX[g][0]] = a;
        state[REF_MIX[g][1]] = b;
        state[REF_MIX[g][2]] = c;
        state[REF_MIX[g][3]] = d;
      end
    end

    for (int i = 0; i < 8; i++) begin
      digest[32 * i +: 32] = chain[i] ^ state[i] ^ state[i + 8];
    end
    return digest;
  endfunction

  function automatic int bitrev(input int value, input int width);
    int result;
    result = 0;
    for (int i = 0; i < width; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // leaf-stage rules: drop bit 31, then map the redundant zero to 0
  function automatic logic [31:0] leaf_element(input logic [31:0] element);
    logic [31:0] value;
    value = {1'b0, element[30:0]};
    if (value == 32'h7FFF_FFFF) begin
      value = 32'd0;
    end
    return value;
  endfunction

  function automatic logic [511:0] node_block(input logic [255:0] left, input logic [255:0] right);
    return {right, left};
  endfunction

endpackage

package tree_bench_pkg;
  import vcb_pkg::*;

  // non-cryptographic stand-in for the compression, cheap enough for a 2^20-row tree
  function automatic logic [DIGEST_W-1:0] stand_digest(logic [MSG_W-1:0] message, logic [TAG_W-1:0] tag);
    /* verilator no_inline_task */
    logic [31:0]         state;
    logic [DIGEST_W-1:0] digest;
    state = 32'h811C9DC5 ^ {7'd0, tag};
    for (int word = 0; word < 16; word++) begin
      state = (state ^ message[32 * word +: 32]) * 32'h01000193;
      state = state ^ (state >> 15);
    end
    for (int word = 0; word < 8; word++) begin
      state = state * 32'h2C1B3C6D + 32'h297A2D39 + 32'(word);
      digest[32 * word +: 32] = state ^ (state >> 16);
    end
    return digest;
  endfunction

  function automatic logic [MSG_W-1:0] leaf_message(int index);
    /* verilator no_inline_task */
    logic [MSG_W-1:0] message;
    logic [31:0]      state;
    state = 32'h9E3779B9 * 32'(index + 1);
    for (int word = 0; word < 16; word++) begin
      state = (state ^ (state >> 13)) * 32'h5BD1E995 + 32'(word);
      message[32 * word +: 32] = state;
    end
    return message;
  endfunction

  function automatic logic [TAG_W-1:0] make_tag(int level, int index);
    return {INDEX_W'(index), LEVEL_W'(level)};
  endfunction

endpackage

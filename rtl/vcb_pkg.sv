package vcb_pkg;

  // sizing
  localparam int ENGINES = 3;

  // job and digest formats
  localparam int MSG_W = 512;
  localparam int DIGEST_W = 256;
  localparam int LEVEL_W = 5;
  localparam int INDEX_W = 20;
  localparam int TAG_W = LEVEL_W + INDEX_W;

  // batch height limits, as log2 of the row count
  localparam int HEIGHT_MIN = 7;
  localparam int HEIGHT_MAX = 20;

  // tile geometry
  localparam int TILE_COLUMNS = 16;
  localparam int TILE_ROWS = 128;

  // dispatch
  localparam int ISSUE_SPACING = 4;
  localparam int RESULT_ENTRIES = ENGINES + 2;

  // blake2s initial vector, word i in bits 32i+31:32i
  localparam logic [255:0] IV = {
    32'h5BE0CD19, 32'h1F83D9AB, 32'h9B05688C, 32'h510E527F,
    32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667
  };

endpackage

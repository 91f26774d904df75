module leaf_pack
  import vcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               batch_start,
  input  logic               gather_start,
  input  logic               gather_valid,
  input  logic [127:0]       gather_words,
  output logic               gather_ready,
  output logic               leaf_valid,
  output logic [MSG_W-1:0]   leaf_msg,
  output logic [INDEX_W-1:0] leaf_index,
  input  logic               leaf_pop
);

  localparam int ENTRIES = 2;
  localparam int QUARTERS = 4;
  localparam int QUARTER_W = MSG_W / QUARTERS;
  localparam int LAST = QUARTERS - 1;

  logic [MSG_W-1:0]     tail;
  logic [QUARTER_W-1:0] head_last_next;
  logic                 clk_tail [QUARTERS];
  logic                 clk_head;
  logic                 tail_valid;
  logic [1:0]           quarter;
  logic                 leaf_done;
  logic                 head_free;
  logic                 move_tail;
  logic                 direct;
  logic [1:0]           reserved;
  logic [1:0]           reserved_next;

  // the tail collects a row; the head is the leaf on offer, so leaf_msg needs no mux
  assign leaf_done = gather_valid & (quarter == 2'(LAST));
  assign head_free = ~leaf_valid | leaf_pop;
  assign move_tail = tail_valid & head_free;
  assign direct = leaf_done & head_free & ~tail_valid;

  // tail quarters, the last one only when the head cannot take the row directly
  for (genvar q = 0; q < QUARTERS; q++) begin : g_tail
    logic [QUARTER_W-1:0] words;
    logic                 load;

    if (q == LAST) begin : g_last
      assign load = leaf_done & ~head_free;
    end else begin : g_first
      assign load = gather_valid & (quarter == 2'(q));
    end

    vcb_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(clk_tail[q])
    );

    always_ff @(posedge clk_tail[q]) begin
      words <= gather_words;
    end

    assign tail[QUARTER_W*q +: QUARTER_W] = words;
  end

  // head, loaded whole from the tail or with the arriving last quarter
  assign head_last_next = move_tail ? tail[MSG_W-1 -: QUARTER_W] : gather_words;

  vcb_clock_gate u_gate_head (
    .clk(clk),
    .enable(move_tail | direct),
    .test_enable(scan_en),
    .gated_clk(clk_head)
  );

  always_ff @(posedge clk_head) begin
    leaf_msg <= {head_last_next, tail[MSG_W-QUARTER_W-1:0]};
  end

  // queue state; a row reserves its place when it starts, so the gather never runs past the queue
  assign reserved_next = reserved + 2'(gather_start) - 2'(leaf_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
      tail_valid <= 1'b0;
      quarter <= '0;
      reserved <= '0;
      gather_ready <= 1'b1;
    end else begin
      leaf_valid <= (leaf_valid & ~leaf_pop) | move_tail | direct;
      tail_valid <= (tail_valid & ~move_tail) | (leaf_done & ~head_free);
      quarter <= quarter + 2'(gather_valid);
      reserved <= reserved_next;
      gather_ready <= reserved_next < 2'(ENTRIES);
    end
  end

  // leaves leave in row order, so the head's index is the count of leaves taken in the batch
  always_ff @(posedge clk) begin
    if (rst | batch_start) begin
      leaf_index <= '0;
    end else begin
      leaf_index <= leaf_index + INDEX_W'(leaf_pop);
    end
  end

endmodule

module lde_rx
  import vcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] lde_tdata,
  input  logic        lde_tvalid,
  input  logic        lde_tlast,
  output logic        lde_tready,
  input  logic        batch_start,
  input  logic [4:0]  batch_height,
  output logic        wr_valid,
  output logic [1:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_tile_last,
  input  logic        fill_ready,
  output logic [1:0]  element_errors,
  output logic        tlast_error
);

  localparam int BEATS_PER_COLUMN = TILE_ROWS / 2;
  localparam int COLUMN_W = $clog2(BEATS_PER_COLUMN);
  localparam int BEAT_W = $clog2(TILE_COLUMNS * BEATS_PER_COLUMN);
  localparam int ROW_BEATS_W = $clog2(TILE_COLUMNS / 2);
  localparam int REMAINING_W = HEIGHT_MAX + ROW_BEATS_W + 1;
  localparam int VALUE_W = 31;

  logic [63:0] port_data;
  logic        port_valid;
  logic        port_last;
  logic        ready;
  logic        ready_seen;
  logic        accepted;

  logic [REMAINING_W-1:0] remaining;
  logic [REMAINING_W-1:0] remaining_next;
  logic                   column_end;

  logic [VALUE_W-1:0] low_value;
  logic [VALUE_W-1:0] high_value;
  logic               low_error;
  logic               high_error;
  logic [2*VALUE_W-1:0] port_elements;

  logic [2*VALUE_W-1:0] skid_data [2];
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 skid_head;
  logic                 skid_tail;
  logic                 skid_empty;
  logic                 push;
  logic                 pop;
  logic [1:0]           clk_skid;
  logic [2*VALUE_W-1:0] head_elements;
  logic                 ready_next;

  logic [BEAT_W-1:0] beat;
  logic [COLUMN_W-1:0] beat_in_column;

  // port registers, nothing in front of them
  always_ff @(posedge clk) begin
    port_data <= lde_tdata;
    port_valid <= lde_tvalid;
    port_last <= lde_tlast;
  end

  assign lde_tready = ready & ~rst;
  assign accepted = port_valid & ready_seen;

  // beats left in the batch, counted at acceptance
  always_comb begin
    remaining_next = remaining - REMAINING_W'(accepted);
    if (batch_start) begin
      remaining_next = REMAINING_W'(1) << (batch_height + 5'(ROW_BEATS_W));
    end
  end

  // the batch is a whole number of columns, so the low bits of the count give the beat in its column
  assign column_end = remaining[COLUMN_W-1:0] == COLUMN_W'(1);

  // leaf-stage element rules
  assign low_value = port_data[30:0];
  assign high_value = port_data[62:32];
  assign low_error = accepted & port_data[31];
  assign high_error = accepted & port_data[63];
  assign port_elements[VALUE_W-1:0] = (&low_value) ? '0 : low_value;
  assign port_elements[2*VALUE_W-1:VALUE_W] = (&high_value) ? '0 : high_value;

  always_ff @(posedge clk) begin
    element_errors <= {low_error & high_error, low_error ^ high_error};
    tlast_error <= accepted & (port_last ^ column_end);
  end

  // skid entries
  assign skid_empty = skid_count == 2'd0;
  assign wr_valid = fill_ready & (~skid_empty | accepted);
  assign push = accepted & (~skid_empty | ~fill_ready);
  assign pop = wr_valid & ~skid_empty;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic [2*VALUE_W-1:0] elements;

    vcb_clock_gate u_gate (
      .clk(clk),
      .enable(push & (skid_tail == 1'(e))),
      .test_enable(scan_en),
      .gated_clk(clk_skid[e])
    );

    always_ff @(posedge clk_skid[e]) begin
      elements <= port_elements;
    end

    assign skid_data[e] = elements;
  end

  assign head_elements = skid_empty ? port_elements : skid_data[skid_head];

  // ready one cycle ahead: room for the beat that may arrive now and one more
  assign ready_next = (remaining_next > REMAINING_W'(ready)) & ~skid_count_next[1] & ~(ready & skid_count_next[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
      remaining <= '0;
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      beat <= '0;
    end else begin
      ready <= ready_next;
      ready_seen <= ready;
      remaining <= remaining_next;
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ pop;
      skid_tail <= skid_tail ^ push;
      beat <= beat + BEAT_W'(wr_valid);
    end
  end

  // write addressing: bank from column bits 1:0, address from column bits 3:2 and the bit-reversed beat
  assign beat_in_column = beat[COLUMN_W-1:0];
  assign wr_bank = beat[COLUMN_W+1:COLUMN_W];
  assign wr_addr = {beat[BEAT_W-1:COLUMN_W+2], beat_in_column[0], beat_in_column[1], beat_in_column[2],
                    beat_in_column[3], beat_in_column[4], beat_in_column[5]};
  assign wr_tile_last = &beat;
  assign wr_data = {1'b0, head_elements[2*VALUE_W-1:VALUE_W], 1'b0, head_elements[VALUE_W-1:0]};

endmodule

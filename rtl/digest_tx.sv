module digest_tx
  import vcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [DIGEST_W-1:0] in_digest,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic                in_last,
  output logic [255:0]        dig_tdata,
  output logic [24:0]         dig_tuser,
  output logic                dig_tvalid,
  output logic                dig_tlast,
  input  logic                dig_tready,
  output logic                digest_taken,
  output logic                root_taken
);

  // the output pair is the last of the RESULT_ENTRIES places that the credits count
  localparam int QUEUE_ENTRIES = RESULT_ENTRIES - 1;

  logic [DIGEST_W-1:0]      entry_digest [QUEUE_ENTRIES];
  logic [TAG_W-1:0]         entry_tag [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_last;
  logic [QUEUE_ENTRIES-1:0] entry_clk;
  logic [QUEUE_ENTRIES-1:0] entry_valid;
  logic [QUEUE_ENTRIES-1:0] write_select;
  logic [QUEUE_ENTRIES-1:0] read_select;
  logic                     queue_empty;
  logic [DIGEST_W-1:0]      head_digest;
  logic [TAG_W-1:0]         head_tag;
  logic                     head_last;

  logic out_valid;
  logic out_clk;
  logic transfer;
  logic bypass;
  logic push;
  logic pop;
  logic out_load;

  assign queue_empty = ~|entry_valid;

  // the core's own view of a transfer at the port, without the reset gating of
  // dig_tvalid: rst rises at any time within a cycle, so through that gate it
  // would reach the registers below and in ctrl_regs as untimed data, and two
  // of them could disagree at the edge it meets
  assign transfer = out_valid & dig_tready;

  // the queue is bypassed only into an empty output pair
  assign bypass = in_valid & queue_empty & ~out_valid;
  assign push = in_valid & ~bypass;
  assign pop = ~queue_empty & (~out_valid | dig_tready);
  assign out_load = bypass | pop;

  // result queue
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    vcb_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [DIGEST_W-1:0] digest;
    logic [TAG_W-1:0]    tag;
    logic                last;

    always_ff @(posedge entry_clk[i]) begin
      digest <= in_digest;
      tag <= in_tag;
      last <= in_last;
    end

    assign entry_digest[i] = digest;
    assign entry_tag[i] = tag;
    assign entry_last[i] = last;
  end

  // one-hot pointers and valid bits keep dig_tready a few gates from its flip-flops
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= QUEUE_ENTRIES'(1);
      read_select <= QUEUE_ENTRIES'(1);
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      entry_valid <= (entry_valid & ~(read_select & {QUEUE_ENTRIES{pop}})) | (write_select & {QUEUE_ENTRIES{push}});
    end
  end

  always_comb begin
    head_digest = '0;
    head_tag = '0;
    head_last = 1'b0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      head_digest = head_digest | (entry_digest[i] & {DIGEST_W{read_select[i]}});
      head_tag = head_tag | (entry_tag[i] & {TAG_W{read_select[i]}});
      head_last = head_last | (entry_last[i] & read_select[i]);
    end
  end

  // output pair
  vcb_clock_gate u_gate_out (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (queue_empty) begin
      dig_tdata <= in_digest;
      dig_tuser <= in_tag;
    end else begin
      dig_tdata <= head_digest;
      dig_tuser <= head_tag;
    end
  end

  // dig_tlast is a control output, so it is reset like dig_tvalid and kept off the gated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      dig_tlast <= 1'b0;
    end else if (out_load) begin
      dig_tlast <= queue_empty ? in_last : head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      digest_taken <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~dig_tready);
      digest_taken <= transfer;
    end
  end

  // the port falls in the cycle in which core_rst_n falls
  assign dig_tvalid = out_valid & ~rst;

  // ctrl_regs needs the root in its own transfer cycle, so this pulse is not
  // registered; a root at the port in the cycle in which core_rst_n falls counts
  // as sent, in busy and done alike, whether or not the sink saw dig_tvalid
  assign root_taken = transfer & dig_tlast;

endmodule

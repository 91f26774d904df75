module tree_stage
  import vcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LEVEL_W-1:0]  batch_height,
  input  logic [ENGINES-1:0]  engine_last_step,
  input  logic [TAG_W-1:0]    engine_run_tag [ENGINES],
  input  logic [ENGINES-1:0]  engine_res_valid,
  input  logic [DIGEST_W-1:0] engine_res_digest [ENGINES],
  input  logic [TAG_W-1:0]    engine_res_tag [ENGINES],
  output logic                node_valid,
  output logic [MSG_W-1:0]    node_msg,
  output logic [TAG_W-1:0]    node_tag,
  input  logic                node_pop,
  output logic                out_valid,
  output logic [DIGEST_W-1:0] out_digest,
  output logic [TAG_W-1:0]    out_tag,
  output logic                out_last
);

  localparam int POINTER_W = $clog2(ENGINES);
  localparam int COUNT_W = $clog2(ENGINES + 1);
  localparam int ADDRESS_W = 6;

  logic [DIGEST_W-1:0] result_digest;
  logic [TAG_W-1:0]    result_tag;
  logic                result_valid;
  logic [LEVEL_W-1:0]  result_level;
  logic                result_odd;
  logic                result_root;
  logic [LEVEL_W-1:0]  step_level;
  logic                step_odd;

  logic                 read_enable;
  logic                 write_enable;
  logic                 sram_enable;
  logic [ADDRESS_W-1:0] sram_address;
  logic [DIGEST_W-1:0]  left_digest;

  logic                form_valid;
  logic [MSG_W-1:0]    form_msg;
  logic [TAG_W-1:0]    form_tag;

  logic [MSG_W-1:0]     entry_msg [ENGINES];
  logic [TAG_W-1:0]     entry_tag [ENGINES];
  logic [ENGINES-1:0]   entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   queue_count;
  logic                 queue_empty;

  // result of the engine that finishes this cycle
  always_comb begin
    result_digest = '0;
    result_tag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      result_digest = result_digest | (engine_res_digest[e] & {DIGEST_W{engine_res_valid[e]}});
      result_tag = result_tag | (engine_res_tag[e] & {TAG_W{engine_res_valid[e]}});
    end
  end

  assign result_valid = |engine_res_valid;
  assign result_level = result_tag[LEVEL_W-1:0];
  assign result_odd = result_tag[LEVEL_W];
  assign result_root = result_level == batch_height;

  // child in its last step
  always_comb begin
    step_level = '0;
    step_odd = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      step_level = step_level | (engine_run_tag[e][LEVEL_W-1:0] & {LEVEL_W{engine_last_step[e]}});
      step_odd = step_odd | (engine_run_tag[e][LEVEL_W] & engine_last_step[e]);
    end
  end

  // pending left children, one per level
  assign read_enable = step_odd;
  assign write_enable = result_valid & ~result_odd & ~result_root;
  assign sram_enable = read_enable | write_enable;
  // a result and a last step never share a cycle, so the result alone selects the address
  assign sram_address = ADDRESS_W'(result_valid ? result_level : step_level);

  vcb_sram_64x256 u_pending (
    .clk(clk),
    .scan_en(scan_en),
    .request(sram_enable),
    .write(write_enable),
    .address(sram_address),
    .write_data(result_digest),
    .read_data(left_digest)
  );

  // node former
  assign form_valid = result_valid & result_odd;
  assign form_msg = {result_digest, left_digest};
  assign form_tag = {1'b0, result_tag[TAG_W-1:LEVEL_W+1], result_level + LEVEL_W'(1)};

  // node-job queue
  assign queue_empty = queue_count == '0;

  for (genvar i = 0; i < ENGINES; i++) begin : g_entry
    vcb_clock_gate u_gate (
      .clk(clk),
      .enable(form_valid & (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [MSG_W-1:0] msg;
    logic [TAG_W-1:0] tag;

    always_ff @(posedge entry_clk[i]) begin
      msg <= form_msg;
      tag <= form_tag;
    end

    assign entry_msg[i] = msg;
    assign entry_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (form_valid) begin
        write_pointer <= write_pointer == POINTER_W'(ENGINES - 1) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (node_pop) begin
        read_pointer <= read_pointer == POINTER_W'(ENGINES - 1) ? '0 : read_pointer + POINTER_W'(1);
      end
      if (form_valid & ~node_pop) begin
        queue_count <= queue_count + COUNT_W'(1);
      end else if (node_pop & ~form_valid) begin
        queue_count <= queue_count - COUNT_W'(1);
      end
    end
  end

  // a node formed into an empty queue is offered in the same cycle, to keep the node latency
  assign node_valid = form_valid | ~queue_empty;
  assign node_msg = queue_empty ? form_msg : entry_msg[read_pointer];
  assign node_tag = queue_empty ? form_tag : entry_tag[read_pointer];

  // every result goes out
  assign out_valid = result_valid;
  assign out_digest = result_digest;
  assign out_tag = result_tag;
  assign out_last = result_root;

endmodule

module vcb
  import vcb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] lde_tdata,
  input  logic        lde_tvalid,
  input  logic        lde_tlast,
  output logic        lde_tready,

  output logic [255:0] dig_tdata,
  output logic [24:0]  dig_tuser,
  output logic         dig_tvalid,
  output logic         dig_tlast,
  input  logic         dig_tready,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic        done,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic ring_domain_clk;
  logic rst;
  logic ring_rst;

  vcb_clock_mux u_ring_clock_mux (
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .test_mode(test_mode),
    .clk(ring_domain_clk)
  );

  vcb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(rst)
  );

  vcb_reset_sync u_ring_reset_sync (
    .clk(ring_domain_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // batch control
  logic        batch_start;
  logic [4:0]  batch_height;
  logic        start_request;
  logic [4:0]  start_height;
  logic [5:0]  status_bits;
  logic [15:0] error_count;
  logic        root_taken;
  logic [1:0]  element_errors;
  logic        tlast_error;

  // leaf path
  logic        wr_valid;
  logic [1:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_tile_last;
  logic        fill_ready;
  logic              leaf_valid;
  logic [MSG_W-1:0]  leaf_msg;
  logic [INDEX_W-1:0] leaf_index;
  logic              leaf_pop;

  // job bus and engines
  logic [ENGINES-1:0]  engine_ready;
  logic [ENGINES-1:0]  engine_load;
  logic [MSG_W-1:0]    job_msg;
  logic [TAG_W-1:0]    job_tag;
  logic [ENGINES-1:0]  engine_last_step;
  logic [TAG_W-1:0]    engine_run_tag [ENGINES];
  logic [ENGINES-1:0]  engine_res_valid;
  logic [DIGEST_W-1:0] engine_res_digest [ENGINES];
  logic [TAG_W-1:0]    engine_res_tag [ENGINES];

  // tree and output
  logic                node_valid;
  logic [MSG_W-1:0]    node_msg;
  logic [TAG_W-1:0]    node_tag;
  logic                node_pop;
  logic                out_valid;
  logic [DIGEST_W-1:0] out_digest;
  logic [TAG_W-1:0]    out_tag;
  logic                out_last;
  logic                digest_taken;

  lde_rx u_lde_rx (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lde_tdata(lde_tdata),
    .lde_tvalid(lde_tvalid),
    .lde_tlast(lde_tlast),
    .lde_tready(lde_tready),
    .batch_start(batch_start),
    .batch_height(batch_height),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_tile_last(wr_tile_last),
    .fill_ready(fill_ready),
    .element_errors(element_errors),
    .tlast_error(tlast_error)
  );

  logic         gather_ready;
  logic         gather_start;
  logic         gather_valid;
  logic [127:0] gather_words;

  tile_buffer u_tile_buffer (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_tile_last(wr_tile_last),
    .fill_ready(fill_ready),
    .gather_ready(gather_ready),
    .gather_start(gather_start),
    .gather_valid(gather_valid),
    .gather_words(gather_words)
  );

  leaf_pack u_leaf_pack (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .batch_start(batch_start),
    .gather_start(gather_start),
    .gather_valid(gather_valid),
    .gather_words(gather_words),
    .gather_ready(gather_ready),
    .leaf_valid(leaf_valid),
    .leaf_msg(leaf_msg),
    .leaf_index(leaf_index),
    .leaf_pop(leaf_pop)
  );

  job_dispatch u_job_dispatch (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .leaf_valid(leaf_valid),
    .leaf_msg(leaf_msg),
    .leaf_index(leaf_index),
    .leaf_pop(leaf_pop),
    .node_valid(node_valid),
    .node_msg(node_msg),
    .node_tag(node_tag),
    .node_pop(node_pop),
    .engine_ready(engine_ready),
    .engine_load(engine_load),
    .job_msg(job_msg),
    .job_tag(job_tag),
    .digest_taken(digest_taken)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    b2s_engine u_engine (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .ready(engine_ready[e]),
      .job_load(engine_load[e]),
      .job_msg(job_msg),
      .job_tag(job_tag),
      .last_step(engine_last_step[e]),
      .run_tag(engine_run_tag[e]),
      .res_valid(engine_res_valid[e]),
      .res_digest(engine_res_digest[e]),
      .res_tag(engine_res_tag[e])
    );
  end

  tree_stage u_tree_stage (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .batch_height(batch_height),
    .engine_last_step(engine_last_step),
    .engine_run_tag(engine_run_tag),
    .engine_res_valid(engine_res_valid),
    .engine_res_digest(engine_res_digest),
    .engine_res_tag(engine_res_tag),
    .node_valid(node_valid),
    .node_msg(node_msg),
    .node_tag(node_tag),
    .node_pop(node_pop),
    .out_valid(out_valid),
    .out_digest(out_digest),
    .out_tag(out_tag),
    .out_last(out_last)
  );

  digest_tx u_digest_tx (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_digest(out_digest),
    .in_tag(out_tag),
    .in_last(out_last),
    .dig_tdata(dig_tdata),
    .dig_tuser(dig_tuser),
    .dig_tvalid(dig_tvalid),
    .dig_tlast(dig_tlast),
    .dig_tready(dig_tready),
    .digest_taken(digest_taken),
    .root_taken(root_taken)
  );

  ctrl_regs u_ctrl_regs (
    .clk(core_clk),
    .rst(rst),
    .start_request(start_request),
    .start_height(start_height),
    .root_taken(root_taken),
    .element_errors(element_errors),
    .tlast_error(tlast_error),
    .batch_start(batch_start),
    .batch_height(batch_height),
    .busy(),
    .status_bits(status_bits),
    .error_count(error_count),
    .done(done)
  );

  // control ring and the crossings between the clocks
  logic        start_write;
  logic [4:0]  ring_height;
  logic        start_pending;
  logic [5:0]  snapshot_status;
  logic [15:0] snapshot_count;
  logic        snapshot_request_rise;
  logic        snapshot_arrival;

  ring_node u_ring_node (
    .clk(ring_domain_clk),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .start_write(start_write),
    .height(ring_height),
    .start_pending(start_pending),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .snapshot_request_rise(snapshot_request_rise),
    .snapshot_arrival(snapshot_arrival)
  );

  vcb_start_cdc u_start_cdc (
    .ring_clk(ring_domain_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .start_write(start_write),
    .height(ring_height),
    .pending(start_pending),
    .core_clk(core_clk),
    .core_rst(rst),
    .start_request(start_request),
    .start_height(start_height)
  );

  vcb_snapshot_cdc u_snapshot_cdc (
    .core_clk(core_clk),
    .core_rst(rst),
    .status_bits(status_bits),
    .error_count(error_count),
    .ring_clk(ring_domain_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .request_rise(snapshot_request_rise),
    .arrival(snapshot_arrival)
  );

endmodule

module reset_skew_top
  import vcb_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        start_request,
  input  logic [4:0]  start_height,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        dig_tready,
  input  logic [1:0]  element_errors,
  input  logic        tlast_error,
  output logic        dig_tvalid,
  output logic        dig_tlast,
  output logic        digest_taken,
  output logic        batch_start,
  output logic [4:0]  batch_height,
  output logic        busy,
  output logic [5:0]  status_bits,
  output logic [15:0] error_count,
  output logic        done,
  output logic [5:0]  snapshot_status,
  output logic [15:0] snapshot_count,
  output logic        request_rise,
  output logic        arrival
);

  logic root_taken;

  // digests are left constant, so synthesis drops the data registers and keeps the queue control
  digest_tx u_digest (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_digest(DIGEST_W'(0)),
    .in_tag(TAG_W'(0)),
    .in_last(in_last),
    .dig_tdata(),
    .dig_tuser(),
    .dig_tvalid(dig_tvalid),
    .dig_tlast(dig_tlast),
    .dig_tready(dig_tready),
    .digest_taken(digest_taken),
    .root_taken(root_taken)
  );

  ctrl_regs u_regs (
    .clk(core_clk),
    .rst(rst),
    .start_request(start_request),
    .start_height(start_height),
    .root_taken(root_taken),
    .element_errors(element_errors),
    .tlast_error(tlast_error),
    .batch_start(batch_start),
    .batch_height(batch_height),
    .busy(busy),
    .status_bits(status_bits),
    .error_count(error_count),
    .done(done)
  );

  vcb_snapshot_cdc u_snapshot (
    .core_clk(core_clk),
    .core_rst(rst),
    .status_bits(status_bits),
    .error_count(error_count),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .snapshot_status(snapshot_status),
    .snapshot_count(snapshot_count),
    .request_rise(request_rise),
    .arrival(arrival)
  );

endmodule

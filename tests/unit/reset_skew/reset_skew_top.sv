module reset_skew_top (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        start_request,
  input  logic [4:0]  start_height,
  input  logic        root_taken,
  input  logic [1:0]  element_errors,
  input  logic        tlast_error,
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

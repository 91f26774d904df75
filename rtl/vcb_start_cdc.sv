module vcb_start_cdc (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       scan_en,
  input  logic       start_write,
  input  logic [4:0] height,
  output logic       pending,
  input  logic       core_clk,
  input  logic       core_rst,
  output logic       start_request,
  output logic [4:0] start_height
);

  logic       open;
  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       clk_height;
  logic [3:0] settle;
  logic       settled;

  // ring side
  assign pending = request | acknowledge_seen;
  assign open = start_write & ~pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (open) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  vcb_clock_gate u_gate_height (
    .clk(ring_clk),
    .enable(open),
    .test_enable(scan_en),
    .gated_clk(clk_height)
  );

  // held while the handshake is open, read by the core when its request rises
  always_ff @(posedge clk_height) begin
    start_height <= height;
  end

  vcb_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // core side
  vcb_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // the core ignores the request for 15 cycles (13 ns) after its reset, so an
  // acknowledge sent just before the reset has reached the ring side and
  // lowered the request before the core looks again, and a start that the
  // ring side saw acknowledged is never taken twice
  assign settled = &settle;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & settled;
    end
  end

  assign start_request = request_seen & settled & ~acknowledge;

endmodule

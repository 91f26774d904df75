module vcb_snapshot_cdc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [5:0]  status_bits,
  input  logic [15:0] error_count,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  output logic [5:0]  snapshot_status,
  output logic [15:0] snapshot_count,
  output logic        request_rise,
  output logic        arrival
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        capture;
  logic        clk_held;
  logic        clk_snapshot;
  logic [5:0]  held_status;
  logic [15:0] held_count;
  logic        held_rst;

  // ring side, requesting without pause
  assign request_rise = ~request & ~acknowledge_seen;
  assign arrival = request & acknowledge_seen;

  // the ring reset holds the request low for at least four cycles, which the
  // core side follows, and this gives the loop a defined state after power-up
  // (a core reset leaves the handshake running)
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else begin
      request <= ~acknowledge_seen;
    end
  end

  vcb_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  vcb_clock_gate u_gate_snapshot (
    .clk(ring_clk),
    .enable(arrival),
    .test_enable(scan_en),
    .gated_clk(clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    snapshot_status <= held_status;
    snapshot_count <= held_count;
  end

  // core side
  vcb_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
  end

  vcb_clock_gate u_gate_held (
    .clk(core_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(clk_held)
  );

  // core_rst rises as the pin falls, at any time within a cycle, and the held
  // registers are clocked only at a capture, so they clear from a copy
  // registered on core_clk: every bit of one capture sees the same reset, a
  // capture at the first core_clk edge after the pin fell takes the status from
  // before the reset whole, one at the second that or zero, and later ones zero
  always_ff @(posedge core_clk) begin
    held_rst <= core_rst;
  end

  always_ff @(posedge clk_held) begin
    if (held_rst) begin
      held_status <= '0;
      held_count <= '0;
    end else begin
      held_status <= status_bits;
      held_count <= error_count;
    end
  end

endmodule

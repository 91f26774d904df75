module ring_node
  import vcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        start_write,
  output logic [4:0]  height,
  input  logic        start_pending,
  input  logic [5:0]  snapshot_status,
  input  logic [15:0] snapshot_count,
  input  logic        snapshot_request_rise,
  input  logic        snapshot_arrival
);

  localparam logic [1:0] ADDRESS_HEIGHT = 2'd0;
  localparam logic [1:0] ADDRESS_CONTROL = 2'd1;
  localparam logic [1:0] ADDRESS_STATUS = 2'd2;
  localparam logic [4:0] HOP_EXECUTED = 5'h1F;

  logic        aligned;
  logic        out_valid;
  logic        previous_two;
  logic        command_word;
  logic        data_word;
  logic        extra_word;
  logic        lone_word;
  logic        execute;
  logic        write;
  logic [1:0]  address;
  logic        height_write;
  logic        status_write;
  logic        clk_word;
  logic        clk_height;
  logic [15:0] read_value;
  logic [15:0] word_next;
  logic        frame_error;
  logic        fresh;
  logic        fresh_qualified;

  // framing
  // a node is aligned after it has seen an idle cycle since its reset, and
  // while it is aligned out_valid and previous_two give the position of this
  // word in its run of valid words
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= ring_in_valid & aligned;
    previous_two <= ring_in_valid & out_valid;
  end

  assign command_word = ring_in_valid & aligned & ~out_valid;
  assign data_word = ring_in_valid & aligned & out_valid & ~previous_two;
  assign extra_word = ring_in_valid & aligned & previous_two;
  assign lone_word = ~ring_in_valid & aligned & out_valid & ~previous_two;

  // command decode from the forwarded command, which is still in the word register
  assign execute = data_word & (ring_out_data[15:11] == HOP_EXECUTED);
  assign write = ring_out_data[10];
  assign address = ring_out_data[1:0];

  always_comb begin
    case (address)
      ADDRESS_HEIGHT: read_value = {11'd0, height};
      ADDRESS_CONTROL: read_value = {15'd0, start_pending};
      ADDRESS_STATUS: read_value = {8'd0, fresh, frame_error, snapshot_status};
      default: read_value = snapshot_count;
    endcase
  end

  always_comb begin
    word_next = ring_in_data;
    if (command_word) begin
      word_next[15:11] = ring_in_data[15:11] - 5'd1;
    end else if (execute && !write) begin
      word_next = read_value;
    end
  end

  // forwarded word
  vcb_clock_gate u_gate_word (
    .clk(clk),
    .enable(ring_in_valid),
    .test_enable(scan_en),
    .gated_clk(clk_word)
  );

  always_ff @(posedge clk_word) begin
    ring_out_data <= word_next;
  end

  assign ring_out_valid = out_valid & ~rst;

  // register writes
  assign height_write = execute & write & (address == ADDRESS_HEIGHT);
  assign start_write = execute & write & (address == ADDRESS_CONTROL) & ring_in_data[0];
  assign status_write = execute & write & (address == ADDRESS_STATUS);

  vcb_clock_gate u_gate_height (
    .clk(clk),
    .enable(height_write | rst),
    .test_enable(scan_en),
    .gated_clk(clk_height)
  );

  always_ff @(posedge clk_height) begin
    if (rst) begin
      height <= 5'(HEIGHT_MIN);
    end else begin
      height <= ring_in_data[4:0];
    end
  end

  // framing errors never fall in a data word cycle, so they cannot meet a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else if (extra_word || lone_word) begin
      frame_error <= 1'b1;
    end else if (status_write && ring_in_data[6]) begin
      frame_error <= 1'b0;
    end
  end

  // snapshot age against the last start
  // fresh rises only with a snapshot whose request was raised after the
  // start handshake had closed, so the start has been handled in the core
  always_ff @(posedge clk) begin
    if (rst || start_write) begin
      fresh_qualified <= 1'b0;
    end else if (snapshot_request_rise) begin
      fresh_qualified <= ~start_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_write) begin
      fresh <= 1'b0;
    end else if (snapshot_arrival && fresh_qualified) begin
      fresh <= 1'b1;
    end
  end

endmodule

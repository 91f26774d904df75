module ctrl_regs
  import vcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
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
  output logic        done
);

  logic        legal;
  logic        accept;
  logic        refuse;
  logic        ignore;
  logic        clear;
  logic        done_bit;
  logic        element_error;
  logic        height_error;
  logic        start_ignored;
  logic        tlast_seen;
  logic [16:0] count_sum;
  logic        status_rst;

  // rst rises as core_rst_n falls, at any time within a cycle, so a register
  // that took it straight could keep some bits and clear others at that edge,
  // and a snapshot capture in the next cycle would pass the mixed word on: the
  // status registers clear from a copy registered on clk, one register whose
  // single value every bit sees; their other inputs, root_taken among them,
  // are formed without rst
  always_ff @(posedge clk) begin
    status_rst <= rst;
  end

  // start decision
  assign legal = (start_height >= 5'(HEIGHT_MIN)) && (start_height <= 5'(HEIGHT_MAX));
  assign accept = start_request & ~busy & legal;
  assign refuse = start_request & ~busy & ~legal;
  assign ignore = start_request & busy;
  assign clear = accept | refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_start <= 1'b0;
    end else begin
      batch_start <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      batch_height <= start_height;
    end
  end

  always_ff @(posedge clk) begin
    if (status_rst) begin
      busy <= 1'b0;
    end else if (batch_start) begin
      busy <= 1'b1;
    end else if (root_taken) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_rst || clear) begin
      done_bit <= 1'b0;
    end else if (root_taken) begin
      done_bit <= 1'b1;
    end
  end

  // sticky bits
  always_ff @(posedge clk) begin
    if (status_rst || clear) begin
      element_error <= 1'b0;
    end else if (element_errors != 2'd0) begin
      element_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_rst || accept) begin
      height_error <= 1'b0;
    end else if (refuse) begin
      height_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_rst || clear) begin
      start_ignored <= 1'b0;
    end else if (ignore) begin
      start_ignored <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_rst || clear) begin
      tlast_seen <= 1'b0;
    end else if (tlast_error) begin
      tlast_seen <= 1'b1;
    end
  end

  // saturating error count
  assign count_sum = {1'b0, error_count} + {15'd0, element_errors};

  always_ff @(posedge clk) begin
    if (status_rst || clear) begin
      error_count <= '0;
    end else if (count_sum[16]) begin
      error_count <= '1;
    end else begin
      error_count <= count_sum[15:0];
    end
  end

  assign status_bits = {tlast_seen, start_ignored, height_error, element_error, done_bit, busy};
  assign done = done_bit & ~rst;

endmodule

module ctrl_regs_count_check (
  input logic       clk,
  input logic       rst,
  input logic       start_request,
  input logic [4:0] start_height,
  input logic       root_taken,
  input logic [1:0] element_errors,
  input logic       tlast_error
);

  logic        batch_start;
  logic [4:0]  batch_height;
  logic        busy;
  logic [5:0]  status_bits;
  logic [15:0] error_count;
  logic        done;

  ctrl_regs dut (
    .clk(clk),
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

  logic        rst_valid = 1'b0;
  logic        past_valid = 1'b0;
  logic        rst_registered;
  logic        past_clear;
  logic [15:0] past_count;
  logic [1:0]  past_errors;
  logic [16:0] expected;

  // a reset clears the count at the second edge after rst rises and leaves it counting at the first, so the
  // clear is taken from rst registered once here
  always_ff @(posedge clk) begin
    rst_valid <= 1'b1;
    rst_registered <= rst;
    past_valid <= rst_valid;
    past_clear <= rst_registered | (start_request & ~busy);
    past_count <= error_count;
    past_errors <= element_errors;
  end

  assign expected = {1'b0, past_count} + {15'd0, past_errors};

  always_ff @(posedge clk) begin
    if (past_valid && past_clear) begin
      assert (error_count == 16'd0);
    end
    if (past_valid && !past_clear) begin
      // the count rises by the errors and stops at 0xFFFF
      assert (error_count == (expected[16] ? 16'hFFFF : expected[15:0]));
      // it never wraps
      assert (error_count >= past_count);
      if (past_count == 16'hFFFE && past_errors == 2'd2) begin
        assert (error_count == 16'hFFFF);
      end
      if (past_count == 16'hFFFF) begin
        assert (error_count == 16'hFFFF);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid && !past_clear) begin
      cover (past_count == 16'hFFFE && past_errors == 2'd2 && error_count == 16'hFFFF);
      cover (past_count == 16'hFFFF && past_errors == 2'd2 && error_count == 16'hFFFF);
      cover (past_count == 16'hFFFD && past_errors == 2'd2 && error_count == 16'hFFFF);
    end
  end

endmodule

// b2s_engine stand-in with the engine's cycle timing and the bench's digest function
module engine_timing_model
  import vcb_pkg::*;
  import tree_bench_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  output logic                ready,
  input  logic                job_load,
  input  logic [MSG_W-1:0]    job_msg,
  input  logic [TAG_W-1:0]    job_tag,
  output logic                last_step,
  output logic [TAG_W-1:0]    run_tag,
  output logic                res_valid,
  output logic [DIGEST_W-1:0] res_digest,
  output logic [TAG_W-1:0]    res_tag
);

  localparam int STEPS = 80;

  int                  step;
  logic                finalize;
  logic [DIGEST_W-1:0] running_digest;
  logic [DIGEST_W-1:0] done_digest;
  logic [TAG_W-1:0]    done_tag;

  assign ready = step == 0 || step == STEPS;
  assign last_step = step == STEPS;

  always @(posedge clk) begin
    if (rst) begin
      step <= 0;
      finalize <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (job_load) begin
        step <= 1;
        run_tag <= job_tag;
        running_digest <= stand_digest(job_msg, job_tag);
      end else if (step == STEPS) begin
        step <= 0;
      end else if (step != 0) begin
        step <= step + 1;
      end
      if (last_step) begin
        done_digest <= running_digest;
        done_tag <= run_tag;
      end
      finalize <= last_step;
      res_valid <= finalize;
      if (finalize) begin
        res_digest <= done_digest;
        res_tag <= done_tag;
      end
    end
  end

endmodule

module tb_b2s_engine;
  import vcb_pkg::*;

  localparam int MAX_VECTORS = 1024;
  localparam int STEPS = 80;
  localparam int RESET_CYCLES = 2;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 20;

  typedef struct {
    int                  load_cycle;
    int                  vector;
    logic [TAG_W-1:0]    tag;
  } job_t;

  logic                clk;
  logic                rst;
  logic                scan_en;
  logic                ready;
  logic                job_load;
  logic [MSG_W-1:0]    job_msg;
  logic [TAG_W-1:0]    job_tag;
  logic                last_step;
  logic [TAG_W-1:0]    run_tag;
  logic                res_valid;
  logic [DIGEST_W-1:0] res_digest;
  logic [TAG_W-1:0]    res_tag;

  b2s_engine dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ready(ready),
    .job_load(job_load),
    .job_msg(job_msg),
    .job_tag(job_tag),
    .last_step(last_step),
    .run_tag(run_tag),
    .res_valid(res_valid),
    .res_digest(res_digest),
    .res_tag(res_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [MSG_W-1:0]    vector_message [MAX_VECTORS];
  logic [DIGEST_W-1:0] vector_digest [MAX_VECTORS];
  int                  vector_count;

  job_t jobs [$];
  int   waiting [$];
  int   cycle;
  int   passed;
  int   failed;
  int   loads;
  int   aborted;
  int   back_to_back;
  int   gaps;
  int   loads_after_reset;
  int   flip_bit;
  bit   flip_done;
  int   next_load_cycle;
  int   previous_load;
  bit   previous_reset;
  int   reset_at;
  int   reset_left;
  bit   seen_result;
  logic [DIGEST_W-1:0] held_digest;
  logic [TAG_W-1:0]    held_tag;

  function automatic void fail(string message);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic read_vectors(string path);
    int    file;
    string line;
    logic [MSG_W-1:0]    message;
    logic [DIGEST_W-1:0] digest;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h", message, digest) != 2) begin
        $fatal(1, "bad vector line: %s", line);
      end
      vector_message[vector_count] = message;
      vector_digest[vector_count] = digest;
      vector_count++;
    end
    $fclose(file);
  endtask

  // gap before each load, counted from the previous job's last step: 0 loads in that step
  function automatic int gap_for(int index);
    if (index < 24) begin
      return 0;
    end
    if (index % 17 == 5) begin
      return 120;
    end
    return $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 6);
  endfunction

  // reset during traffic: job index and the cycle after its load
  function automatic int reset_offset(int index);
    case (index)
      40: return 37;
      60: return STEPS;
      61: return STEPS + 1;
      75: return STEPS + 2;
      default: return -1;
    endcase
  endfunction

  // expected outputs of this cycle
  task automatic check_outputs();
    bit               expect_busy;
    bit               expect_last;
    bit               expect_valid;
    logic [TAG_W-1:0] expect_run_tag;
    job_t             finished;
    logic [DIGEST_W-1:0] expect_digest;
    expect_busy = 1'b0;
    expect_last = 1'b0;
    expect_valid = 1'b0;
    expect_run_tag = '0;
    foreach (jobs[index]) begin
      int offset;
      offset = cycle - jobs[index].load_cycle;
      if (offset >= 1 && offset <= STEPS) begin
        expect_busy = 1'b1;
        expect_run_tag = jobs[index].tag;
      end
      if (offset == STEPS) begin
        expect_last = 1'b1;
      end
      if (offset == STEPS + 2) begin
        expect_valid = 1'b1;
        finished = jobs[index];
      end
    end

    if (ready !== (!expect_busy || expect_last)) begin
      fail($sformatf("ready %b, expected %b", ready, !expect_busy || expect_last));
    end
    if (last_step !== expect_last) begin
      fail($sformatf("last_step %b, expected %b", last_step, expect_last));
    end
    if (expect_busy && run_tag !== expect_run_tag) begin
      fail($sformatf("run_tag %h, expected %h", run_tag, expect_run_tag));
    end
    if (res_valid !== expect_valid) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, expect_valid));
    end

    if (expect_valid && res_valid === 1'b1) begin
      expect_digest = vector_digest[finished.vector];
      if (flip_bit >= 0 && !flip_done) begin
        expect_digest[flip_bit] = ~expect_digest[flip_bit];
        flip_done = 1'b1;
      end
      if (res_digest === expect_digest && res_tag === finished.tag) begin
        passed++;
      end else begin
        fail($sformatf("vector %0d: digest %h tag %h, expected %h tag %h",
                       finished.vector, res_digest, res_tag, expect_digest, finished.tag));
      end
    end

    if (seen_result && res_valid !== 1'b1 && (res_digest !== held_digest || res_tag !== held_tag)) begin
      fail("result changed without res_valid");
    end
    if (res_valid === 1'b1) begin
      seen_result = 1'b1;
      held_digest = res_digest;
      held_tag = res_tag;
    end
  endtask

  task automatic drop_jobs();
    foreach (jobs[index]) begin
      if (cycle - jobs[index].load_cycle <= STEPS + 1) begin
        waiting.push_back(jobs[index].vector);
        aborted++;
      end
    end
    jobs.delete();
  endtask

  task automatic drive_inputs();
    job_t job;
    // noise on the bus between loads, so that a capture without job_load shows up in a digest
    job_load = 1'b0;
    for (int word = 0; word < MSG_W / 32; word++) begin
      job_msg[32 * word +: 32] = $urandom;
    end
    job_tag = TAG_W'($urandom);

    if (cycle == reset_at) begin
      reset_left = RESET_CYCLES;
      reset_at = -1;
    end
    rst = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
      next_load_cycle = cycle + 1;
      return;
    end

    if (waiting.size() == 0 || cycle < next_load_cycle || ready !== 1'b1) begin
      return;
    end

    job.load_cycle = cycle;
    job.vector = waiting.pop_front();
    job.tag = TAG_W'($urandom);
    job_load = 1'b1;
    job_msg = vector_message[job.vector];
    job_tag = job.tag;
    jobs.push_back(job);

    if (previous_reset) begin
      loads_after_reset++;
    end else if (cycle - previous_load == STEPS) begin
      back_to_back++;
    end else begin
      gaps++;
    end
    previous_load = cycle;

    if (reset_offset(loads) >= 0) begin
      reset_at = cycle + reset_offset(loads);
    end
    next_load_cycle = cycle + STEPS + gap_for(loads + 1);
    loads++;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/b2s_engine_vectors.hex";
    end
    if (!$value$plusargs("flip_expected=%d", flip_bit)) begin
      flip_bit = -1;
    end
    rst = 1'b1;
    scan_en = 1'b0;
    job_load = 1'b0;
    job_msg = '0;
    job_tag = '0;
    read_vectors(path);
    for (int index = 0; index < vector_count; index++) begin
      waiting.push_back(index);
    end

    cycle = 0;
    reset_at = -1;
    reset_left = 3;
    next_load_cycle = 0;

    while ((waiting.size() > 0 || jobs.size() > 0) && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      @(posedge clk);
      previous_reset = rst;
      if (rst) begin
        drop_jobs();
      end
      while (jobs.size() > 0 && cycle - jobs[0].load_cycle >= STEPS + 2) begin
        void'(jobs.pop_front());
      end
      cycle++;
    end

    if (cycle >= CYCLE_LIMIT) begin
      fail("cycle limit reached");
    end
    if (passed == 0 || (flip_bit < 0 && passed < vector_count)) begin
      fail($sformatf("only %0d of %0d vectors checked", passed, vector_count));
    end
    $display("loads %0d, back to back %0d, after a gap %0d, first cycle after reset %0d, aborted by reset %0d",
             loads, back_to_back, gaps, loads_after_reset, aborted);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "engine bench failed");
    end
    $finish(0);
  end

endmodule

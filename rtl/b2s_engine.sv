module b2s_engine
  import vcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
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

  localparam int LANES = 4;
  localparam int LAST_HALF = 19;

  // message schedule, round 0 and position 0 first
  localparam logic [639:0] SCHEDULE = {
    {4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    {4'd14, 4'd10, 4'd4, 4'd8, 4'd9, 4'd15, 4'd13, 4'd6, 4'd1, 4'd12, 4'd0, 4'd2, 4'd11, 4'd7, 4'd5, 4'd3},
    {4'd11, 4'd8, 4'd12, 4'd0, 4'd5, 4'd2, 4'd15, 4'd13, 4'd10, 4'd14, 4'd3, 4'd6, 4'd7, 4'd1, 4'd9, 4'd4},
    {4'd7, 4'd9, 4'd3, 4'd1, 4'd13, 4'd12, 4'd11, 4'd14, 4'd2, 4'd6, 4'd5, 4'd10, 4'd4, 4'd0, 4'd15, 4'd8},
    {4'd9, 4'd0, 4'd5, 4'd7, 4'd2, 4'd4, 4'd10, 4'd15, 4'd14, 4'd1, 4'd11, 4'd12, 4'd6, 4'd8, 4'd3, 4'd13},
    {4'd2, 4'd12, 4'd6, 4'd10, 4'd0, 4'd11, 4'd8, 4'd3, 4'd4, 4'd13, 4'd7, 4'd5, 4'd15, 4'd14, 4'd1, 4'd9},
    {4'd12, 4'd5, 4'd1, 4'd15, 4'd14, 4'd13, 4'd4, 4'd10, 4'd0, 4'd7, 4'd6, 4'd3, 4'd9, 4'd2, 4'd8, 4'd11},
    {4'd13, 4'd11, 4'd7, 4'd14, 4'd12, 4'd1, 4'd3, 4'd9, 4'd5, 4'd0, 4'd15, 4'd4, 4'd8, 4'd6, 4'd2, 4'd10},
    {4'd6, 4'd15, 4'd14, 4'd9, 4'd11, 4'd3, 4'd0, 4'd8, 4'd12, 4'd2, 4'd13, 4'd7, 4'd1, 4'd4, 4'd10, 4'd5},
    {4'd10, 4'd2, 4'd8, 4'd4, 4'd7, 4'd6, 4'd1, 4'd5, 4'd15, 4'd11, 4'd9, 4'd14, 4'd3, 4'd12, 4'd13, 4'd0}
  };

  function automatic logic [3:0] schedule(input logic [3:0] round, input int position);
    return SCHEDULE[64 * (9 - int'(round)) + 4 * (15 - position) +: 4];
  endfunction

  // chaining value of an unkeyed hash with a 32-byte digest
  function automatic logic [31:0] chain_word(input int index);
    return index == 0 ? IV[31:0] ^ 32'h01010020 : IV[32 * index +: 32];
  endfunction

  // initial state of the only block, with t = 64 and the final-block flag set
  function automatic logic [31:0] start_word(input int index);
    if (index < 8) begin
      return chain_word(index);
    end
    case (index)
      12: return IV[159:128] ^ 32'd64;
      14: return ~IV[223:192];
      default: return IV[32 * (index - 8) +: 32];
    endcase
  endfunction

  function automatic logic [31:0] rotr(input logic [31:0] value, input int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  logic       busy;
  logic [3:0] phase;
  logic [4:0] half;
  logic       first_step;
  logic       use_ab;
  logic       use_cd;
  logic       ab_next;
  logic       cd_next;
  logic       finalize;
  logic       busy_next;
  logic [3:0] phase_next;
  logic [4:0] half_next;
  logic       last_next;

  logic        diagonal;
  logic [3:0]  round;
  logic        write_a;
  logic        write_bc;
  logic        write_d;
  logic        preselect;
  logic        enter_diagonal;
  logic        leave_diagonal;

  logic clk_row_a;
  logic clk_row_bc;
  logic clk_row_d;
  logic clk_message;
  logic clk_lane;
  logic clk_done;
  logic clk_result;

  logic [31:0]      row_a [LANES];
  logic [31:0]      row_b [LANES];
  logic [31:0]      row_c [LANES];
  logic [31:0]      row_d [LANES];
  logic [MSG_W-1:0] message;
  logic [31:0]      lane_message [LANES];
  logic [TAG_W-1:0] done_tag;

  logic [31:0] partner [LANES];
  logic [31:0] sum [LANES];
  logic [31:0] mixed [LANES];
  logic [3:0]  word_select [LANES];
  logic [31:0] word_picked [LANES];
  logic [31:0] digest [8];

  // step sequence
  always_comb begin
    busy_next = busy;
    phase_next = phase;
    half_next = half;
    if (job_load) begin
      busy_next = 1'b1;
      phase_next = 4'b0001;
      half_next = '0;
    end else if (busy) begin
      phase_next = {phase[2:0], phase[3]};
      if (phase[3]) begin
        half_next = half + 5'd1;
      end
      if (last_step) begin
        busy_next = 1'b0;
      end
    end
  end

  assign last_next = busy_next & phase_next[3] & (half_next == 5'(LAST_HALF));
  assign ab_next = (phase_next[0] | phase_next[2]) & ~job_load;
  assign cd_next = phase_next[1] | phase_next[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= 4'b0001;
      half <= '0;
      first_step <= 1'b0;
      use_ab <= 1'b0;
      use_cd <= 1'b0;
      last_step <= 1'b0;
      ready <= 1'b1;
      finalize <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      phase <= phase_next;
      half <= half_next;
      first_step <= job_load;
      use_ab <= ab_next;
      use_cd <= cd_next;
      last_step <= last_next;
      ready <= ~busy_next | last_next;
      finalize <= last_step;
      res_valid <= finalize;
    end
  end

  assign diagonal = half[0];
  assign round = half[4:1];
  assign enter_diagonal = phase[3] & ~diagonal;
  assign leave_diagonal = phase[3] & diagonal;

  // clock enables, each row clocked only in the steps that write it
  assign write_a = busy & (phase[0] | phase[2]);
  assign write_bc = busy & (phase[1] | phase[3] | first_step);
  assign write_d = busy & ~phase[1];
  assign preselect = busy & (phase[1] | (phase[3] & ~last_step));

  vcb_clock_gate u_gate_row_a (
    .clk(clk),
    .enable(write_a),
    .test_enable(scan_en),
    .gated_clk(clk_row_a)
  );

  vcb_clock_gate u_gate_row_bc (
    .clk(clk),
    .enable(write_bc),
    .test_enable(scan_en),
    .gated_clk(clk_row_bc)
  );

  vcb_clock_gate u_gate_row_d (
    .clk(clk),
    .enable(write_d),
    .test_enable(scan_en),
    .gated_clk(clk_row_d)
  );

  vcb_clock_gate u_gate_message (
    .clk(clk),
    .enable(job_load),
    .test_enable(scan_en),
    .gated_clk(clk_message)
  );

  vcb_clock_gate u_gate_lane (
    .clk(clk),
    .enable(job_load | preselect),
    .test_enable(scan_en),
    .gated_clk(clk_lane)
  );

  vcb_clock_gate u_gate_done (
    .clk(clk),
    .enable(last_step),
    .test_enable(scan_en),
    .gated_clk(clk_done)
  );

  // a reset in the finalize cycle must not change the result behind res_valid
  vcb_clock_gate u_gate_result (
    .clk(clk),
    .enable(finalize & ~rst),
    .test_enable(scan_en),
    .gated_clk(clk_result)
  );

  // job capture
  always_ff @(posedge clk_message) begin
    message <= job_msg;
    run_tag <= job_tag;
  end

  // sigma preselect, one step ahead of the even steps
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase[1]) begin
        word_select[lane] = schedule(round, 8 * diagonal + 2 * lane + 1);
      end else if (diagonal && round != 4'd9) begin
        word_select[lane] = schedule(round + 4'd1, 2 * lane);
      end else if (diagonal) begin
        word_select[lane] = '0;
      end else begin
        word_select[lane] = schedule(round, 8 + 2 * lane);
      end
    end
  end

  // one-hot and-or word mux
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_picked[lane] = '0;
      for (int word = 0; word < 16; word++) begin
        word_picked[lane] = word_picked[lane] | (message[32 * word +: 32] & {32{word_select[lane] == 4'(word)}});
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_load) begin
        lane_message[lane] <= job_msg[64 * lane +: 32];
      end else begin
        lane_message[lane] <= word_picked[lane];
      end
    end
  end

  // add-step lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_ab;
    logic lane_cd;
    logic lane_start;

    // each lane has its own copy of the operand selects, to keep their fanout off the add-step loop
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        lane_ab <= 1'b0;
        lane_cd <= 1'b0;
        lane_start <= 1'b0;
      end else begin
        lane_ab <= ab_next;
        lane_cd <= cd_next;
        lane_start <= job_load;
      end
    end

    assign partner[lane] = (row_d[lane] & {32{use_ab}}) | (row_b[lane] & {32{use_cd}}) | (start_word(12 + lane) & {32{first_step}});

    b2s_add_step #(
      .START_A(start_word(lane)),
      .START_B(start_word(4 + lane))
    ) u_add_step (
      .use_ab(lane_ab),
      .use_cd(lane_cd),
      .use_start(lane_start),
      .row_a(row_a[lane]),
      .row_b(row_b[lane]),
      .row_c(row_c[lane]),
      .row_d(row_d[lane]),
      .message(lane_message[lane]),
      .partner(partner[lane]),
      .sum(sum[lane]),
      .mixed(mixed[lane])
    );
  end

  // state rows, regrouped on the write side
  // a job's first step reads a, b and d from the constant and loads b and c from it, because the previous job is finalized from the state in that cycle
  always_ff @(posedge clk_row_a) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_a[lane] <= sum[lane];
    end
  end

  always_ff @(posedge clk_row_bc) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_b[lane] <= (start_word(4 + lane) & {32{first_step}})
                   | (rotr(mixed[lane], 12) & {32{phase[1]}})
                   | (rotr(mixed[(lane + 1) % LANES], 7) & {32{enter_diagonal}})
                   | (rotr(mixed[(lane + 3) % LANES], 7) & {32{leave_diagonal}});
      row_c[lane] <= (start_word(8 + lane) & {32{first_step}})
                   | (sum[lane] & {32{phase[1]}})
                   | (sum[(lane + 2) % LANES] & {32{phase[3]}});
    end
  end

  always_ff @(posedge clk_row_d) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_d[lane] <= (rotr(mixed[lane], 16) & {32{phase[0]}})
                   | (rotr(mixed[lane], 8) & {32{phase[2]}})
                   | (row_d[(lane + 3) % LANES] & {32{enter_diagonal}})
                   | (row_d[(lane + 1) % LANES] & {32{leave_diagonal}});
    end
  end

  // finalization, while the state still holds the finished job
  for (genvar lane = 0; lane < LANES; lane++) begin : g_digest
    assign digest[lane] = chain_word(lane) ^ row_a[lane] ^ row_c[lane];
    assign digest[lane + 4] = chain_word(lane + 4) ^ row_b[lane] ^ row_d[lane];
  end

  always_ff @(posedge clk_done) begin
    done_tag <= run_tag;
  end

  always_ff @(posedge clk_result) begin
    for (int word = 0; word < 8; word++) begin
      res_digest[32 * word +: 32] <= digest[word];
    end
    res_tag <= done_tag;
  end

endmodule
